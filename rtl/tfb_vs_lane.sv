module tfb_vs_lane
  import tfb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic datapath_en,
  input  logic load,
  input  logic plane_s2,
  input  logic [1:0][15:0] shadow_coef,
  input  word_t sample,
  output logic signed [31:0] product,
  output logic [1:0][15:0] active_coef
);

  logic plane_s3;
  logic run_clock;
  logic load_clock;

  // plane of stage 3, a copy for this lane
  // The copy loads the stage 2 tag's plane in every cycle and resets with the
  // tag pipeline, so it always equals the stage 3 tag's plane. The keep
  // attribute stops synthesis from merging it with the other lanes' copies.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plane_s3 <= 1'b0;
    end else begin
      plane_s3 <= plane_s2;
    end
  end

  // weighted sample, stage 4
  tfb_clock_gate u_run_gate (
    .clk(clk),
    .enable(datapath_en),
    .scan_en(scan_en),
    .gclk(run_clock)
  );

  always_ff @(posedge run_clock) begin
    product <= $signed(active_coef[plane_s3]) * sample;
  end

  // active coefficients of both planes
  tfb_clock_gate u_load_gate (
    .clk(clk),
    .enable(load),
    .scan_en(scan_en),
    .gclk(load_clock)
  );

  always_ff @(posedge load_clock or negedge rst_n) begin
    if (!rst_n) begin
      active_coef <= '0;
    end else begin
      active_coef <= shadow_coef;
    end
  end

endmodule
