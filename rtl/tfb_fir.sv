module tfb_fir
  import tfb_pkg::*;
#(
  parameter int FIR_TAPS = 5
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic datapath_en,
  input  tag_t [14:1] tags,
  input  word_t y_s7,
  input  bank_t shadow,
  output word_t z_s10
);

  typedef logic signed [31:0] product_t;

  logic read;
  logic write;
  logic sram_csb;
  logic sram_web;
  slot_t sram_address;
  logic hold_clock;
  word_t y_hold;
  word_t [FIR_TAPS-1:0] term;
  logic run_clock;
  product_t product [FIR_TAPS];
  logic signed [33:0] total;
  logic signed [33:0] sum_s9;
  logic load_clock;
  logic [FIR_TAPS-1:0][1:0][15:0] active_coef;
  logic [FIR_TAPS-1:0] plane_s7;

  // history access, shared by every history SRAM
  // Reads and writes fall in alternate cycles, and the write takes the SRAMs in
  // the one case where they meet, which only a change of plane phase can cause.
  assign read = datapath_en && !tags[5].plane;
  assign write = datapath_en && tags[7].plane;
  assign sram_csb = !(read || write);
  assign sram_web = !write;
  assign sram_address = write ? tags[7].slot : tags[5].slot;

  // H word held for the write
  tfb_clock_gate u_hold_gate (
    .clk(clk),
    .enable(datapath_en && !tags[7].plane),
    .scan_en(scan_en),
    .gclk(hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    y_hold <= y_s7;
  end

  // history k holds y from k turns ago, written from history k - 1
  for (genvar k = 1; k < FIR_TAPS; k++) begin : g_hist
    logic [31:0] sram_din;
    logic [31:0] sram_dout;
    logic capture_clock;
    logic [31:0] captured;

    if (k == 1) begin : g_first
      assign sram_din = {y_s7, y_hold};
    end else begin : g_next
      assign sram_din = g_hist[k-1].captured;
    end

    tfb_sram u_sram (
      .clk(clk),
      .csb(sram_csb),
      .web(sram_web),
      .addr(sram_address),
      .din(sram_din),
      .dout(sram_dout)
    );

    tfb_clock_gate u_capture_gate (
      .clk(clk),
      .enable(datapath_en && tags[5].plane),
      .scan_en(scan_en),
      .gclk(capture_clock)
    );

    always_ff @(posedge capture_clock) begin
      captured <= sram_dout;
    end

    // history term, zero until it is live
    assign term[k] = !tags[7].tap_live[k] ? 16'd0 : (plane_s7[k] ? captured[31:16] : captured[15:0]);
  end

  assign term[0] = y_s7;

  // plane of stage 7, one copy per tap
  // Each copy loads the stage 6 tag's plane in every cycle and resets with the
  // tag pipeline, so it always equals the stage 7 tag's plane. A copy per tap
  // keeps the selects beside their multiplier, and the keep attribute stops
  // synthesis from merging the copies.
  for (genvar j = 0; j < FIR_TAPS; j++) begin : g_plane
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        plane_s7[j] <= 1'b0;
      end else begin
        plane_s7[j] <= tags[6].plane;
      end
    end
  end

  // products, stage 8
  tfb_clock_gate u_run_gate (
    .clk(clk),
    .enable(datapath_en),
    .scan_en(scan_en),
    .gclk(run_clock)
  );

  for (genvar j = 0; j < FIR_TAPS; j++) begin : g_tap
    always_ff @(posedge run_clock) begin
      product[j] <= $signed(active_coef[j][plane_s7[j]]) * term[j];
    end
  end

  // sum, stage 9, and output, stage 10
  always_comb begin
    total = '0;
    for (int j = 0; j < FIR_TAPS; j++) begin
      total = total + 34'(product[j]);
    end
  end

  always_ff @(posedge run_clock) begin
    sum_s9 <= total;
    z_s10 <= narrow(36'(sum_s9));
  end

  // active coefficients
  tfb_clock_gate u_load_gate (
    .clk(clk),
    .enable(tags[6].first),
    .scan_en(scan_en),
    .gclk(load_clock)
  );

  always_ff @(posedge load_clock or negedge rst_n) begin
    if (!rst_n) begin
      active_coef <= '0;
    end else begin
      active_coef <= shadow.fir_coef[FIR_TAPS-1:0];
    end
  end

endmodule
