module funicular_tfb
  import tfb_pkg::*;
#(
  parameter int FIR_TAPS = 5
) (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic [15:0] pu_pos0,
  input  logic [15:0] pu_pos1,
  input  logic [15:0] pu_pos2,
  input  logic [15:0] pu_pos3,
  input  logic pu_plane,
  input  logic turn_mark,
  input  logic [3:0] ilk_ret,
  output logic [15:0] kick_word0,
  output logic [15:0] kick_word1,
  output logic [15:0] kick_word2,
  output logic [15:0] kick_word3,
  output logic kick_plane,
  output logic kick_valid,
  input  logic clk_fabric,
  input  logic rst_fabric_n,
  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  // reset synchronizers
  logic core_rst_n;
  logic fabric_rst_n;

  tfb_reset_sync u_core_reset (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  tfb_reset_sync u_fabric_reset (
    .clk(clk_fabric),
    .rst_in_n(rst_fabric_n),
    .test_mode(test_mode),
    .rst_out_n(fabric_rst_n)
  );

  // pickup port registers
  logic [PICKUPS-1:0][15:0] pos_s1;
  logic plane_s1;
  logic mark_s1;
  logic word_valid;

  tfb_io_in u_io_in (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .pu_pos0(pu_pos0),
    .pu_pos1(pu_pos1),
    .pu_pos2(pu_pos2),
    .pu_pos3(pu_pos3),
    .pu_plane(pu_plane),
    .turn_mark(turn_mark),
    .pos_s1(pos_s1),
    .plane_s1(plane_s1),
    .mark_s1(mark_s1),
    .word_valid(word_valid)
  );

  // control
  bank_t shadow;
  tag_t [STAGES:1] tags;
  logic swap_now;
  slot_t wp;
  logic run;
  logic datapath_en;
  logic primed;
  logic run_level;
  logic commit_req;
  logic commit_ack;
  logic snap_req;
  logic snap_ack;
  snapshot_t snapshot;
  logic [PICKUPS-1:0][8:0] active_dl_delay;
  logic [PICKUPS-1:0][PLANES-1:0][15:0] active_vs_coef;
  logic [KICKERS-1:0] ilk_q;

  tfb_ctrl #(
    .FIR_TAPS(FIR_TAPS)
  ) u_ctrl (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .plane_s1(plane_s1),
    .mark_s1(mark_s1),
    .word_valid(word_valid),
    .run_level(run_level),
    .commit_req(commit_req),
    .snap_req(snap_req),
    .shadow(shadow),
    .active_dl_delay(active_dl_delay),
    .active_vs_coef(active_vs_coef),
    .ilk_q(ilk_q),
    .kick_valid(kick_valid),
    .tags(tags),
    .swap_now(swap_now),
    .wp(wp),
    .run(run),
    .datapath_en(datapath_en),
    .primed(primed),
    .commit_ack(commit_ack),
    .snap_ack(snap_ack),
    .snapshot(snapshot)
  );

  // delay lines
  word_t [PICKUPS-1:0] dl_word;

  tfb_dl u_dl0 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .pos_s1(pos_s1[0]),
    .tags(tags),
    .wp(wp),
    .swap_now(swap_now),
    .shadow_delay(shadow.dl_delay[0]),
    .dl_word(dl_word[0]),
    .active_delay(active_dl_delay[0])
  );

  tfb_dl u_dl1 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .pos_s1(pos_s1[1]),
    .tags(tags),
    .wp(wp),
    .swap_now(swap_now),
    .shadow_delay(shadow.dl_delay[1]),
    .dl_word(dl_word[1]),
    .active_delay(active_dl_delay[1])
  );

  tfb_dl u_dl2 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .pos_s1(pos_s1[2]),
    .tags(tags),
    .wp(wp),
    .swap_now(swap_now),
    .shadow_delay(shadow.dl_delay[2]),
    .dl_word(dl_word[2]),
    .active_delay(active_dl_delay[2])
  );

  tfb_dl u_dl3 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .pos_s1(pos_s1[3]),
    .tags(tags),
    .wp(wp),
    .swap_now(swap_now),
    .shadow_delay(shadow.dl_delay[3]),
    .dl_word(dl_word[3]),
    .active_delay(active_dl_delay[3])
  );

  // vector sum
  word_t x_s6;

  tfb_vs u_vs (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .datapath_en(datapath_en),
    .tags(tags),
    .dl_word(dl_word),
    .shadow(shadow),
    .x_s6(x_s6),
    .active_coef(active_vs_coef)
  );

  // notch
  word_t y_s7;
  logic [PLANES-1:0] active_notch_en;

  tfb_notch u_notch (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .datapath_en(datapath_en),
    .tags(tags),
    .x_s6(x_s6),
    .shadow(shadow),
    .y_s7(y_s7),
    .active_notch_en(active_notch_en)
  );

  // fir
  word_t z_s10;

  tfb_fir #(
    .FIR_TAPS(FIR_TAPS)
  ) u_fir (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .datapath_en(datapath_en),
    .tags(tags),
    .y_s7(y_s7),
    .shadow(shadow),
    .z_s10(z_s10)
  );

  // kick stage
  logic [KICKERS-1:0][15:0] w_s14;
  logic valid_s14;
  logic plane_s14;

  tfb_kick u_kick (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .datapath_en(datapath_en),
    .tags(tags),
    .z_s10(z_s10),
    .shadow(shadow),
    .w_s14(w_s14),
    .valid_s14(valid_s14),
    .plane_s14(plane_s14)
  );

  // kick port registers
  tfb_io_out u_io_out (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .w_s14(w_s14),
    .valid_s14(valid_s14),
    .plane_s14(plane_s14),
    .primed(primed),
    .ilk_ret(ilk_ret),
    .kick_word0(kick_word0),
    .kick_word1(kick_word1),
    .kick_word2(kick_word2),
    .kick_word3(kick_word3),
    .kick_plane(kick_plane),
    .kick_valid(kick_valid),
    .ilk_q(ilk_q)
  );

  // registers and the fabric side of the crossings
  tfb_regs #(
    .FIR_TAPS(FIR_TAPS)
  ) u_regs (
    .clk(clk_fabric),
    .rst_n(fabric_rst_n),
    .scan_en(scan_en),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .commit_ack(commit_ack),
    .snap_ack(snap_ack),
    .snapshot(snapshot),
    .run_level(run_level),
    .commit_req(commit_req),
    .snap_req(snap_req),
    .shadow(shadow)
  );

  // scan chains are stitched by the flow
  assign scan_out = scan_in & {8{scan_en}};

endmodule
