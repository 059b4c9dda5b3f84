// Scan shift testbench
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 10;

  logic scan_clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  wire cfg_ack, fab_credit_desc, fab_credit_valid, map_data_valid, s_axis_tready;
  wire [31:0] cfg_rdata;
  wire [4:0] fab_credit_client;
  wire [7:0] fab_credit_words;
  wire [63:0] map_data;

  // Hold the functional clocks low and every functional input quiet
  rosendale_gfp dut (
    .clk_line(1'b0), .clk_fab(1'b0), .clk_cfg(1'b0),
    .rst_line_n(1'b1), .rst_fab_n(1'b1), .rst_cfg_n(1'b1),
    .scan_clk, .scan_en, .test_mode, .scan_in, .scan_out,
    .cfg_req(1'b0), .cfg_we(1'b0), .cfg_addr(16'h0), .cfg_wdata(32'h0), .cfg_ack, .cfg_rdata,
    .s_axis_tvalid(1'b0), .s_axis_tdata(128'h0), .s_axis_tkeep(16'h0), .s_axis_tlast(1'b0),
    .s_axis_tuser(5'h0), .s_axis_tready,
    .map_req(1'b0), .map_frame_sync(1'b0), .map_data_valid, .map_data,
    .fab_credit_valid, .fab_credit_desc, .fab_credit_client, .fab_credit_words
  );

  // Run scan_clk at 100 MHz
  always #5 scan_clk = ~scan_clk;

  int length [CHAINS];
  bit parity [CHAINS];
  int margin = 16;
  int span;
  int longest = 0;
  bit pattern [$];
  int mismatches [CHAINS];
  int checked [CHAINS];
  int first_bad [CHAINS];
  bit flush_level [CHAINS];
  int seen_length [CHAINS];

  // Read each chain's length and inversion parity
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "scan-shift: no +length%0d given", chain);
      end
      if (!$value$plusargs($sformatf("parity%0d=%%d", chain), value)) begin
        $fatal(1, "scan-shift: no +parity%0d given", chain);
      end
      parity[chain] = value[0];
      if (length[chain] > longest) longest = length[chain];
    end
    void'($value$plusargs("margin=%d", margin));
    span = longest + margin;

    // Build zeros, a walking one, alternating bits, then ones with a walking zero
    for (int index = 0; index < span; index++) pattern.push_back(1'b0);
    for (int index = 0; index < span; index++) pattern.push_back(index == 0);
    for (int index = 0; index < span; index++) pattern.push_back(index[0]);
    for (int index = 0; index < span; index++) pattern.push_back(index != 0);
    $display("scan-shift: %0d cycles, longest chain %0d, margin %0d", pattern.size(), longest, margin);
  end

  // Drive on the falling edge, compare the previous rising edge's output before the next
  // Locals get their values apart from their declarations, because an initializer in a static block runs once.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      checked[chain] = 0;
      first_bad[chain] = -1;
      seen_length[chain] = -1;
    end
    @(negedge scan_clk);
    #0;
    for (int cycle = 0; cycle < pattern.size(); cycle++) begin
      scan_in = {CHAINS{pattern[cycle]}};
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        bit expected;
        source = cycle - length[chain] + 1;
        if (source < 0) continue;
        expected = pattern[source] ^ parity[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (first_bad[chain] < 0) first_bad[chain] = cycle;
        end
      end

      // Measure length and parity from the flushed zeros and the walking one
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle == span - 1) flush_level[chain] = scan_out[chain];
        if (cycle >= span && seen_length[chain] < 0 && scan_out[chain] !== flush_level[chain]) begin
          seen_length[chain] = cycle - span + 1;
        end
      end
    end

    // Report every chain
    begin
      int failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit good;
        good = mismatches[chain] == 0 && checked[chain] == pattern.size() - length[chain] + 1
               && seen_length[chain] == length[chain] && flush_level[chain] == parity[chain];
        $display("scan-shift: chain %0d: %s, length %0d (measured %0d), parity %0d (measured %0d), %0d bits checked, %0d mismatches%s",
                 chain, good ? "PASS" : "FAIL", length[chain], seen_length[chain], parity[chain],
                 flush_level[chain], checked[chain], mismatches[chain],
                 first_bad[chain] < 0 ? "" : $sformatf(", first at cycle %0d", first_bad[chain]));
        if (!good) failed++;
      end
      if (failed != 0) begin
        $display("scan-shift: FAIL, %0d of %0d chains", failed, CHAINS);
        $fatal(1, "scan-shift: chains failed");
      end
      $display("scan-shift: PASS, every chain returns the pattern");
      $finish;
    end
  end

endmodule
