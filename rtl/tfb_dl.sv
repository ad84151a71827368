module tfb_dl
  import tfb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [15:0] pos_s1,
  input  tag_t [14:1] tags,
  input  slot_t wp,
  input  logic swap_now,
  input  logic [8:0] shadow_delay,
  output word_t dl_word,
  output logic [8:0] active_delay
);

  logic [8:0] delay;
  slot_t read_address;
  logic sram_csb;
  logic sram_web;
  slot_t sram_address;
  logic [31:0] sram_din;
  logic [31:0] sram_dout;
  logic capture_clock;
  logic [31:0] captured;
  logic load_clock;
  logic [15:0] bypass_a;
  logic [15:0] bypass_b;
  logic zero_s2;
  logic zero_s3;
  logic plane_s3;

  // delay for the slot in stage 1
  // The slot on which a new bank starts reads with the shadow delay, since the
  // active one loads at the same edge as the read.
  assign delay = swap_now ? shadow_delay : active_delay;
  assign read_address = wp - delay;

  // read on the H word, write both planes on the V word
  // The H word is still in bypass_a during the V cycle, so it serves as the write hold.
  assign sram_csb = !rst_n;
  assign sram_web = !tags[1].plane;
  assign sram_address = tags[1].plane ? wp : read_address;
  assign sram_din = {pos_s1, bypass_a};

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
    .enable(tags[1].plane),
    .scan_en(scan_en),
    .gclk(capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    captured <= sram_dout;
  end

  // bypass for delay 0
  always_ff @(posedge clk) begin
    bypass_a <= pos_s1;
    bypass_b <= bypass_a;
    zero_s2 <= delay == 9'd0;
    zero_s3 <= zero_s2;
  end

  // plane of stage 3, a copy for this delay line
  // The copy loads the stage 2 tag's plane in every cycle and resets with the
  // tag pipeline, so it always equals the stage 3 tag's plane. The keep
  // attribute stops synthesis from merging it with the other delay lines' copies.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plane_s3 <= 1'b0;
    end else begin
      plane_s3 <= tags[2].plane;
    end
  end

  // delayed word of the plane in stage 3
  assign dl_word = zero_s3 ? bypass_b : (plane_s3 ? captured[31:16] : captured[15:0]);

  // active delay
  tfb_clock_gate u_load_gate (
    .clk(clk),
    .enable(swap_now),
    .scan_en(scan_en),
    .gclk(load_clock)
  );

  always_ff @(posedge load_clock or negedge rst_n) begin
    if (!rst_n) begin
      active_delay <= 9'd0;
    end else begin
      active_delay <= shadow_delay;
    end
  end

endmodule
