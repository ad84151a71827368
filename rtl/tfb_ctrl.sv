module tfb_ctrl
  import tfb_pkg::*;
#(
  parameter int FIR_TAPS = 5
) (
  input  logic clk,
  input  logic rst_n,
  input  logic plane_s1,
  input  logic mark_s1,
  input  logic word_valid,
  input  logic run_level,
  input  logic commit_req,
  input  logic snap_req,
  input  bank_t shadow,
  input  logic [PICKUPS-1:0][8:0] active_dl_delay,
  input  logic [PICKUPS-1:0][PLANES-1:0][15:0] active_vs_coef,
  input  logic [KICKERS-1:0] ilk_q,
  input  logic kick_valid,
  output tag_t [STAGES:1] tags,
  output logic swap_now,
  output slot_t wp,
  output logic run,
  output logic datapath_en,
  output logic primed,
  output logic commit_ack,
  output logic snap_ack,
  output snapshot_t snapshot
);

  localparam logic [9:0] RESET_TURN_LEN = 10'd512;
  localparam logic [2:0] LAST_TURN = 3'd7;
  localparam logic [3:0] LIVE_TURNS = 4'(FIR_TAPS - 1);

  // synchronizers from clk_fabric
  logic run_sync;
  logic commit_sync;
  logic snap_sync;

  tfb_sync u_run_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(run_level),
    .q(run_sync)
  );

  tfb_sync u_commit_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(commit_req),
    .q(commit_sync)
  );

  // The snapshot request's synchronizer is not cleared by the core reset; see
  // the status snapshot below.
  tfb_sync u_snap_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(snap_req),
    .q(snap_sync)
  );

  // state registers
  logic expected_plane_q;
  logic locked_q;
  slot_t slot_q;
  slot_t wp_q;
  logic [10:0] fill_q;
  logic primed_q;
  logic [2:0] turn_q;
  logic [9:0] turn_len_q;
  logic [1:0] notch_en_q;
  logic bank_loaded_q;
  logic busy_q;
  logic commit_ack_q;
  logic [15:0] turn_count_q;
  logic snap_ack_q;
  logic core_reset_event_q;
  logic plane_event_q;
  logic mark_v_event_q;
  logic count_event_q;
  logic missing_event_q;
  snapshot_t snapshot_q;
  tag_t [STAGES:2] tag_q;

  // the core's run
  assign run = run_sync && bank_loaded_q;

  // clock enable of the datapath from the vector sum to the fine delay line
  // Every stage of that datapath must advance whenever its tag does, so that
  // the words in flight when RUN falls keep their data. The enable therefore
  // stays high for DRAIN_EDGES clk_core edges after RUN falls, and the
  // datapath is gated only after that. The last word that can be live is
  // sampled two edges before the first edge with RUN low, and its last gated
  // register (the fine delay line's deepest rank and live flag) loads 26
  // edges after its sampling edge, 24 edges after RUN falls. A word sampled
  // later is never live, and the histories that such words write are not read
  // as live taps until priming has restarted and rewritten them.
  localparam logic [4:0] DRAIN_EDGES = 5'd31;
  logic [4:0] drain_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_q <= '0;
    end else if (run) begin
      drain_q <= DRAIN_EDGES;
    end else if (drain_q != '0) begin
      drain_q <= drain_q - 5'd1;
    end
  end

  assign datapath_en = run || (drain_q != '0);

  // plane and slot of the word in stage 1
  logic h_marker;
  logic v_marker;
  logic h_expected;
  logic word_plane;
  slot_t word_slot;

  assign h_marker = word_valid && mark_s1 && !plane_s1;
  assign v_marker = word_valid && mark_s1 && plane_s1;
  assign h_expected = word_valid && !expected_plane_q;
  assign word_plane = expected_plane_q && !h_marker;

  always_comb begin
    if (h_marker) begin
      word_slot = '0;
    end else if (!expected_plane_q) begin
      word_slot = slot_q + 9'd1;
    end else begin
      word_slot = slot_q;
    end
  end

  // error events
  logic [9:0] slot_count;
  logic at_length;
  logic err_plane;
  logic err_mark_v;
  logic err_count;
  logic err_missing;
  logic err_any;
  logic clean_marker;

  assign slot_count = {1'b0, slot_q} + 10'd1;
  assign at_length = slot_count == turn_len_q;
  assign err_plane = word_valid && locked_q && (plane_s1 != expected_plane_q);
  assign err_mark_v = v_marker;
  assign err_count = h_marker && h_expected && locked_q && !at_length;
  assign err_missing = h_expected && locked_q && !h_marker && at_length;
  assign err_any = err_plane || err_mark_v || err_count || err_missing;
  assign clean_marker = h_marker && h_expected && locked_q && at_length && !err_any;

  // commit service
  // swap_now drives the delay-line read address of four SRAMs, so it is
  // kept to a few gates on flop outputs.
  logic serve_cycle;

  assign serve_cycle = h_marker || (!expected_plane_q && !run);
  assign swap_now = word_valid && commit_sync && !busy_q && serve_cycle;

  // bank comparison for the priming restart
  // The shadow bank is stable while the request is up, so it is compared
  // directly at the serve.
  logic bank_changed;

  assign bank_changed = (shadow.dl_delay != active_dl_delay)
                     || (shadow.vs_coef != active_vs_coef)
                     || (shadow.turn_len != turn_len_q)
                     || (shadow.notch_en != notch_en_q);

  // fill counter
  logic fill_full;
  logic [10:0] fill_next;

  assign fill_full = fill_q[10];

  always_comb begin
    fill_next = fill_q;
    if (err_plane || (h_marker && !locked_q)) begin
      fill_next = '0;
    end else if (word_valid && !fill_full) begin
      fill_next = fill_q + 11'd1;
    end
  end

  // priming state after this word
  logic primed_next;
  logic [2:0] turn_next;

  always_comb begin
    primed_next = primed_q;
    turn_next = turn_q;
    if (!run) begin
      primed_next = 1'b0;
    end else if (err_any) begin
      primed_next = 1'b0;
    end else if (clean_marker && !primed_q) begin
      if (fill_full) begin
        primed_next = 1'b1;
        turn_next = '0;
      end
    end else if (clean_marker) begin
      if (swap_now && bank_changed) begin
        turn_next = '0;
      end else if (turn_q != LAST_TURN) begin
        turn_next = turn_q + 3'd1;
      end
    end
  end

  // liveness of the word
  logic [1:0] notch_en_use;
  logic word_notch;
  logic [3:0] turn_wide;
  logic [MAX_TAPS-1:0] tap_live;

  assign notch_en_use = swap_now ? shadow.notch_en : notch_en_q;
  assign word_notch = notch_en_use[word_plane];
  assign turn_wide = {1'b0, turn_next};

  always_comb begin
    tap_live[0] = primed_next;
    for (int k = 1; k < MAX_TAPS; k++) begin
      tap_live[k] = primed_next && (turn_wide >= 4'(k) + {3'b000, word_notch});
    end
  end

  // tag of the word in stage 1
  tag_t tag_s1;

  always_comb begin
    tag_s1 = '0;
    if (word_valid) begin
      tag_s1.plane = word_plane;
      tag_s1.slot = word_slot;
      tag_s1.first = swap_now;
      tag_s1.notch_live = primed_next && (turn_next != 3'd0);
      tag_s1.tap_live = tap_live;
      tag_s1.live = primed_next && (turn_wide >= LIVE_TURNS + {3'b000, word_notch});
    end
  end

  // tag pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_q <= '0;
    end else begin
      tag_q[2] <= tag_s1;
      for (int j = 3; j <= STAGES; j++) begin
        tag_q[j] <= tag_q[j-1];
      end
    end
  end

  assign tags = {tag_q, tag_s1};

  // phase, slot and lock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected_plane_q <= 1'b0;
      slot_q <= '1;
      locked_q <= 1'b0;
      turn_count_q <= '0;
      wp_q <= '0;
    end else begin
      if (word_valid) begin
        expected_plane_q <= !word_plane;
        slot_q <= word_slot;
      end
      if (h_marker) begin
        locked_q <= 1'b1;
        turn_count_q <= turn_count_q + 16'd1;
      end
      if (word_valid && word_plane) begin
        wp_q <= wp_q + 9'd1;
      end
    end
  end

  assign wp = wp_q;

  // fill and priming
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_q <= '0;
      primed_q <= 1'b0;
      turn_q <= '0;
    end else begin
      fill_q <= fill_next;
      primed_q <= primed_next;
      turn_q <= turn_next;
    end
  end

  assign primed = primed_q;

  // active turn length and notch enables, bank state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_len_q <= RESET_TURN_LEN;
      notch_en_q <= '0;
      bank_loaded_q <= 1'b0;
    end else if (swap_now) begin
      turn_len_q <= shadow.turn_len;
      notch_en_q <= shadow.notch_en;
      bank_loaded_q <= 1'b1;
    end
  end

  // commit handshake, core side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      commit_ack_q <= 1'b0;
    end else begin
      if (swap_now) begin
        busy_q <= 1'b1;
      end else if (commit_ack_q && !commit_sync) begin
        busy_q <= 1'b0;
      end
      if (tag_q[13].first) begin
        commit_ack_q <= 1'b1;
      end else if (!commit_sync) begin
        commit_ack_q <= 1'b0;
      end
    end
  end

  assign commit_ack = commit_ack_q;

  // status snapshot, core side
  // The request's synchronizer, the acknowledge and the snapshot register are
  // not cleared by the core reset: a captured snapshot stays as it is, and its
  // acknowledge stays high, until the request falls, so that clk_fabric loads
  // the word that was captured whenever a core reset comes. They follow the
  // request, which the fabric reset holds low, within three clk_core edges;
  // both clocks run during the resets. No snapshot is captured while the core
  // is in reset: snap_live_q, cleared by the core reset and set at the first
  // edge after its release, enables the capture, so that the first capture
  // after the release, and only that one, carries the core-reset event.
  logic capture;
  logic snap_live_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_live_q <= 1'b0;
    end else begin
      snap_live_q <= 1'b1;
    end
  end

  assign capture = snap_sync && !snap_ack_q && snap_live_q;

  always_ff @(posedge clk) begin
    if (capture) begin
      snap_ack_q <= 1'b1;
      snapshot_q.locked <= locked_q;
      snapshot_q.run_core <= run;
      snapshot_q.kick_valid <= kick_valid;
      snapshot_q.ilk <= ilk_q;
      snapshot_q.core_reset <= core_reset_event_q;
      snapshot_q.err_missing <= missing_event_q || err_missing;
      snapshot_q.err_count <= count_event_q || err_count;
      snapshot_q.err_mark_v <= mark_v_event_q || err_mark_v;
      snapshot_q.err_plane <= plane_event_q || err_plane;
      snapshot_q.turn_count <= turn_count_q;
    end else if (!snap_sync) begin
      snap_ack_q <= 1'b0;
    end
  end

  // Each event is kept until a capture takes it, so that one snapshot carries
  // it. The core reset sets the core-reset event and clears the others.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset_event_q <= 1'b1;
      plane_event_q <= 1'b0;
      mark_v_event_q <= 1'b0;
      count_event_q <= 1'b0;
      missing_event_q <= 1'b0;
    end else if (capture) begin
      core_reset_event_q <= 1'b0;
      plane_event_q <= 1'b0;
      mark_v_event_q <= 1'b0;
      count_event_q <= 1'b0;
      missing_event_q <= 1'b0;
    end else begin
      plane_event_q <= plane_event_q || err_plane;
      mark_v_event_q <= mark_v_event_q || err_mark_v;
      count_event_q <= count_event_q || err_count;
      missing_event_q <= missing_event_q || err_missing;
    end
  end

  assign snap_ack = snap_ack_q;
  assign snapshot = snapshot_q;

endmodule
