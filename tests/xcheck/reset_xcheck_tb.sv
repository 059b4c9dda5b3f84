// Reset X check
`timescale 1ns/1fs

module reset_xcheck_tb;

  localparam real LINE_PERIOD = 0.8037;
  localparam real FAB_PERIOD = 1.28;
  localparam real CFG_PERIOD = 4.0;
  localparam int LINE_RESET_CYCLES = 16;
  localparam int FAB_RESET_CYCLES = 16;
  localparam int CFG_RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 4;
  localparam int QUIET_FAB_CYCLES = 64;
  localparam int CREDIT_LIMIT = 20000;
  localparam int MAP_REQUESTS = 8;
  localparam int MAP_LATENCY = 6;
  localparam int ACK_LIMIT = 16;
  localparam int PRINT_LIMIT = 20;
  localparam logic [31:0] ID_VALUE = 32'h47460001;

  // ports
  logic         clk_line = 1'b0;
  logic         clk_fab = 1'b0;
  logic         clk_cfg = 1'b0;
  logic         rst_line_n = 1'b0;
  logic         rst_fab_n = 1'b0;
  logic         rst_cfg_n = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic [15:0]  s_axis_tkeep = '0;
  logic         s_axis_tlast = 1'b0;
  logic [4:0]   s_axis_tuser = '0;
  logic         s_axis_tready;
  logic         fab_credit_valid;
  logic [4:0]   fab_credit_client;
  logic [7:0]   fab_credit_words;
  logic         fab_credit_desc;
  logic         map_req = 1'b0;
  logic         map_frame_sync = 1'b0;
  logic [63:0]  map_data;
  logic         map_data_valid;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [15:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         scan_clk = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [9:0]   scan_in = '0;
  logic [9:0]   scan_out;

  rosendale_gfp dut (
    .clk_line         (clk_line),
    .rst_line_n       (rst_line_n),
    .clk_fab          (clk_fab),
    .rst_fab_n        (rst_fab_n),
    .clk_cfg          (clk_cfg),
    .rst_cfg_n        (rst_cfg_n),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tkeep     (s_axis_tkeep),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tuser     (s_axis_tuser),
    .s_axis_tready    (s_axis_tready),
    .fab_credit_valid (fab_credit_valid),
    .fab_credit_client(fab_credit_client),
    .fab_credit_words (fab_credit_words),
    .fab_credit_desc  (fab_credit_desc),
    .map_req          (map_req),
    .map_frame_sync   (map_frame_sync),
    .map_data         (map_data),
    .map_data_valid   (map_data_valid),
    .cfg_req          (cfg_req),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .scan_clk         (scan_clk),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // clocks
  initial forever #(LINE_PERIOD / 2.0) clk_line = ~clk_line;
  initial forever #(FAB_PERIOD / 2.0) clk_fab = ~clk_fab;
  initial forever #(CFG_PERIOD / 2.0) clk_cfg = ~clk_cfg;

  // count results
  string phase = "power-up";
  int    phase_errors = 0;
  int    phase_samples = 0;
  int    phase_credit_events = 0;
  int    phase_map_answers = 0;
  int    failed_checks = 0;
  int    passed_checks = 0;
  int    printed = 0;

  bit    line_armed = 1'b0;
  bit    fab_armed = 1'b0;
  bit    cfg_armed = 1'b0;

  realtime reset_start = 0.0;
  realtime first_known[string];

  function automatic void report_unknown(string name, string value);
    phase_errors++;
    if (printed < PRINT_LIMIT) begin
      printed++;
      $display("[%0.3f ns] %s: %s is unknown (%s)", $realtime, phase, name, value);
    end
  endfunction

  function automatic void note_known(string name, logic value);
    if (!first_known.exists(name) && !$isunknown(value)) begin
      first_known[name] = $realtime;
      $display("[%0.3f ns] %s first known (%b), %0.3f ns after the resets were asserted",
               $realtime, name, value, $realtime - reset_start);
    end
  endfunction

  // sample the fab outputs mid-cycle
  always @(negedge clk_fab) begin
    note_known("s_axis_tready", s_axis_tready);
    note_known("fab_credit_valid", fab_credit_valid);
    if (fab_armed) begin
      phase_samples++;
      if ($isunknown(s_axis_tready)) report_unknown("s_axis_tready", $sformatf("%b", s_axis_tready));
      if ($isunknown(fab_credit_valid)) begin
        report_unknown("fab_credit_valid", $sformatf("%b", fab_credit_valid));
      end else if (fab_credit_valid) begin
        phase_credit_events++;
        if ($isunknown(fab_credit_client)) report_unknown("fab_credit_client", $sformatf("%b", fab_credit_client));
        if ($isunknown(fab_credit_words)) report_unknown("fab_credit_words", $sformatf("%b", fab_credit_words));
        if ($isunknown(fab_credit_desc)) report_unknown("fab_credit_desc", $sformatf("%b", fab_credit_desc));
      end
    end
  end

  // Check the regional gate enables with the line outputs. An unknown enable
  // means that its region missed the reset, which an idle output may not
  // show. Every answered beat must be fill, because the distributor is
  // disabled after reset.
  always @(negedge clk_line) begin
    note_known("map_data_valid", map_data_valid);
    if (line_armed) begin
      phase_samples++;
      if ($isunknown(map_data_valid)) report_unknown("map_data_valid", $sformatf("%b", map_data_valid));
      else if (map_data_valid) begin
        phase_map_answers++;
        if (map_data !== '0) begin
          phase_errors++;
          $display("[%0.3f ns] %s: answered beat %h, expected fill", $realtime, phase, map_data);
        end
      end
      if ($isunknown(dut.en_ingress)) report_unknown("en_ingress", $sformatf("%b", dut.en_ingress));
      if ($isunknown(dut.en_queue)) report_unknown("en_queue", $sformatf("%b", dut.en_queue));
      if ($isunknown(dut.en_encap)) report_unknown("en_encap", $sformatf("%b", dut.en_encap));
      if ($isunknown(dut.en_dist)) report_unknown("en_dist", $sformatf("%b", dut.en_dist));
    end
  end

  // sample the cfg outputs mid-cycle
  always @(negedge clk_cfg) begin
    note_known("cfg_ack", cfg_ack);
    if (cfg_armed) begin
      phase_samples++;
      if ($isunknown(cfg_ack)) report_unknown("cfg_ack", $sformatf("%b", cfg_ack));
    end
  end

  // require an output known and low when its reset is released
  function automatic void check_low(string name, logic value);
    if (value !== 1'b0) begin
      phase_errors++;
      $display("[%0.3f ns] %s: %s is %b at release, expected 0", $realtime, phase, name, value);
    end
  endfunction

  // Hold each reset for exactly its count of domain clock edges. Assertion
  // falls between edges, and release comes at the next falling edge.
  task automatic hold_line_reset();
    rst_line_n = 1'b0;
    repeat (LINE_RESET_CYCLES) @(posedge clk_line);
    @(negedge clk_line);
    check_low("map_data_valid", map_data_valid);
    check_low("s_axis_tready", s_axis_tready);
    check_low("fab_credit_valid", fab_credit_valid);
    rst_line_n = 1'b1;
    $display("[%0.3f ns] rst_line_n released after %0d clk_line cycles", $realtime, LINE_RESET_CYCLES);
  endtask

  task automatic hold_fab_reset();
    rst_fab_n = 1'b0;
    repeat (FAB_RESET_CYCLES) @(posedge clk_fab);
    @(negedge clk_fab);
    check_low("s_axis_tready", s_axis_tready);
    check_low("fab_credit_valid", fab_credit_valid);
    rst_fab_n = 1'b1;
    $display("[%0.3f ns] rst_fab_n released after %0d clk_fab cycles", $realtime, FAB_RESET_CYCLES);
  endtask

  task automatic hold_cfg_reset();
    rst_cfg_n = 1'b0;
    repeat (CFG_RESET_CYCLES) @(posedge clk_cfg);
    @(negedge clk_cfg);
    check_low("cfg_ack", cfg_ack);
    rst_cfg_n = 1'b1;
    $display("[%0.3f ns] rst_cfg_n released after %0d clk_cfg cycles", $realtime, CFG_RESET_CYCLES);
  endtask

  // The design's line assertions are disabled by a low rst_n, not by an
  // unknown one, so they stay off until the synchronized line reset is low.
  task automatic enable_assertions();
    repeat (SETTLE_CYCLES) @(posedge clk_line);
    $asserton(0, dut);
    $display("[%0.3f ns] design assertions on", $realtime);
  endtask

  // Arm the checks of the first reset a few cycles after release in each
  // domain. A fab output waits for both rst_fab_n and rst_line_n, because the
  // crossings hold the fab side in reset until both have left.
  task automatic arm_line();
    wait (rst_line_n === 1'b1);
    repeat (SETTLE_CYCLES) @(posedge clk_line);
    line_armed = 1'b1;
    $display("[%0.3f ns] map_data_valid and the gate enables checked from here on", $realtime);
  endtask

  task automatic arm_fab();
    wait (rst_line_n === 1'b1 && rst_fab_n === 1'b1);
    repeat (SETTLE_CYCLES) @(posedge clk_fab);
    fab_armed = 1'b1;
    $display("[%0.3f ns] s_axis_tready and fab_credit_* checked from here on", $realtime);
  endtask

  task automatic arm_cfg();
    wait (rst_cfg_n === 1'b1 && rst_line_n === 1'b1);
    repeat (SETTLE_CYCLES) @(posedge clk_cfg);
    cfg_armed = 1'b1;
    $display("[%0.3f ns] cfg_ack checked from here on", $realtime);
  endtask

  // wait until the credit events after a reset have stopped
  task automatic wait_credits_quiet();
    int quiet = 0;
    int cycles = 0;
    while (quiet < QUIET_FAB_CYCLES && cycles < CREDIT_LIMIT) begin
      @(negedge clk_fab);
      cycles++;
      if (fab_credit_valid === 1'b0) quiet++;
      else quiet = 0;
    end
    if (quiet < QUIET_FAB_CYCLES) begin
      phase_errors++;
      $display("[%0.3f ns] %s: credit events did not stop within %0d clk_fab cycles", $realtime, phase, cycles);
    end
  endtask

  // read ID through the register port, to see cfg_ack rise and fall
  task automatic read_id();
    int cycles = 0;
    @(negedge clk_cfg);
    cfg_we = 1'b0;
    cfg_addr = 16'h0000;
    cfg_req = 1'b1;
    while (cfg_ack !== 1'b1 && cycles < ACK_LIMIT) begin
      @(negedge clk_cfg);
      cycles++;
    end
    if (cfg_ack !== 1'b1) begin
      phase_errors++;
      $display("[%0.3f ns] %s: cfg_ack did not rise (%b)", $realtime, phase, cfg_ack);
    end else if (cfg_rdata !== ID_VALUE) begin
      phase_errors++;
      $display("[%0.3f ns] %s: ID read %h, expected %h", $realtime, phase, cfg_rdata, ID_VALUE);
    end
    cfg_req = 1'b0;
    cycles = 0;
    while (cfg_ack !== 1'b0 && cycles < ACK_LIMIT) begin
      @(negedge clk_cfg);
      cycles++;
    end
    if (cfg_ack !== 1'b0) begin
      phase_errors++;
      $display("[%0.3f ns] %s: cfg_ack did not fall (%b)", $realtime, phase, cfg_ack);
    end
  endtask

  // send a burst of mapper requests and count the answers
  task automatic request_beats();
    int answers_before = phase_map_answers;
    @(negedge clk_line);
    map_req = 1'b1;
    repeat (MAP_REQUESTS) @(negedge clk_line);
    map_req = 1'b0;
    repeat (MAP_LATENCY + 4) @(negedge clk_line);
    if (phase_map_answers - answers_before != MAP_REQUESTS) begin
      phase_errors++;
      $display("[%0.3f ns] %s: %0d of %0d map requests answered", $realtime, phase,
               phase_map_answers - answers_before, MAP_REQUESTS);
    end
  endtask

  // close a phase with its summary
  task automatic finish_phase();
    wait_credits_quiet();
    read_id();
    request_beats();
    $display("[%0.3f ns] %s: %0d samples, %0d credit events, %0d map answers, %0d errors",
             $realtime, phase, phase_samples, phase_credit_events, phase_map_answers, phase_errors);
    if (phase_errors == 0) begin
      passed_checks++;
      $display("[%0.3f ns] PASS %s", $realtime, phase);
    end else begin
      failed_checks++;
      $display("[%0.3f ns] FAIL %s", $realtime, phase);
    end
  endtask

  // start a phase at a clk_cfg falling edge
  task automatic start_phase(string name);
    phase = name;
    phase_errors = 0;
    phase_samples = 0;
    phase_credit_events = 0;
    phase_map_answers = 0;
    @(negedge clk_cfg);
    reset_start = $realtime;
    $display("[%0.3f ns] %s: asserting", $realtime, name);
  endtask

  initial begin
    $assertoff(0, dut);
    $display("[%0.3f ns] reset X check, clocks %0.4f, %0.2f and %0.1f ns", $realtime, LINE_PERIOD,
             FAB_PERIOD, CFG_PERIOD);

    // assert all three resets together from power-up
    phase = "all resets";
    $display("[%0.3f ns] %s: asserting", $realtime, phase);
    fork
      hold_line_reset();
      hold_fab_reset();
      hold_cfg_reset();
      enable_assertions();
      arm_line();
      arm_fab();
      arm_cfg();
    join
    finish_phase();

    // assert each reset alone while the others run
    start_phase("rst_line_n alone");
    hold_line_reset();
    finish_phase();

    start_phase("rst_fab_n alone");
    hold_fab_reset();
    finish_phase();

    start_phase("rst_cfg_n alone");
    hold_cfg_reset();
    finish_phase();

    if (first_known.size() != 4) begin
      failed_checks++;
      $display("FAIL some control output was never known");
    end

    $display("xcheck: %0d passed, %0d failed", passed_checks, failed_checks);
    if (failed_checks != 0) $error("%0d of %0d reset checks failed", failed_checks, passed_checks + failed_checks);
    $finish;
  end

  // stop a run that hangs
  initial begin
    #200us;
    $error("watchdog: the run did not finish");
    $finish;
  end

endmodule
