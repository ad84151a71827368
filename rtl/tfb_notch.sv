module tfb_notch
  import tfb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic datapath_en,
  input  tag_t [14:1] tags,
  input  word_t x_s6,
  input  bank_t shadow,
  output word_t y_s7,
  output logic [1:0] active_notch_en
);

  logic read;
  logic write;
  logic sram_csb;
  logic sram_web;
  slot_t sram_address;
  logic [31:0] sram_din;
  logic [31:0] sram_dout;
  logic capture_clock;
  logic [31:0] captured;
  logic hold_clock;
  word_t x_hold;
  word_t previous;
  logic signed [16:0] difference;
  word_t clamped;
  logic notch_on;
  logic run_clock;
  logic load_clock;

  // history access
  // The slot of stage 4 is read on its H word and the slot of stage 6 written on
  // its V word. These fall in alternate cycles, and the write takes the SRAM in
  // the one case where they meet, which only a change of plane phase can cause.
  assign read = datapath_en && !tags[4].plane;
  assign write = datapath_en && tags[6].plane;
  assign sram_csb = !(read || write);
  assign sram_web = !write;
  assign sram_address = write ? tags[6].slot : tags[4].slot;
  assign sram_din = {x_s6, x_hold};

  tfb_sram u_sram (
    .clk(clk),
    .csb(sram_csb),
    .web(sram_web),
    .addr(sram_address),
    .din(sram_din),
    .dout(sram_dout)
  );

  // read capture
  tfb_clock_gate u_capture_gate (
    .clk(clk),
    .enable(datapath_en && tags[4].plane),
    .scan_en(scan_en),
    .gclk(capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    captured <= sram_dout;
  end

  // H estimate held for the write
  tfb_clock_gate u_hold_gate (
    .clk(clk),
    .enable(datapath_en && !tags[6].plane),
    .scan_en(scan_en),
    .gclk(hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    x_hold <= x_s6;
  end

  // difference to last turn, clamped
  assign previous = tags[6].plane ? captured[31:16] : captured[15:0];
  assign difference = 17'(x_s6) - 17'(previous);
  assign clamped = (difference[16] == difference[15]) ? difference[15:0] : {difference[16], {15{!difference[16]}}};
  assign notch_on = active_notch_en[tags[6].plane] && tags[6].notch_live;

  // notched estimate, stage 7
  tfb_clock_gate u_run_gate (
    .clk(clk),
    .enable(datapath_en),
    .scan_en(scan_en),
    .gclk(run_clock)
  );

  always_ff @(posedge run_clock) begin
    y_s7 <= notch_on ? clamped : x_s6;
  end

  // active notch enables
  tfb_clock_gate u_load_gate (
    .clk(clk),
    .enable(tags[5].first),
    .scan_en(scan_en),
    .gclk(load_clock)
  );

  always_ff @(posedge load_clock or negedge rst_n) begin
    if (!rst_n) begin
      active_notch_en <= 2'd0;
    end else begin
      active_notch_en <= shadow.notch_en;
    end
  end

endmodule
