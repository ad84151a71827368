module tfb_vs
  import tfb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic datapath_en,
  input  tag_t [14:1] tags,
  input  word_t [3:0] dl_word,
  input  bank_t shadow,
  output word_t x_s6,
  output logic [3:0][1:0][15:0] active_coef
);

  typedef logic signed [31:0] product_t;

  product_t [3:0] product;
  logic run_clock;
  logic signed [33:0] sum_s5;

  // one multiplier beside each delay line
  tfb_vs_lane u_lane0 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .datapath_en(datapath_en),
    .load(tags[2].first),
    .plane_s2(tags[2].plane),
    .shadow_coef(shadow.vs_coef[0]),
    .sample(dl_word[0]),
    .product(product[0]),
    .active_coef(active_coef[0])
  );

  tfb_vs_lane u_lane1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .datapath_en(datapath_en),
    .load(tags[2].first),
    .plane_s2(tags[2].plane),
    .shadow_coef(shadow.vs_coef[1]),
    .sample(dl_word[1]),
    .product(product[1]),
    .active_coef(active_coef[1])
  );

  tfb_vs_lane u_lane2 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .datapath_en(datapath_en),
    .load(tags[2].first),
    .plane_s2(tags[2].plane),
    .shadow_coef(shadow.vs_coef[2]),
    .sample(dl_word[2]),
    .product(product[2]),
    .active_coef(active_coef[2])
  );

  tfb_vs_lane u_lane3 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .datapath_en(datapath_en),
    .load(tags[2].first),
    .plane_s2(tags[2].plane),
    .shadow_coef(shadow.vs_coef[3]),
    .sample(dl_word[3]),
    .product(product[3]),
    .active_coef(active_coef[3])
  );

  // sum, stage 5, and estimate, stage 6
  tfb_clock_gate u_run_gate (
    .clk(clk),
    .enable(datapath_en),
    .scan_en(scan_en),
    .gclk(run_clock)
  );

  always_ff @(posedge run_clock) begin
    sum_s5 <= 34'(product[0]) + 34'(product[1]) + 34'(product[2]) + 34'(product[3]);
    x_s6 <= narrow(36'(sum_s5));
  end

endmodule
