module tfb_kick
  import tfb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic datapath_en,
  input  tag_t [14:1] tags,
  input  word_t z_s10,
  input  bank_t shadow,
  output logic [3:0][15:0] w_s14,
  output logic valid_s14,
  output logic plane_s14
);

  logic run_clock;
  logic [13:0] live_line;
  logic [14:0] live_taps;
  logic gain_clock;
  logic [3:0][1:0][15:0] active_gain;
  logic delay_clock;
  logic [3:0][2:0] active_fine;
  logic [2:0] largest_fine;

  // live flags of the fine delay line
  tfb_clock_gate u_run_gate (
    .clk(clk),
    .enable(datapath_en),
    .scan_en(scan_en),
    .gclk(run_clock)
  );

  always_ff @(posedge run_clock or negedge rst_n) begin
    if (!rst_n) begin
      live_line <= '0;
    end else begin
      live_line <= {live_line[12:0], tags[13].live};
    end
  end

  // one kicker each
  for (genvar k = 0; k < 4; k++) begin : g_kicker
    logic plane_s11;
    logic lane_clock;
    word_t z_x;
    logic signed [31:0] product;
    word_t w13;
    logic [13:0][15:0] line;
    logic [14:0][15:0] taps;

    // plane of stage 11, one copy per kicker
    // The copy loads the stage 10 tag's plane in every cycle and resets with
    // the tag pipeline, so it always equals the stage 11 tag's plane. The keep
    // attribute stops synthesis from merging the four copies.
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        plane_s11 <= 1'b0;
      end else begin
        plane_s11 <= tags[10].plane;
      end
    end

    tfb_clock_gate u_lane_gate (
      .clk(clk),
      .enable(datapath_en),
      .scan_en(scan_en),
      .gclk(lane_clock)
    );

    // transport, stage 11, one copy per kicker kept apart by the keep attribute
    (* keep *)
    always_ff @(posedge lane_clock) begin
      z_x <= z_s10;
    end

    // gain product, stage 12, kick word, stage 13, and fine delay line
    always_ff @(posedge lane_clock) begin
      product <= $signed(active_gain[k][plane_s11]) * z_x;
      w13 <= narrow(36'(product));
      line <= {line[12:0], w13};
    end

    // fine delay output, stage 14
    // taps[2f] is the stage 13 word of 2f cycles ago, the same plane f slots
    // back. This rank stays on ungated clk_core so that the ECO revision's port
    // registers can join its clock leaves.
    assign taps = {line, w13};

    always_ff @(posedge clk) begin
      w_s14[k] <= taps[{active_fine[k], 1'b0}];
    end
  end

  // valid when this slot and the slot the largest fine delay back were both live
  always_comb begin
    largest_fine = 3'd0;
    for (int k = 0; k < 4; k++) begin
      if (active_fine[k] > largest_fine) begin
        largest_fine = active_fine[k];
      end
    end
  end

  assign live_taps = {live_line, tags[13].live};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s14 <= 1'b0;
      plane_s14 <= 1'b0;
    end else begin
      valid_s14 <= tags[13].live && live_taps[{largest_fine, 1'b0}];
      plane_s14 <= tags[13].plane;
    end
  end

  // active gains
  tfb_clock_gate u_gain_gate (
    .clk(clk),
    .enable(tags[10].first),
    .scan_en(scan_en),
    .gclk(gain_clock)
  );

  always_ff @(posedge gain_clock or negedge rst_n) begin
    if (!rst_n) begin
      active_gain <= '0;
    end else begin
      active_gain <= shadow.kick_gain;
    end
  end

  // active fine delays
  tfb_clock_gate u_delay_gate (
    .clk(clk),
    .enable(tags[12].first),
    .scan_en(scan_en),
    .gclk(delay_clock)
  );

  always_ff @(posedge delay_clock or negedge rst_n) begin
    if (!rst_n) begin
      active_fine <= '0;
    end else begin
      active_fine <= shadow.fine_delay;
    end
  end

endmodule
