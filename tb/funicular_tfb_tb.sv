module funicular_tfb_tb;

  localparam int CORE_LINES_MAX = 16384;
  localparam int FABRIC_LINES_MAX = 16384;
  localparam longint FABRIC_FIRST_RISE_PS = 7700;
  localparam longint FABRIC_PERIOD_PS = 20000;
  localparam longint FABRIC_HALF_PS = 10000;
  localparam longint WATCHDOG_MARGIN_PS = 1000000;
  localparam int REPORT_LIMIT = 20;

  // the clk_core period of the vectors in tests/cases; every other period
  // has its own folder, tests/vectors_<period in ps>ps
  localparam longint CASES_PERIOD_PS = 13333;

  // core ports
  logic clk_core;
  logic rst_core_n;
  logic [15:0] pu_pos0;
  logic [15:0] pu_pos1;
  logic [15:0] pu_pos2;
  logic [15:0] pu_pos3;
  logic pu_plane;
  logic turn_mark;
  logic [3:0] ilk_ret;
  logic [15:0] kick_word0;
  logic [15:0] kick_word1;
  logic [15:0] kick_word2;
  logic [15:0] kick_word3;
  logic kick_plane;
  logic kick_valid;

  // fabric ports
  logic clk_fabric;
  logic rst_fabric_n;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;

  // test ports
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  funicular_tfb dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .pu_pos0(pu_pos0),
    .pu_pos1(pu_pos1),
    .pu_pos2(pu_pos2),
    .pu_pos3(pu_pos3),
    .pu_plane(pu_plane),
    .turn_mark(turn_mark),
    .ilk_ret(ilk_ret),
    .kick_word0(kick_word0),
    .kick_word1(kick_word1),
    .kick_word2(kick_word2),
    .kick_word3(kick_word3),
    .kick_plane(kick_plane),
    .kick_valid(kick_valid),
    .clk_fabric(clk_fabric),
    .rst_fabric_n(rst_fabric_n),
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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // vectors
  logic [31:0] length_words [0:1];
  logic [159:0] core_lines [0:CORE_LINES_MAX-1];
  logic [127:0] fabric_lines [0:FABRIC_LINES_MAX-1];
  int core_count;
  int fabric_count;

  // run state
  string test_name;
  real period_ns;
  longint core_period_ps;
  bit core_done;
  bit fabric_done;
  int core_checked;
  int fabric_checked;
  int core_mismatches;
  int fabric_mismatches;
  int format_errors;

  // throughput measurement
  longint slot_first_edge;
  longint slot_last_edge;
  longint slot_words;

  // latency measurement
  longint valid_rise_edge;
  longint impulse_edge;
  longint impulse_kick_edge;

  // error response tracking
  bit error_first_cycle;

  function automatic bit reserved_core_bits_clear(logic [159:0] line);
    return line[151:144] == 8'd0 && line[79:66] == 14'd0;
  endfunction

  function automatic bit reserved_fabric_bits_clear(logic [127:0] line);
    return line[73:72] == 2'd0 && line[5:0] == 6'd0;
  endfunction

  // mismatch reports
  task automatic report_core(longint edge_number, string field, logic [15:0] expected, logic [15:0] seen);
    core_mismatches++;
    if (core_mismatches <= REPORT_LIMIT) begin
      $display("MISMATCH clk_core edge %0d (line %0d) %s: expected 0x%04h seen 0x%04h",
               edge_number, edge_number - 1, field, expected, seen);
    end
  endtask

  task automatic report_fabric(int edge_number, string field, logic [31:0] expected, logic [31:0] seen);
    fabric_mismatches++;
    if (fabric_mismatches <= REPORT_LIMIT) begin
      $display("MISMATCH clk_fabric edge %0d (line %0d) %s: expected 0x%08h seen 0x%08h",
               edge_number, edge_number, field, expected, seen);
    end
  endtask

  // core line fields
  task automatic apply_core(int index);
    logic [159:0] line;
    line = core_lines[index];
    rst_core_n = line[158];
    turn_mark = line[157];
    pu_plane = line[156];
    ilk_ret = line[155:152];
    pu_pos3 = line[143:128];
    pu_pos2 = line[127:112];
    pu_pos1 = line[111:96];
    pu_pos0 = line[95:80];
  endtask

  task automatic check_core(int index);
    logic [159:0] line;
    logic [15:0] expected_words [4];
    logic [15:0] seen_words [4];
    longint edge_number;
    line = core_lines[index];
    edge_number = longint'(index) + 1;
    if (line[159]) begin
      core_checked++;
      expected_words[0] = line[15:0];
      expected_words[1] = line[31:16];
      expected_words[2] = line[47:32];
      expected_words[3] = line[63:48];
      seen_words[0] = kick_word0;
      seen_words[1] = kick_word1;
      seen_words[2] = kick_word2;
      seen_words[3] = kick_word3;
      if (kick_valid !== line[65]) begin
        report_core(edge_number, "kick_valid", 16'(line[65]), 16'(kick_valid));
      end
      if (kick_plane !== line[64]) begin
        report_core(edge_number, "kick_plane", 16'(line[64]), 16'(kick_plane));
      end
      for (int k = 0; k < 4; k++) begin
        if (seen_words[k] !== expected_words[k]) begin
          report_core(edge_number, $sformatf("kick_word%0d", k), expected_words[k], seen_words[k]);
        end
      end
      if (scan_out !== 8'd0) begin
        report_core(edge_number, "scan_out", 16'd0, 16'(scan_out));
      end

      // zero words and plane while not valid
      if (kick_valid === 1'b0) begin
        if (kick_word0 !== 16'd0 || kick_word1 !== 16'd0 || kick_word2 !== 16'd0 || kick_word3 !== 16'd0) begin
          report_core(edge_number, "kick words while kick_valid is low (OR of the four)", 16'd0,
                      kick_word0 | kick_word1 | kick_word2 | kick_word3);
        end
        if (kick_plane !== 1'b0) begin
          report_core(edge_number, "kick_plane while kick_valid is low", 16'd0, 16'(kick_plane));
        end
      end
    end
  endtask

  // fabric line fields
  task automatic apply_fabric(int index);
    logic [127:0] line;
    line = fabric_lines[index];
    rst_fabric_n = line[126];
    ahb_hsel = line[125];
    ahb_htrans = line[124:123];
    ahb_hwrite = line[122];
    ahb_hsize = line[121:119];
    ahb_haddr = line[118:107];
    ahb_hready = line[106];
    ahb_hwdata = line[105:74];
  endtask

  task automatic check_fabric(int index);
    logic [127:0] line;
    logic [31:0] expected_data;
    logic [31:0] mask;
    line = fabric_lines[index];
    if (line[127]) begin
      fabric_checked++;
      expected_data = line[69:38];
      mask = line[37:6];
      if (ahb_hreadyout !== line[71]) begin
        report_fabric(index, "ahb_hreadyout", 32'(line[71]), 32'(ahb_hreadyout));
      end
      if (ahb_hresp !== line[70]) begin
        report_fabric(index, "ahb_hresp", 32'(line[70]), 32'(ahb_hresp));
      end
      if ((ahb_hrdata & mask) !== (expected_data & mask)) begin
        report_fabric(index, $sformatf("ahb_hrdata (mask 0x%08h)", mask), expected_data & mask, ahb_hrdata & mask);
      end
      if (scan_out !== 8'd0) begin
        report_fabric(index, "scan_out", 32'd0, 32'(scan_out));
      end

      // two-cycle error response
      if (error_first_cycle && !(ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1)) begin
        report_fabric(index, "second cycle of ERROR (hresp, hreadyout)", 32'h3, {30'd0, ahb_hresp, ahb_hreadyout});
      end
      error_first_cycle = ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0;
    end
    else begin
      error_first_cycle = 1'b0;
    end
  endtask

  // figures from the kick outputs
  task automatic measure_core(int index);
    logic [159:0] line;
    longint edge_number;
    line = core_lines[index];
    edge_number = longint'(index) + 1;

    // valid H words over the second half of the run
    if (index >= core_count / 2 && kick_valid === 1'b1 && kick_plane === 1'b0) begin
      if (slot_words == 0) begin
        slot_first_edge = edge_number;
      end
      slot_last_edge = edge_number;
      slot_words++;
    end

    // first nonzero pickup word after kick_valid rose, and its first kick word
    if (valid_rise_edge < 0 && kick_valid === 1'b1) begin
      valid_rise_edge = edge_number;
    end
    if (impulse_edge >= 0 && edge_number > impulse_edge && impulse_kick_edge < 0 && kick_valid === 1'b1) begin
      if (kick_word0 != 16'd0 || kick_word1 != 16'd0 || kick_word2 != 16'd0 || kick_word3 != 16'd0) begin
        impulse_kick_edge = edge_number;
      end
    end
  endtask

  task automatic note_impulse(int index);
    logic [159:0] line;
    longint edge_number;
    line = core_lines[index];
    edge_number = longint'(index) + 1;
    if (valid_rise_edge >= 0 && impulse_edge < 0 && edge_number > valid_rise_edge && line[158]) begin
      if (line[143:80] != 64'd0) begin
        impulse_edge = edge_number;
      end
    end
  endtask

  // clk_core: rises at n x P for n >= 1, falls half a period later
  task automatic run_core();
    longint half_ps;
    int index;
    half_ps = core_period_ps / 2;
    index = 0;
    apply_core(0);
    #(core_period_ps * 1ps);
    forever begin
      if (index < core_count) begin
        note_impulse(index);
      end
      clk_core = 1'b1;
      #(half_ps * 1ps);
      clk_core = 1'b0;
      if (index < core_count) begin
        check_core(index);
        measure_core(index);
        index++;
        if (index < core_count) begin
          apply_core(index);
        end
        else begin
          core_done = 1'b1;
        end
      end
      #((core_period_ps - half_ps) * 1ps);
    end
  endtask

  // clk_fabric: rises at 7.7 ns + 20 ns x m, falls 10 ns later
  task automatic run_fabric();
    int index;
    index = 0;
    apply_fabric(0);
    #(FABRIC_FIRST_RISE_PS * 1ps);
    forever begin
      clk_fabric = 1'b1;
      #(FABRIC_HALF_PS * 1ps);
      clk_fabric = 1'b0;
      if (index < fabric_count) begin
        check_fabric(index);
        index++;
        if (index < fabric_count) begin
          apply_fabric(index);
        end
        else begin
          fabric_done = 1'b1;
        end
      end
      #((FABRIC_PERIOD_PS - FABRIC_HALF_PS) * 1ps);
    end
  endtask

  // vector loading and format checks
  task automatic load_vectors(output bit loaded);
    string folder;
    int length_file;
    loaded = 1'b0;

    // the vectors of this clk_core period, never another period's
    if (core_period_ps == CASES_PERIOD_PS) begin
      folder = {"tests/cases/", test_name, "/"};
    end
    else begin
      folder = $sformatf("tests/vectors_%0dps/%s/", core_period_ps, test_name);
    end
    length_file = $fopen({folder, "length.hex"}, "r");
    if (length_file == 0) begin
      $display("no vectors for a clk_core period of %0d ps: %slength.hex cannot be opened", core_period_ps, folder);
      return;
    end
    $fclose(length_file);
    $display("vectors from %s", folder);
    length_words[0] = 32'd0;
    length_words[1] = 32'd0;
    $readmemh({folder, "length.hex"}, length_words);
    core_count = int'(length_words[0]);
    fabric_count = int'(length_words[1]);
    if (core_count <= 0 || core_count > CORE_LINES_MAX || fabric_count <= 0 || fabric_count > FABRIC_LINES_MAX) begin
      $display("%slength.hex gives %0d core and %0d fabric lines", folder, core_count, fabric_count);
      return;
    end

    // all ones marks a line that the file did not fill
    for (int n = 0; n < CORE_LINES_MAX; n++) begin
      core_lines[n] = '1;
    end
    for (int m = 0; m < FABRIC_LINES_MAX; m++) begin
      fabric_lines[m] = '1;
    end
    $readmemh({folder, "core.hex"}, core_lines, 0, core_count - 1);
    $readmemh({folder, "fabric.hex"}, fabric_lines, 0, fabric_count - 1);
    for (int n = 0; n < core_count; n++) begin
      if (!reserved_core_bits_clear(core_lines[n])) begin
        format_errors++;
        if (format_errors <= REPORT_LIMIT) begin
          $display("FORMAT core.hex line %0d: reserved bits set or line missing", n);
        end
      end
    end
    for (int m = 0; m < fabric_count; m++) begin
      if (!reserved_fabric_bits_clear(fabric_lines[m])) begin
        format_errors++;
        if (format_errors <= REPORT_LIMIT) begin
          $display("FORMAT fabric.hex line %0d: reserved bits set or line missing", m);
        end
      end
    end
    loaded = 1'b1;
  endtask

  // plusargs and vectors
  task automatic prepare(output bit ready);
    bit loaded;
    ready = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("no +test=<name>");
      return;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 13.333;
    end
    core_period_ps = longint'($rtoi(period_ns * 1000.0 + 0.5));
    if (core_period_ps < 2) begin
      $display("clk_core period of %0d ps", core_period_ps);
      return;
    end
    $display("test %s, clk_core period %0d ps", test_name, core_period_ps);
    load_vectors(loaded);
    if (!loaded) begin
      return;
    end
    $display("vectors: %0d clk_core lines, %0d clk_fabric lines", core_count, fabric_count);
    ready = 1'b1;
  endtask

  // figures and verdict
  task automatic finish_run();
    bit passed;
    passed = 1'b1;
    if (test_name == "workload") begin
      if (slot_words < 2) begin
        $display("no steady kick stream to measure cycles per slot");
        passed = 1'b0;
      end
      else begin
        $display("FIGURE cycles_per_slot %0.3f", real'(slot_last_edge - slot_first_edge) / real'(slot_words - 1));
      end
    end
    if (test_name == "latency") begin
      if (impulse_edge < 0 || impulse_kick_edge < 0) begin
        $display("no impulse seen through the block after kick_valid rose");
        passed = 1'b0;
      end
      else begin
        $display("FIGURE latency_cycles %0d", impulse_kick_edge - impulse_edge + 1);
      end
    end
    $display("clk_core: %0d lines checked, %0d mismatches", core_checked, core_mismatches);
    $display("clk_fabric: %0d lines checked, %0d mismatches", fabric_checked, fabric_mismatches);
    if (format_errors > 0) begin
      $display("vector format errors: %0d", format_errors);
      passed = 1'b0;
    end
    if (core_checked == 0 || fabric_checked == 0) begin
      $display("a domain has no checked line");
      passed = 1'b0;
    end
    if (core_mismatches > 0 || fabric_mismatches > 0) begin
      passed = 1'b0;
    end
    if (passed) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
  endtask

  initial begin
    bit ready;
    longint end_ps;
    longint watchdog_ps;

    // idle ports
    clk_core = 1'b0;
    clk_fabric = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h5a;
    core_done = 1'b0;
    fabric_done = 1'b0;
    core_checked = 0;
    fabric_checked = 0;
    core_mismatches = 0;
    fabric_mismatches = 0;
    format_errors = 0;
    slot_first_edge = -1;
    slot_last_edge = -1;
    slot_words = 0;
    valid_rise_edge = -1;
    impulse_edge = -1;
    impulse_kick_edge = -1;
    error_first_cycle = 1'b0;

    prepare(ready);
    if (!ready) begin
      $display("BENCH FAIL");
      $finish;
    end
    else begin

      // watchdog from the vector lengths
      end_ps = (longint'(core_count) + 1) * core_period_ps;
      if (FABRIC_FIRST_RISE_PS + longint'(fabric_count) * FABRIC_PERIOD_PS > end_ps) begin
        end_ps = FABRIC_FIRST_RISE_PS + longint'(fabric_count) * FABRIC_PERIOD_PS;
      end
      watchdog_ps = end_ps + WATCHDOG_MARGIN_PS;
      fork
        begin
          #(watchdog_ps * 1ps);
          $display("watchdog at %0d ps", watchdog_ps);
          $display("BENCH FAIL");
          $finish;
        end
      join_none

      // both domains to the end of their vectors
      fork
        run_core();
        run_fabric();
      join_none
      wait (core_done && fabric_done);
      finish_run();
      $finish;
    end
  end

endmodule
