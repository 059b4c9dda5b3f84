// rosendale_gfp top-level testbench
`timescale 1ns/1ps

module rosendale_gfp_tb;
  import gfp_ref_pkg::*;

  // the design's VCG count, its default and never overridden here
  localparam int NUM_VCG = 12;
  localparam int FRAME_BEATS = 768;
  localparam int HISTORY = 64;
  localparam int MAX_LATENCY = 8;
  localparam int LINE_RESET_CYCLES = 16;
  localparam int FAB_RESET_CYCLES = 16;
  localparam int CFG_RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 400;
  localparam int UNSERVED_LIMIT = 64;
  localparam realtime MAYBE_WINDOW = 200.0;

  // credit loop figures in clk_fab cycles (interface specification, section Credits)
  localparam int CREDIT_RETURN_MIN = 22;
  localparam int CREDIT_RETURN_MAX = 24;
  localparam int PB_LOOP_LIMIT = 20;

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0004;
  localparam logic [15:0] REG_CAL_SWAP = 16'h0008;
  localparam logic [15:0] REG_STATUS = 16'h000C;
  localparam logic [15:0] REG_STATUS_CLEAR = 16'h0010;
  localparam logic [15:0] REG_ALIGN_ERRORS = 16'h0014;
  localparam logic [15:0] REG_DISCARDED = 16'h0018;
  localparam logic [15:0] REG_ABORTED = 16'h001C;
  localparam logic [15:0] REG_NULL_BEATS = 16'h0020;
  localparam logic [15:0] REG_CLIENT = 16'h0100;
  localparam logic [15:0] REG_CAL0 = 16'h1000;
  localparam logic [15:0] REG_CAL1 = 16'h2000;
  localparam logic [15:0] COUNTERS[4] = '{REG_ALIGN_ERRORS, REG_DISCARDED, REG_ABORTED, REG_NULL_BEATS};

  // frame sync states of the distributor
  localparam int SYNC_HUNT = 0;
  localparam int SYNC_VERIFY1 = 1;
  localparam int SYNC_VERIFY2 = 2;
  localparam int SYNC_LOCK = 3;

  // run options
  string test_name = "workload";
  int seed = 1;
  real line_period = 0.8037;
  real fab_period = 1.28;
  real cfg_period = 4.0;
  real watchdog_ns = 400000.0;

  // ports
  logic clk_line = 1'b0;
  logic clk_fab = 1'b0;
  logic clk_cfg = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_line_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic [15:0] s_axis_tkeep = '0;
  logic s_axis_tlast = 1'b0;
  logic [4:0] s_axis_tuser = '0;
  logic s_axis_tready;
  logic fab_credit_valid;
  logic [4:0] fab_credit_client;
  logic [7:0] fab_credit_words;
  logic fab_credit_desc;
  logic map_req = 1'b0;
  logic map_frame_sync = 1'b0;
  logic [63:0] map_data;
  logic map_data_valid;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [9:0] scan_in = '0;
  logic [9:0] scan_out;

  rosendale_gfp dut (
    .clk_line(clk_line),
    .rst_line_n(rst_line_n),
    .clk_fab(clk_fab),
    .rst_fab_n(rst_fab_n),
    .clk_cfg(clk_cfg),
    .rst_cfg_n(rst_cfg_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tready(s_axis_tready),
    .fab_credit_valid(fab_credit_valid),
    .fab_credit_client(fab_credit_client),
    .fab_credit_words(fab_credit_words),
    .fab_credit_desc(fab_credit_desc),
    .map_req(map_req),
    .map_frame_sync(map_frame_sync),
    .map_data(map_data),
    .map_data_valid(map_data_valid),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  GfpChecker far_end;
  Prng test_prng;
  Prng pb_prng;
  Prng map_prng;
  Prng data_prng;

  int errors = 0;
  bit finished = 1'b0;

  // report a failure with its time
  function automatic void fail(string text);
    errors++;
    if (errors <= 40) $display("[%0.3f ns] ERROR %s", $realtime, text);
  endfunction

  // clocks

  initial begin
    void'($value$plusargs("period_ns=%f", line_period));
    forever #(line_period / 2.0) clk_line = ~clk_line;
  end

  initial forever #(fab_period / 2.0) clk_fab = ~clk_fab;

  initial forever #(cfg_period / 2.0) clk_cfg = ~clk_cfg;

  int unsigned line_cycle = 0;
  int unsigned fab_cycle = 0;
  int unsigned cfg_cycle = 0;

  // mapper and distributor model

  // mapper options
  bit map_gaps = 1'b0;
  int map_gap_percent = 15;
  int sync_spacing = FRAME_BEATS;
  int late_sync_beats = 0;
  int mapper_count = 0;
  bit mapper_started = 1'b0;

  // what the distributor is expected to do
  int model_state = SYNC_HUNT;
  int model_spacing = 0;
  int model_beat = 0;
  bit model_enabled = 1'b0;
  int model_active_bank = 0;
  int bank_cal[2] = '{-1, -1};
  bit pending_enable = 1'b0;
  bit pending_swap = 1'b0;
  int pending_swap_bank = 0;
  int swaps_taken = 0;
  int enables_taken = 0;
  int expected_align_errors = 0;
  bit expect_contradicted = 1'b0;
  bit swap_watch = 1'b0;
  int unserved_left = 0;
  longint beats_since_lock = 0;
  int predicted_starts = 0;

  // latency and answer history
  bit hist_req[HISTORY];
  bit hist_lenient[HISTORY];
  bit hist_ignored[HISTORY];
  beat_info_t hist_info[HISTORY];
  int latency = -1;
  int probe_cycle = -1;

  // line reset windows in clk_line cycles
  bit line_in_reset = 1'b1;
  int line_assert_cycle = 0;
  int line_release_cycle = -1000;
  int startup_cycle = -1000;
  bit power_up = 1'b1;

  // throughput window
  int window_start = -1;
  int window_end = -1;

  longint answered_beats = 0;

  // test-mode probe of the clock roots
  bit roots_on_scan = 1'b0;
  bit scan_probe_req = 1'b0;
  int scan_probe_answers = 0;

  initial begin
    foreach (hist_req[i]) begin
      hist_req[i] = 1'b0;
      hist_lenient[i] = 1'b1;
      hist_ignored[i] = 1'b0;
      hist_info[i] = '{default: 0};
    end
  end

  // apply armed changes at a predicted frame start
  function automatic void frame_start(bit synced);
    predicted_starts++;
    if (swap_watch) swap_watch = 1'b0;
    if (pending_swap) begin
      model_active_bank = pending_swap_bank;
      pending_swap = 1'b0;
      swaps_taken++;
      swap_watch = 1'b1;
      if (!synced) expect_contradicted = 1'b1;
    end
    if (pending_enable) begin
      model_enabled = 1'b1;
      pending_enable = 1'b0;
      enables_taken++;
    end
  endfunction

  // one requested beat through the frame sync model
  function automatic beat_info_t model_beat_step(bit sync);
    beat_info_t info = '{default: 0};
    bit realigned = 1'b0;
    model_beat++;
    if (sync) begin
      case (model_state)
        SYNC_LOCK: begin
          if (model_beat == model_spacing) begin
            model_beat = 0;
            frame_start(1'b1);
          end else begin
            expected_align_errors++;
            if (swap_watch) expect_contradicted = 1'b1;
            swap_watch = 1'b0;
            model_state = SYNC_VERIFY1;
            model_beat = 0;
            realigned = 1'b1;
          end
        end
        SYNC_HUNT: begin
          model_state = SYNC_VERIFY1;
          model_beat = 0;
          realigned = 1'b1;
        end
        SYNC_VERIFY1: begin
          model_spacing = model_beat;
          model_state = SYNC_VERIFY2;
          model_beat = 0;
          realigned = 1'b1;
        end
        default: begin
          if (model_beat == model_spacing) model_state = SYNC_LOCK;
          else model_spacing = model_beat;
          model_beat = 0;
          realigned = 1'b1;
        end
      endcase
    end else if (model_state == SYNC_LOCK && model_beat == model_spacing) begin
      model_beat = 0;
      frame_start(1'b0);
    end
    if (model_state == SYNC_LOCK) beats_since_lock++;
    else beats_since_lock = 0;

    // allow unserved beats after a realignment
    if (realigned && model_enabled) begin
      info.realign = 1'b1;
      unserved_left = UNSERVED_LIMIT;
    end
    info.skip_ok = unserved_left > 0;
    if (unserved_left > 0) unserved_left--;

    info.enabled = model_enabled;
    info.cal_id = bank_cal[model_active_bank];
    info.word = model_beat % CAL_WORDS;
    info.in_window = window_start >= 0 && int'(line_cycle) >= window_start && int'(line_cycle) < window_end;
    if (model_enabled && info.cal_id < 0) fail("distributor enabled on a bank that holds no calendar");
    return info;
  endfunction

  // forget everything the line reset clears
  function automatic void model_line_reset();
    model_state = SYNC_HUNT;
    model_beat = 0;
    model_enabled = 1'b0;
    pending_enable = 1'b0;
    pending_swap = 1'b0;
    swap_watch = 1'b0;
    expect_contradicted = 1'b0;
    expected_align_errors = 0;
    unserved_left = 0;
    bank_cal[0] = -1;
    bank_cal[1] = -1;
    far_end.stop_all();
    far_end.configure_reset($realtime);
  endfunction

  always @(posedge clk_line) begin
    int slot;
    int answer;
    bit req_now;
    bit sync_now;
    bit valid_now;
    logic [63:0] data_now;
    bit next_req;
    bit next_sync;
    line_cycle++;
    if (roots_on_scan) begin
      // only the test-mode probe drives the mapper
      map_req <= scan_probe_req;
      map_frame_sync <= 1'b0;
      if (map_data_valid) scan_probe_answers++;
    end else begin
      slot = line_cycle % HISTORY;
      req_now = map_req;
      sync_now = map_frame_sync;
      valid_now = map_data_valid;
      data_now = map_data;

      // follow the line reset; it acts on the third edge that samples the pin
      if (!rst_line_n) begin
        if (!line_in_reset) begin
          line_in_reset = 1'b1;
          line_assert_cycle = line_cycle;
          for (int back = 1; back <= MAX_LATENCY + 1; back++) hist_lenient[(line_cycle - back) % HISTORY] = 1'b1;
          model_line_reset();
        end
      end else if (line_in_reset) begin
        line_in_reset = 1'b0;
        line_release_cycle = line_cycle;
        startup_cycle = line_cycle;
      end

      // record this cycle's request
      hist_req[slot] = req_now;
      hist_ignored[slot] = (line_in_reset && int'(line_cycle) >= line_assert_cycle + 2) ||
                           (!line_in_reset && int'(line_cycle) <= line_release_cycle + 1);
      hist_lenient[slot] = (line_in_reset && int'(line_cycle) < line_assert_cycle + 2) || power_up;
      if (req_now && !hist_lenient[slot] && !hist_ignored[slot]) hist_info[slot] = model_beat_step(sync_now);

      // check the answer to the request made latency cycles ago
      if (latency < 0) begin
        if (valid_now) begin
          if (probe_cycle > 0 && int'(line_cycle) > probe_cycle && int'(line_cycle) - probe_cycle <= MAX_LATENCY) begin
            latency = line_cycle - probe_cycle;
            power_up = 1'b0;
            $display("[%0.3f ns] map_data_valid follows map_req by %0d cycles", $realtime, latency);
            if (data_now != '0) fail("the first answered beat after reset is not fill");
          end else if (probe_cycle > 0) begin
            fail("map_data_valid without a request in reach");
          end
        end else if (probe_cycle > 0 && int'(line_cycle) == probe_cycle + MAX_LATENCY + 1) begin
          fail($sformatf("no map_data_valid within %0d cycles of the probe request", MAX_LATENCY));
        end
      end else begin
        answer = (line_cycle - latency) % HISTORY;
        if (valid_now && (!hist_req[answer] || hist_ignored[answer])) begin
          fail($sformatf("map_data_valid %0d cycles after a cycle without a request that the block takes", latency));
        end else if (!valid_now && hist_req[answer] && !hist_lenient[answer] && !hist_ignored[answer]) begin
          fail($sformatf("no map_data_valid %0d cycles after map_req", latency));
        end else if (valid_now) begin
          answered_beats++;
          if (!hist_lenient[answer]) far_end.beat($realtime, data_now, hist_info[answer]);
        end
      end
      if (line_in_reset && int'(line_cycle) >= line_assert_cycle + (power_up ? 10 : 4) && valid_now)
        fail("map_data_valid while rst_line_n is in effect");

      // drive the next request
      next_req = 1'b0;
      next_sync = 1'b0;
      if (mapper_started) begin
        if (int'(line_cycle) - startup_cycle < 20 && !line_in_reset) begin
          // edge 2 is ignored, edge 3 is answered with fill, edge 13 probes the latency
          next_req = int'(line_cycle) <= startup_cycle + 1 || int'(line_cycle) == startup_cycle + 11;
          if (int'(line_cycle) == startup_cycle + 11 && latency < 0) probe_cycle = line_cycle + 1;
        end else begin
          next_req = map_gaps ? !map_prng.chance(map_gap_percent) : 1'b1;
        end
        if (next_req) begin
          mapper_count++;
          if (mapper_count >= sync_spacing + late_sync_beats) begin
            next_sync = 1'b1;
            mapper_count = 0;
            late_sync_beats = 0;
          end
        end
      end
      map_req <= next_req;
      map_frame_sync <= next_sync;
    end
  end

  // packet buffer

  ClientFrame sendq[NUM_CLIENTS][$];
  int beat_pos[NUM_CLIENTS];
  int credit_words[NUM_CLIENTS];
  int credit_desc[NUM_CLIENTS];
  int owed_words[NUM_CLIENTS];
  int owed_desc[NUM_CLIENTS];
  bit generate_on[NUM_CLIENTS];
  int length_min[NUM_CLIENTS];
  int length_max[NUM_CLIENTS];
  int frames_made[NUM_CLIENTS];
  int special_percent = 0;
  int pb_stick_percent = 30;
  int pb_idle_percent = 0;
  int pb_greedy_percent = 50;

  // credit events wait this many clk_fab cycles before the packet buffer uses them
  typedef struct {
    int due;
    int client;
    int words;
    bit desc;
  } credit_event_t;
  credit_event_t credit_line[$];
  int pb_credit_delay = 0;

  // credits seen per client, and the clk_fab cycles of the last credit event and the last tlast taken
  int returned_words[NUM_CLIENTS];
  int returned_desc[NUM_CLIENTS];
  int credit_event_cycle = 0;
  int last_beat_cycle = 0;

  bit presented = 1'b0;
  int presented_client = 0;
  bit pb_in_reset = 1'b1;
  bit pb_saw_line_reset = 1'b0;
  int fab_assert_cycle = 0;
  int fab_line_assert_cycle = 0;
  longint credit_events = 0;
  longint beats_sent = 0;
  int null_beats_sent = 0;
  int holed_frames_sent = 0;
  int null_only_sent = 0;
  longint frames_sent = 0;
  event middle_beat_taken;

  initial begin
    foreach (beat_pos[c]) begin
      beat_pos[c] = 0;
      credit_words[c] = 0;
      credit_desc[c] = 0;
      owed_words[c] = 0;
      owed_desc[c] = 0;
      returned_words[c] = 0;
      returned_desc[c] = 0;
      generate_on[c] = 1'b0;
      length_min[c] = 64;
      length_max[c] = 256;
      frames_made[c] = 0;
    end
  end

  // make a frame for a client
  function automatic ClientFrame new_frame(int client, int length, frame_kind_t kind);
    ClientFrame frame = new(client, frames_made[client], length, kind, data_prng);
    frames_made[client]++;
    return frame;
  endfunction

  function automatic void queue_frame(int client, int length, frame_kind_t kind);
    sendq[client].push_back(new_frame(client, length, kind));
  endfunction

  // keep backlogged clients supplied
  function automatic void top_up_frames();
    frame_kind_t kind;
    int pick;
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      if (generate_on[c] && sendq[c].size() < 2) begin
        kind = KIND_NORMAL;
        if (special_percent > 0 && pb_prng.chance(special_percent)) begin
          pick = pb_prng.range(0, 4);
          kind = pick == 0 ? KIND_NULL_LAST : pick == 1 ? KIND_HOLE_MIDDLE : pick == 2 ? KIND_HOLE_LAST :
                 pick == 3 ? KIND_HOLE_NULL : KIND_NULL_ONLY;
        end
        queue_frame(c, pb_prng.range(length_min[c], length_max[c]), kind);
      end
    end
  endfunction

  // the packet buffer forgets its counters and partial frames
  function automatic void pb_reset();
    ClientFrame frame;
    int lost_words;
    int maybe_frames;
    presented = 1'b0;
    take_due_credits(1'b1);
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      lost_words = 0;
      maybe_frames = 0;
      if (sendq[c].size() > 0 && beat_pos[c] > 0) begin
        frame = sendq[c].pop_front();
        frame.fate = FATE_LOST;
        lost_words = beat_pos[c];
        beat_pos[c] = 0;
      end
      foreach (far_end.owed[c][i]) begin
        frame = far_end.owed[c][i];
        if (frame.done && frame.fate == FATE_DELIVER && $realtime - frame.done_time < MAYBE_WINDOW) begin
          frame.fate = FATE_MAYBE;
          lost_words += frame.words;
          maybe_frames++;
        end
      end
      owed_words[c] = owed_words[c] - lost_words < 0 ? 0 : owed_words[c] - lost_words;
      owed_desc[c] = owed_desc[c] - maybe_frames < 0 ? 0 : owed_desc[c] - maybe_frames;
      credit_words[c] = 0;
      credit_desc[c] = 0;
    end
  endfunction

  // A line reset loses every queued frame and tops the client up again, so only the
  // beats of the frame that the packet buffer has open stay owed.
  function automatic void line_reset_owed();
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      if (owed_words[c] > beat_pos[c]) owed_words[c] = beat_pos[c];
      owed_desc[c] = 0;
    end
  endfunction

  function automatic void take_credit(int client, int words, bit desc);
    credit_events++;
    returned_words[client] += words;
    returned_desc[client] += desc;
    credit_event_cycle = fab_cycle;
    if (words > RING_WORDS) fail($sformatf("credit of %0d words for client %0d", words, client));
    if (words == 0 && !desc) fail($sformatf("credit event for client %0d returns nothing", client));
    credit_words[client] += words;
    credit_desc[client] += desc;
    owed_words[client] -= words;
    owed_desc[client] -= desc;
    if (owed_words[client] < 0) owed_words[client] = 0;
    if (owed_desc[client] < 0) owed_desc[client] = 0;
    if (credit_words[client] + owed_words[client] > RING_WORDS)
      fail($sformatf("client %0d holds %0d word credits with %0d words still in the block: more than its ring",
                     client, credit_words[client], owed_words[client]));
    if (credit_desc[client] + owed_desc[client] > DESCRIPTORS)
      fail($sformatf("client %0d holds %0d descriptor credits with %0d frames still queued: more than 8",
                     client, credit_desc[client], owed_desc[client]));
  endfunction

  // use the credit events whose delay is over
  function automatic void take_due_credits(bit all);
    while (credit_line.size() > 0 && (all || credit_line[0].due <= int'(fab_cycle))) begin
      take_credit(credit_line[0].client, credit_line[0].words, credit_line[0].desc);
      void'(credit_line.pop_front());
    end
  endfunction

  function automatic void accept_beat();
    int c = presented_client;
    ClientFrame frame = sendq[c][0];
    bit last = beat_pos[c] == frame.words - 1;
    if (beat_pos[c] == 0) begin
      frame.started = 1'b1;
      frame.first_time = $realtime;
      far_end.expect_frame(frame);
    end
    credit_words[c]--;
    owed_words[c]++;
    beats_sent++;
    if (!last) -> middle_beat_taken;
    beat_pos[c]++;
    if (last) begin
      credit_desc[c]--;
      owed_desc[c]++;
      frame.done = 1'b1;
      frame.done_time = $realtime;
      last_beat_cycle = fab_cycle;
      far_end.done_times[c].push_back($realtime);
      frames_sent++;
      if (frame.kind == KIND_NULL_LAST || frame.kind == KIND_NULL_ONLY || frame.kind == KIND_HOLE_NULL) null_beats_sent++;
      if (frame.kind == KIND_HOLE_MIDDLE || frame.kind == KIND_HOLE_LAST || frame.kind == KIND_HOLE_NULL) holed_frames_sent++;
      if (frame.kind == KIND_NULL_ONLY) null_only_sent++;
      void'(sendq[c].pop_front());
      beat_pos[c] = 0;
    end
    presented = 1'b0;
  endfunction

  // choose the next beat among clients with credit
  function automatic void choose_beat();
    int ready[$];
    int best;
    int c;
    ClientFrame frame;
    bit last;
    for (int i = 0; i < NUM_CLIENTS; i++) begin
      if (sendq[i].size() == 0) continue;
      frame = sendq[i][0];
      last = beat_pos[i] == frame.words - 1;
      if (credit_words[i] >= 1 && (!last || credit_desc[i] >= 1)) ready.push_back(i);
    end
    if (ready.size() == 0) return;
    if (pb_idle_percent > 0 && pb_prng.chance(pb_idle_percent)) return;
    c = ready[pb_prng.range(0, ready.size() - 1)];
    if (pb_prng.chance(pb_greedy_percent)) begin
      best = c;
      foreach (ready[i]) if (credit_words[ready[i]] > credit_words[best]) best = ready[i];
      c = best;
    end
    foreach (ready[i]) if (ready[i] == presented_client && pb_prng.chance(pb_stick_percent)) c = presented_client;
    frame = sendq[c][0];
    presented = 1'b1;
    presented_client = c;
    s_axis_tvalid <= 1'b1;
    s_axis_tdata <= frame.beat_data[beat_pos[c]];
    s_axis_tkeep <= frame.beat_keep[beat_pos[c]];
    s_axis_tlast <= beat_pos[c] == frame.words - 1;
    s_axis_tuser <= 5'(c);
  endfunction

  always @(posedge clk_fab) begin
    fab_cycle++;
    if (roots_on_scan) begin
      s_axis_tvalid <= 1'b0;
    end else if (!rst_fab_n) begin
      if (!pb_in_reset) begin
        pb_in_reset = 1'b1;
        fab_assert_cycle = fab_cycle;
        pb_reset();
      end
      if (int'(fab_cycle) >= fab_assert_cycle + (fab_assert_cycle == 0 ? 8 : 6) && (s_axis_tready || fab_credit_valid))
        fail("s_axis_tready or fab_credit_valid high while rst_fab_n is asserted");
      presented = 1'b0;
      s_axis_tvalid <= 1'b0;
    end else begin
      pb_in_reset = 1'b0;

      // the fab side stays quiet while the line side is in reset
      if (!rst_line_n) begin
        if (!pb_saw_line_reset) begin
          fab_line_assert_cycle = fab_cycle;
          line_reset_owed();
        end
        pb_saw_line_reset = 1'b1;
        if (int'(fab_cycle) >= fab_line_assert_cycle + 6 && (s_axis_tready || fab_credit_valid))
          fail("s_axis_tready or fab_credit_valid high while rst_line_n is asserted");
      end else begin
        pb_saw_line_reset = 1'b0;
      end

      if (presented && s_axis_tvalid && s_axis_tready) accept_beat();
      if (fab_credit_valid)
        credit_line.push_back('{int'(fab_cycle) + pb_credit_delay, fab_credit_client, fab_credit_words, fab_credit_desc});
      take_due_credits(1'b0);
      top_up_frames();
      if (!presented) begin
        s_axis_tvalid <= 1'b0;
        choose_beat();
      end
    end
  end

  // register port master

  bit cfg_in_reset = 1'b1;
  realtime cfg_ack_rise = 0;
  bit cfg_ack_seen = 1'b0;
  bit cfg_req_seen = 1'b0;
  int cfg_assert_cycle = 0;
  int cfg_edge_count = 0;
  bit cfg_disturbed = 1'b0;
  int cfg_timeout_cycles = 2000;

  always @(posedge cfg_ack) cfg_ack_rise = $realtime;

  // watch the handshake and the port in reset
  always @(posedge clk_cfg) begin
    cfg_cycle++;
    if (!rst_cfg_n) begin
      if (!cfg_in_reset) cfg_assert_cycle = cfg_cycle;
      cfg_in_reset = 1'b1;
      if (int'(cfg_cycle) >= cfg_assert_cycle + 5 && cfg_ack) fail("cfg_ack high while rst_cfg_n is asserted");
    end else begin
      cfg_in_reset = 1'b0;
      if (cfg_ack && !cfg_ack_seen && !cfg_req_seen) fail("cfg_ack rose without cfg_req");
    end
    // the acknowledge follows within 8 edges unless a reset intervenes
    if (cfg_req != cfg_req_seen) begin
      cfg_edge_count = 0;
      cfg_disturbed = 1'b0;
    end
    cfg_edge_count++;
    if (!rst_cfg_n || !rst_line_n) cfg_disturbed = 1'b1;
    if (cfg_edge_count == 10 && !cfg_disturbed && cfg_ack != cfg_req)
      fail($sformatf("cfg_ack did not follow cfg_req %s within 8 clk_cfg edges", cfg_req ? "high" : "low"));
    cfg_ack_seen = cfg_ack;
    cfg_req_seen = cfg_req;
  end

  // one four-phase access, driven and sampled on the falling edge; gives up if rst_cfg_n cuts it
  task automatic cfg_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit done, output realtime start_time);
    int waited = 0;
    done = 1'b0;
    rdata = '0;
    @(negedge clk_cfg);
    start_time = $realtime;
    if (!rst_cfg_n) return;

    // wait for the previous handshake to close
    while (cfg_ack) begin
      @(negedge clk_cfg);
      if (!rst_cfg_n) return;
      if (++waited > cfg_timeout_cycles) begin
        fail("cfg_ack never fell before an access");
        return;
      end
    end

    // raise the request and wait for the acknowledge
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = wdata;
    start_time = $realtime;
    do begin
      @(negedge clk_cfg);
      if (!rst_cfg_n) begin
        cfg_req = 1'b0;
        return;
      end
      if (++waited > cfg_timeout_cycles) begin
        fail($sformatf("no cfg_ack for the access to %04x", address));
        cfg_req = 1'b0;
        return;
      end
    end while (!cfg_ack);
    rdata = cfg_rdata;
    done = 1'b1;
    cfg_req = 1'b0;

    // close the handshake
    do begin
      @(negedge clk_cfg);
      if (!rst_cfg_n) return;
      if (++waited > cfg_timeout_cycles) begin
        fail("cfg_ack stayed high after cfg_req fell");
        return;
      end
    end while (cfg_ack);
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    bit done;
    realtime start_time;
    cfg_access(1'b1, address, value, ignored, done, start_time);
    if (!done) fail($sformatf("write to %04x did not complete", address));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    bit done;
    realtime start_time;
    cfg_access(1'b0, address, '0, value, done, start_time);
    if (!done) fail($sformatf("read of %04x did not complete", address));
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s: register %04x reads %08x, expected %08x under mask %08x", what, address, data, value, mask));
  endtask

  // configuration helpers

  int client_vcg[NUM_CLIENTS];
  bit client_enable[NUM_CLIENTS];
  int client_weight[NUM_CLIENTS];

  initial begin
    foreach (client_vcg[c]) begin
      client_vcg[c] = 0;
      client_enable[c] = 1'b0;
      client_weight[c] = 1;
    end
  end

  task automatic wait_line(int cycles);
    repeat (cycles) @(posedge clk_line);
  endtask

  task automatic wait_fab(int cycles);
    repeat (cycles) @(posedge clk_fab);
  endtask

  task automatic wait_cfg(int cycles);
    repeat (cycles) @(posedge clk_cfg);
  endtask

  task automatic wait_ns(real time_ns);
    #(time_ns);
  endtask

  task automatic set_client(int client, int vcg, bit enable, int weight);
    logic [31:0] value = '0;
    logic [31:0] ignored;
    bit done;
    realtime start_time;
    value[4:0] = 5'(vcg);
    value[8] = enable;
    value[15:12] = 4'(weight);
    cfg_access(1'b1, REG_CLIENT + 16'(4 * client), value, ignored, done, start_time);
    if (!done) fail($sformatf("write of CLIENT[%0d] did not complete", client));
    far_end.configure(client, vcg, enable, start_time, cfg_ack_rise);
    client_vcg[client] = vcg;
    client_enable[client] = enable;
    client_weight[client] = weight;
  endtask

  task automatic load_clients();
    for (int c = 0; c < NUM_CLIENTS; c++) set_client(c, client_vcg[c], client_enable[c], client_weight[c]);
  endtask

  function automatic int new_calendar(string label, int sizes[$], bit shuffle);
    Calendar calendar = new(label);
    calendar.fill_runs(sizes, test_prng, shuffle);
    return far_end.add_calendar(calendar);
  endfunction

  task automatic write_calendar(int bank, int cal_id);
    Calendar calendar = far_end.calendars[cal_id];
    logic [15:0] base = bank == 0 ? REG_CAL0 : REG_CAL1;
    $display("[%0.3f ns] writing calendar %s into bank %0d", $realtime, calendar.label, bank);
    for (int w = 0; w < CAL_WORDS; w++) begin
      reg_write(base + 16'(8 * w), calendar.words[w][31:0]);
      reg_write(base + 16'(8 * w + 4), calendar.words[w][63:32]);
    end
    bank_cal[bank] = cal_id;
  endtask

  // compare a few calendar words of the standby bank
  task automatic check_calendar_words(int bank, int cal_id, int count);
    Calendar calendar = far_end.calendars[cal_id];
    logic [15:0] base = bank == 0 ? REG_CAL0 : REG_CAL1;
    int w;
    for (int i = 0; i < count; i++) begin
      w = test_prng.range(0, CAL_WORDS - 1);
      reg_expect(base + 16'(8 * w), 32'hFFFF_FFFF, calendar.words[w][31:0], "calendar read-back");
      reg_expect(base + 16'(8 * w + 4), 32'hFFFF_FFFF, calendar.words[w][63:32], "calendar read-back");
    end
  endtask

  task automatic wait_lock();
    int waited = 0;
    logic [31:0] status;
    while (model_state != SYNC_LOCK || beats_since_lock < 4) begin
      wait_line(16);
      waited += 16;
      if (waited > 20 * FRAME_BEATS * 2) begin
        fail("the frame sync model never reached lock");
        return;
      end
    end
    reg_read(REG_STATUS, status);
    waited = 0;
    while (!status[2]) begin
      if (++waited > 200) begin
        fail("STATUS never showed lock with regular frame syncs");
        return;
      end
      wait_line(64);
      reg_read(REG_STATUS, status);
    end
  endtask

  // wait until the next write lands well inside a frame
  task automatic wait_frame_window();
    int waited = 0;
    while (!(model_state == SYNC_LOCK && model_beat >= 40 && model_beat < 200)) begin
      @(posedge clk_line);
      if (++waited > 40 * FRAME_BEATS) begin
        fail("no frame window to write in");
        return;
      end
    end
  endtask

  function automatic void check_window(string what);
    if (model_state != SYNC_LOCK || model_beat < 20 || model_beat > FRAME_BEATS - 100)
      fail($sformatf("%s landed at beat %0d, too close to a frame start for the test to predict it", what, model_beat));
  endfunction

  task automatic wait_applied(ref int counter, input int target, input string what);
    int waited = 0;
    while (counter < target) begin
      wait_line(8);
      waited += 8;
      if (waited > 8 * FRAME_BEATS) begin
        fail($sformatf("%s never came to a frame start", what));
        return;
      end
    end
  endtask

  // STATUS[1] clears once the old bank is no longer read
  task automatic wait_disarmed(int bank);
    logic [31:0] status;
    int polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      if (++polls > 50) begin
        fail("STATUS[1] stays set after the swap was taken");
        return;
      end
    end while (status[1]);
    if (status[0] != 1'(bank)) fail($sformatf("STATUS shows bank %0d active after the swap to bank %0d", status[0], bank));
  endtask

  // arm a swap and wait for it to take effect
  task automatic swap_to(int bank);
    int target = swaps_taken + 1;
    wait_frame_window();
    reg_write(REG_CAL_SWAP, 32'(bank));
    check_window("the swap write");
    pending_swap = 1'b1;
    pending_swap_bank = bank;
    reg_expect(REG_STATUS, 32'h3, {30'b0, 1'b1, 1'(1 - bank)}, "STATUS before the swap");
    wait_applied(swaps_taken, target, "the calendar swap");
    wait_disarmed(bank);
  endtask

  task automatic enable_distributor();
    int target = enables_taken + 1;
    wait_frame_window();
    reg_write(REG_CONTROL, 32'h1);
    check_window("the enable write");
    pending_enable = 1'b1;
    wait_applied(enables_taken, target, "the distributor enable");
    wait_line(8);
    reg_expect(REG_STATUS, 32'h8, 32'h8, "STATUS after enable");
  endtask

  // program everything a line reset clears and start the distributor
  task automatic bring_up(int cal_id, bit flip_enable = 1'b0);
    logic [31:0] value;
    int standby;
    reg_expect(REG_ID, 32'hFFFF_FFFF, 32'h4746_0001, "ID");
    reg_read(REG_STATUS, value);
    model_active_bank = value[0];
    if (value[0]) fail("bank 1 active after rst_line_n");
    if (value[3]) fail("distributor enabled after reset");
    if (value[1]) fail("swap armed after reset");
    reg_expect(REG_CONTROL, 32'h1, 32'h0, "CONTROL after reset");
    load_clients();
    standby = 1 - model_active_bank;
    write_calendar(standby, cal_id);
    wait_lock();
    reg_expect(REG_ALIGN_ERRORS, 32'hFFFF, 32'h0, "ALIGN_ERRORS with regular syncs after reset");
    swap_to(standby);
    if (flip_enable) begin
      // an enable written and cleared between two starts has no effect
      int starts = predicted_starts;
      wait_frame_window();
      reg_write(REG_CONTROL, 32'h1);
      reg_write(REG_CONTROL, 32'h0);
      check_window("the enable written and cleared");
      while (predicted_starts < starts + 2) wait_line(16);
      reg_expect(REG_STATUS, 32'h8, 32'h0, "STATUS after an enable written and cleared within a frame");
    end
    enable_distributor();
    $display("[%0.3f ns] distributor enabled on calendar %s", $realtime, far_end.calendars[cal_id].label);
  endtask

  // resets

  int line_resets = 0;

  // all frames that started before a line reset ended are gone
  function automatic void lose_started_frames(realtime cutoff);
    foreach (far_end.owed[c]) begin
      foreach (far_end.owed[c][i]) begin
        if (far_end.owed[c][i].started && far_end.owed[c][i].first_time < cutoff) far_end.owed[c][i].fate = FATE_LOST;
      end
    end
  endfunction

  task automatic pulse_line_reset(int cycles);
    @(negedge clk_line);
    rst_line_n = 1'b0;
    line_resets++;
    wait_line(cycles);
    @(negedge clk_line);
    rst_line_n = 1'b1;
    lose_started_frames($realtime);
  endtask

  task automatic pulse_fab_reset(int cycles);
    @(negedge clk_fab);
    rst_fab_n = 1'b0;
    wait_fab(cycles);
    @(negedge clk_fab);
    rst_fab_n = 1'b1;
  endtask

  task automatic pulse_cfg_reset(int cycles);
    @(negedge clk_cfg);
    rst_cfg_n = 1'b0;
    cfg_req = 1'b0;
    wait_cfg(cycles);
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
  endtask

  // all three together, each at its minimum length
  realtime line_release = 0;

  task automatic pulse_all_resets();
    @(negedge clk_line);
    rst_line_n = 1'b0;
    rst_fab_n = 1'b0;
    rst_cfg_n = 1'b0;
    cfg_req = 1'b0;
    line_resets++;
    fork
      begin
        wait_line(LINE_RESET_CYCLES);
        @(negedge clk_line);
        rst_line_n = 1'b1;
        line_release = $realtime;
      end
      begin
        wait_fab(FAB_RESET_CYCLES);
        @(negedge clk_fab);
        rst_fab_n = 1'b1;
      end
      begin
        wait_cfg(CFG_RESET_CYCLES);
        @(negedge clk_cfg);
        rst_cfg_n = 1'b1;
      end
    join
    lose_started_frames(line_release);
  endtask

  // wait for a beat in the middle of a frame to be taken
  task automatic wait_middle_beat();
    fork : wait_beat
      @(middle_beat_taken);
      begin
        wait_ns(50000.0);
        fail("no traffic to reset into");
      end
    join_any
    disable wait_beat;
    @(negedge clk_fab);
  endtask

  // wait for the next credit event
  task automatic wait_credit_event(int limit);
    int waited = 0;
    do begin
      @(posedge clk_fab);
      if (++waited > limit) begin
        fail("no credit event to reset into");
        return;
      end
    end while (!fab_credit_valid);
    @(negedge clk_fab);
  endtask

  // traffic and end of run

  task automatic traffic(int client, bit on, int low, int high);
    generate_on[client] = on;
    length_min[client] = low;
    length_max[client] = high;
  endtask

  task automatic stop_traffic();
    foreach (generate_on[c]) generate_on[c] = 1'b0;
  endtask

  // let everything sent come out and every credit come back
  task automatic drain(real limit_ns);
    realtime start = $realtime;
    int owed;
    bit full;
    stop_traffic();
    while (1) begin
      bit empty = 1'b1;
      foreach (sendq[c]) if (sendq[c].size() > 0) empty = 1'b0;
      if (empty) break;
      wait_ns(100.0);
      if ($realtime - start > limit_ns) begin
        fail("the packet buffer could not send its frames (credits missing)");
        break;
      end
    end
    while (far_end.outstanding(0) > 0 && $realtime - start < limit_ns) wait_ns(200.0);
    owed = far_end.outstanding(1);
    if (owed > 0) fail($sformatf("%0d frames never came out", owed));
    while ($realtime - start < limit_ns) begin
      full = 1'b1;
      foreach (credit_words[c]) if (credit_words[c] != RING_WORDS || credit_desc[c] != DESCRIPTORS) full = 1'b0;
      if (full) break;
      wait_ns(100.0);
    end
    foreach (credit_words[c]) begin
      if (credit_words[c] != RING_WORDS || credit_desc[c] != DESCRIPTORS)
        fail($sformatf("client %0d ends with %0d word and %0d descriptor credits, not 128 and 8", c,
                       credit_words[c], credit_desc[c]));
    end
    far_end.close_books();
  endtask

  // status counters against what was sent since the last line reset
  // read a register a few times; a settled value must read the same each time
  task automatic reg_read_steady(input logic [15:0] address, input int reads, output logic [31:0] value);
    logic [31:0] again;
    reg_read(address, value);
    for (int i = 1; i < reads; i++) begin
      wait_line(test_prng.range(0, 7));
      reg_read(address, again);
      if (again != value) fail($sformatf("register %04x reads %08x, then %08x, with nothing to change it", address,
                                         value, again));
    end
  endtask

  task automatic check_counters();
    int holes = holed_frames_sent;
    int nulls = null_beats_sent;
    logic [31:0] value;
    reg_expect(REG_ALIGN_ERRORS, 32'hFFFF, 32'(expected_align_errors), "ALIGN_ERRORS");
    reg_expect(REG_NULL_BEATS, 32'hFFFF, 32'(nulls), "NULL_BEATS");
    reg_expect(REG_DISCARDED, 32'hFFFF, 32'(holes), "DISCARDED (holed frames; a null-only frame does not count)");
    foreach (COUNTERS[i]) reg_read_steady(COUNTERS[i], 4, value);
  endtask

  task automatic report_checker();
    $display("beats answered %0d, served %0d, unserved after realignment %0d", answered_beats,
             far_end.served_beats, far_end.skipped_beats);
    $display("frames sent %0d, delivered %0d, frames possibly lost at resets %0d, aborted %0d",
             frames_sent, far_end.delivered, far_end.missing_maybe, far_end.missing_abortable);
    for (int v = 0; v < NUM_VCG; v++) begin
      VcgReceiver rx = far_end.receiver[v];
      if (rx.stream_bytes > 0)
        $display("  VCG %2d: %0d bytes, %0d client frames, %0d idle frames, %0d cut", v, rx.stream_bytes,
                 rx.client_frames, rx.idle_frames, rx.truncated);
    end
    if (far_end.hunted_bytes() > 0) fail($sformatf("%0d bytes passed while hunting for a core header",
                                                   far_end.hunted_bytes()));
    foreach (far_end.messages[i]) $display("CHECKER %s", far_end.messages[i]);
    errors += far_end.errors;
  endtask

  task automatic finish_run();
    report_checker();
    finished = 1'b1;
    if (errors == 0) begin
      $display("%0d errors", errors);
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    real limit;
    limit = watchdog_ns;
    void'($value$plusargs("watchdog_ns=%f", limit));
    #(limit);
    if (!finished) begin
      fail("watchdog: the run did not finish");
      report_checker();
      $display("BENCH FAIL");
      $finish;
    end
  end

  // scenarios

  // every VCG (twelve) of unequal size, every timeslot assigned
  function automatic int unequal_calendar(string label, bit shuffle);
    int sizes[$] = '{296, 216, 184, 160, 136, 112, 96, 88, 72, 64, 60, 52};
    for (int i = sizes.size() - 1; i > 0; i--) begin
      int j = test_prng.range(0, i);
      int keep = sizes[i];
      sizes[i] = sizes[j];
      sizes[j] = keep;
    end
    return new_calendar(label, sizes, shuffle);
  endfunction

  // two clients a VCG, random weights
  task automatic spread_clients(int low, int high);
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      client_vcg[c] = c % NUM_VCG;
      client_enable[c] = 1'b1;
      client_weight[c] = test_prng.range(0, 15);
      traffic(c, 1'b1, low, high);
    end
  endtask

  task automatic power_on();
    rst_line_n = 1'b0;
    rst_fab_n = 1'b0;
    rst_cfg_n = 1'b0;
    wait_line(40);
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    @(negedge clk_fab);
    rst_fab_n = 1'b1;
    @(negedge clk_line);
    rst_line_n = 1'b1;
    mapper_started = 1'b1;
    wait_line(30);
  endtask

  task automatic measure(int settle, int cycles, string figure);
    real rate;
    longint base = far_end.gfp_window_bytes();
    longint idle_base = far_end.idle_window_frames();
    wait_line(settle);
    window_start = line_cycle + 2;
    window_end = window_start + cycles;
    wait_line(cycles + 2 * MAX_LATENCY + 8);
    rate = real'(far_end.gfp_window_bytes() - base) / real'(cycles);
    $display("GFP octets of client frames per clk_line cycle over %0d cycles: %0.4f, %0d idle frames", cycles, rate,
             far_end.idle_window_frames() - idle_base);
    if (figure != "") $display("FIGURE %s %0.2f", figure, rate);
    if (rate < 7.995) fail($sformatf("line rate not held: %0.4f bytes a cycle", rate));
    window_start = -1;
  endtask

  task automatic test_workload();
    int cal = unequal_calendar("unequal", 1'b1);
    pb_greedy_percent = 100;
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      int high = c % 4 == 0 ? 1536 : c % 4 == 1 ? 512 : c % 4 == 2 ? 256 : 1024;
      client_vcg[c] = c % NUM_VCG;
      client_enable[c] = 1'b1;
      client_weight[c] = test_prng.range(0, 15);
      traffic(c, 1'b1, 64, high);
      far_end.wrr_vcg[c] = client_vcg[c];
      far_end.wrr_weight[c] = client_weight[c];
    end
    far_end.wrr_on = 1'b1;
    bring_up(cal);
    measure(3000, 12000, "gfp_bytes_per_cycle");
    $display("FIGURE map_latency_cycles %0d", latency);
    drain(60000.0);
    $display("%0d picks checked against weighted round robin", far_end.wrr_checks);
    if (far_end.wrr_checks < 100) fail("too few picks with every client backlogged to check the round robin");
    check_counters();
  endtask

  // Send single-beat frames one at a time into a quiet block and time the return of all their credits, from
  // the clk_fab edge that takes the beat to the edge that samples the event completing the return.
  task automatic check_credit_return(int client, int samples);
    int low = 1 << 30;
    int high = -1;
    int latency;
    int words;
    int descs;
    int waited;
    int limit_low = CREDIT_RETURN_MIN;
    int limit_high = CREDIT_RETURN_MAX;
    void'($value$plusargs("credit_samples=%d", samples));
    for (int i = 0; i < samples; i++) begin
      words = returned_words[client];
      descs = returned_desc[client];
      waited = 0;

      // vary the phase against clk_line and the SONET frame
      wait_fab(test_prng.range(4, 60));
      wait_line(test_prng.range(0, 3));
      queue_frame(client, test_prng.range(1, 16), KIND_NORMAL);
      while (returned_words[client] < words + 1 || returned_desc[client] < descs + 1) begin
        @(posedge clk_fab);
        if (++waited > 4000) begin
          fail($sformatf("credits of a single-beat frame of client %0d not back after 4000 clk_fab cycles", client));
          return;
        end
      end
      #0.1;
      latency = credit_event_cycle - last_beat_cycle;
      if (latency < low) low = latency;
      if (latency > high) high = latency;
      if (latency < limit_low || latency > limit_high)
        fail($sformatf("credits of a single-beat frame of client %0d back after %0d clk_fab cycles, not %0d to %0d",
                       client, latency, limit_low, limit_high));
      wait_fab(8);
      if (returned_words[client] != words + 1 || returned_desc[client] != descs + 1)
        fail($sformatf("a single-beat frame of client %0d returned %0d words and %0d descriptors", client,
                       returned_words[client] - words, returned_desc[client] - descs));
    end
    $display("[%0.3f ns] credit return of %0d single-beat frames: %0d to %0d clk_fab cycles", $realtime, samples,
             low, high);
  endtask

  task automatic test_one_vcg();
    int sizes[$];
    int cal;
    int pb_loop = PB_LOOP_LIMIT;
    for (int v = 0; v < NUM_VCG; v++) sizes.push_back(v == 7 ? TIMESLOTS : 0);
    cal = new_calendar("VCG 7 alone", sizes, 1'b0);
    pb_greedy_percent = 100;
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      client_vcg[c] = c < 4 ? 7 : c % NUM_VCG;
      client_enable[c] = c < 4;
      client_weight[c] = 1;
    end
    client_weight[2] = 8;
    bring_up(cal);
    check_credit_return(0, 64);

    // 65-byte frames from two clients
    traffic(0, 1'b1, 65, 65);
    traffic(1, 1'b1, 65, 65);
    $display("[%0.3f ns] 65-byte frames on VCG 7", $realtime);
    measure(2000, 8000, "");

    // bursts of short frames between long frames
    $display("[%0.3f ns] bursts of 64-byte frames, then 1536-byte frames", $realtime);
    traffic(2, 1'b1, 64, 64);
    traffic(3, 1'b1, 1536, 1536);
    traffic(0, 1'b0, 65, 65);
    traffic(1, 1'b0, 65, 65);
    measure(4000, 8000, "");

    // one client alone on the whole line, the worst case of the credit loop
    // A credit is used d_pb - 2 edges after the one that samples it, so the beat that it
    // allows is taken d_pb clk_fab cycles after fab_credit_valid rises.
    void'($value$plusargs("d_pb=%d", pb_loop));
    $display("[%0.3f ns] 1536-byte frames of client 3 alone, d_pb %0d clk_fab cycles", $realtime, pb_loop);
    pb_credit_delay = pb_loop - 2;
    traffic(2, 1'b0, 64, 64);
    measure(3000, 8000, "");
    pb_credit_delay = 0;
    $display("[%0.3f ns] 64-byte frames of client 0 alone", $realtime);
    traffic(3, 1'b0, 1536, 1536);
    traffic(0, 1'b1, 64, 64);
    measure(3000, 8000, "");

    // 65-byte frames, the most reads a cycle, with the slowest packet buffer
    $display("[%0.3f ns] 65-byte frames of client 1 alone, credits used after 18 clk_fab cycles", $realtime);
    pb_credit_delay = 16;
    traffic(0, 1'b0, 64, 64);
    traffic(1, 1'b1, 65, 65);
    measure(3000, 8000, "");
    pb_credit_delay = 0;
    drain(40000.0);
    check_counters();
  endtask

  task automatic test_reconfigure();
    int cal = unequal_calendar("unequal", 1'b1);
    int disabled_client = -1;
    int parked_delivered;
    realtime disabled_at = 0;
    map_gaps = 1'b1;
    spread_clients(40, 700);
    far_end.disabled_limit = 8000.0;
    bring_up(cal);
    special_percent = 0;

    // odd frames from a few clients
    for (int i = 0; i < 6; i++) begin
      queue_frame(20, 48, KIND_NULL_LAST);
      queue_frame(21, 100, KIND_HOLE_MIDDLE);
      queue_frame(22, 90, KIND_HOLE_LAST);
      queue_frame(23, 0, KIND_NULL_ONLY);
      queue_frame(24, test_prng.range(1, 63), KIND_NORMAL);
    end
    queue_frame(27, 80, KIND_HOLE_NULL);
    queue_frame(25, 2048, KIND_NORMAL);
    queue_frame(26, 1, KIND_NORMAL);
    queue_frame(21, 17, KIND_HOLE_LAST);

    // a client on the first VCG number past the design's is never picked
    set_client(28, NUM_VCG, 1'b1, client_weight[28]);
    $display("[%0.3f ns] client 28 parked on VCG %0d", $realtime, NUM_VCG);

    // move, reweight and disable clients under traffic
    for (int step = 0; step < 14; step++) begin
      int client = test_prng.range(0, NUM_CLIENTS - 1);
      wait_ns(test_prng.range(400, 1500));
      if (client == 28) client = 29;
      if (step == 7) parked_delivered = far_end.delivered_of[28];
      case (step % 3)
        0: begin
          int vcg = test_prng.range(0, NUM_VCG - 1);
          $display("[%0.3f ns] client %0d moves from VCG %0d to %0d", $realtime, client, client_vcg[client], vcg);
          set_client(client, vcg, client_enable[client], client_weight[client]);
        end
        1: begin
          int weight = test_prng.range(0, 15);
          $display("[%0.3f ns] client %0d weight %0d", $realtime, client, weight);
          set_client(client, client_vcg[client], client_enable[client], weight);
        end
        default: begin
          if (disabled_client >= 0) begin
            $display("[%0.3f ns] client %0d enabled again", $realtime, disabled_client);
            set_client(disabled_client, client_vcg[disabled_client], 1'b1, client_weight[disabled_client]);
          end
          disabled_client = client;
          disabled_at = $realtime;
          $display("[%0.3f ns] client %0d disabled", $realtime, client);
          set_client(client, client_vcg[client], 1'b0, client_weight[client]);
        end
      endcase
      if (step == 6) special_percent = 10;
    end
    special_percent = 0;
    if (disabled_client >= 0) set_client(disabled_client, client_vcg[disabled_client], 1'b1, client_weight[disabled_client]);
    if (far_end.delivered_of[28] != parked_delivered) fail("client 28 was picked on a VCG past NUM_VCG");
    set_client(28, 28 % NUM_VCG, 1'b1, client_weight[28]);
    drain(80000.0);
    check_counters();
  endtask

  task automatic test_calendar();
    int cal_a = unequal_calendar("A", 1'b0);
    int cal_b;
    int cal_c;
    int cal_d;
    int cal_e;
    int moved[$];
    int sizes[$];
    int standby;
    logic [31:0] value;
    Calendar calendar;
    map_gaps = 1'b1;
    map_gap_percent = 10;
    spread_clients(64, 900);
    bring_up(cal_a, 1'b1);
    wait_ns(2000.0);
    reg_expect(REG_ALIGN_ERRORS, 32'hFFFF, 32'h0, "ALIGN_ERRORS with regular syncs");
    reg_expect(REG_STATUS, 32'h4, 32'h4, "STATUS in lock");

    // calendar access to the active bank is refused
    reg_write((model_active_bank == 0 ? REG_CAL0 : REG_CAL1) + 16'(8 * 7), 32'h8585_8585);
    reg_write((model_active_bank == 0 ? REG_CAL0 : REG_CAL1) + 16'(8 * 7 + 4), 32'h8585_8585);
    reg_expect(REG_STATUS, 32'h20, 32'h20, "STATUS after a write to the active bank");
    reg_expect((model_active_bank == 0 ? REG_CAL0 : REG_CAL1) + 16'(8 * 7), 32'hFFFF_FFFF, 32'h0,
               "read of the active bank");
    reg_write(REG_STATUS_CLEAR, 32'h1);
    reg_write(REG_STATUS_CLEAR, 32'h1);
    reg_expect(REG_STATUS, 32'h30, 32'h0, "STATUS after STATUS_CLEAR");

    // addresses outside the map read 0 and take no write
    reg_write(REG_CAL0 + 16'h0600, 32'h8181_8181);
    reg_write(REG_CAL1 + 16'h07FC, 32'h8181_8181);
    reg_expect(REG_CAL0 + 16'h0600, 32'hFFFF_FFFF, 32'h0, "calendar word 192");
    reg_expect(REG_CAL1 + 16'h07FC, 32'hFFFF_FFFF, 32'h0, "calendar word 255");
    reg_write(16'h0024, 32'hFFFF_FFFF);
    reg_expect(16'h0024, 32'hFFFF_FFFF, 32'h0, "unlisted address 0x0024");
    reg_expect(16'h0006, 32'hFFFF_FFFF, 32'h0, "address 0x0006, not a multiple of 4");
    reg_expect(16'h0FFC, 32'hFFFF_FFFF, 32'h0, "unlisted address 0x0FFC");
    reg_expect(REG_STATUS_CLEAR, 32'hFFFF_FFFF, 32'h0, "STATUS_CLEAR read");
    reg_expect(REG_STATUS, 32'h20, 32'h0, "STATUS after accesses outside the calendar");
    reg_expect(REG_CONTROL, 32'hFFFF_FFFF, 32'h1, "CONTROL");

    // calendar B with unassigned and out-of-range entries
    sizes = '{128, 152, 128, 128, 128, 128, 128, 128, 128, 128, 128, 80};
    cal_b = new_calendar("B", sizes, 1'b1);
    calendar = far_end.calendars[cal_b];
    for (int s = 0; s < TIMESLOTS; s += 97) calendar.assign_slot(s, NUM_VCG + s % (32 - NUM_VCG));
    for (int s = 5; s < TIMESLOTS; s += 131) calendar.clear_slot(s);
    for (int s = 3; s < TIMESLOTS; s += 7) calendar.words[s / LANES][8 * (s % LANES) + 5 +: 2] = 2'(s);
    standby = 1 - model_active_bank;
    write_calendar(standby, cal_b);
    check_calendar_words(standby, cal_b, 6);

    // the swap write is cut by rst_cfg_n and repeated
    begin
      int target = swaps_taken + 1;
      bit done;
      realtime start_time;
      wait_frame_window();
      fork
        cfg_access(1'b1, REG_CAL_SWAP, 32'(standby), value, done, start_time);
        begin
          wait_cfg(2);
          pulse_cfg_reset(CFG_RESET_CYCLES);
        end
      join
      reg_write(REG_CAL_SWAP, 32'(standby));
      check_window("the repeated swap write");
      pending_swap = 1'b1;
      pending_swap_bank = standby;
      wait_applied(swaps_taken, target, "the swap after rst_cfg_n");
      wait_disarmed(standby);
      reg_write(REG_CAL_SWAP, 32'(standby));
      wait_line(3 * FRAME_BEATS);
      reg_expect(REG_STATUS, 32'h3, {30'b0, 1'b0, 1'(standby)}, "STATUS after a repeated swap write");
      reg_expect(REG_CAL_SWAP, 32'h1, 32'(standby), "CAL_SWAP read-back");
    end

    // a late sync is counted and realigns
    $display("[%0.3f ns] late frame sync", $realtime);
    late_sync_beats = 5;
    wait_line(3 * FRAME_BEATS);
    reg_expect(REG_ALIGN_ERRORS, 32'hFFFF, 32'h1, "ALIGN_ERRORS after a late sync");
    wait_lock();
    reg_expect(REG_STATUS, 32'h10, 32'h0, "STATUS after a late sync without a swap");

    // a swap taken at a start that the late sync contradicts; VCG 3 is small in C
    sizes = '{296, 216, 184, 52, 136, 112, 96, 88, 72, 64, 60, 160};
    cal_c = new_calendar("C", sizes, 1'b1);
    traffic(3, 1'b1, 1400, 1500);
    traffic(3 + NUM_VCG, 1'b1, 1400, 1500);
    standby = 1 - model_active_bank;
    write_calendar(standby, cal_c);
    begin
      int target = swaps_taken + 1;
      wait_frame_window();
      reg_write(REG_CAL_SWAP, 32'(standby));
      check_window("the swap write");
      pending_swap = 1'b1;
      pending_swap_bank = standby;
      while (mapper_count < sync_spacing - 200) @(posedge clk_line);
      late_sync_beats = 7;
      wait_applied(swaps_taken, target, "the contradicted swap");
      wait_disarmed(standby);
    end
    wait_line(3 * FRAME_BEATS);
    if (!expect_contradicted) fail("the test did not contradict its swap");
    reg_expect(REG_STATUS, 32'h10, 32'h10, "STATUS after a contradicted swap");
    reg_expect(REG_ALIGN_ERRORS, 32'hFFFF, 32'h2, "ALIGN_ERRORS after the second late sync");
    reg_write(REG_STATUS_CLEAR, 32'h1);
    reg_expect(REG_STATUS, 32'h10, 32'h0, "STATUS after STATUS_CLEAR");
    expect_contradicted = 1'b0;
    wait_lock();

    // a swap takes every timeslot from VCG 3 while it holds a frame in progress and a picked one
    sizes = '{128, 152, 128, 0, 232, 128, 128, 128, 128, 128, 128, 128};
    cal_d = new_calendar("D", sizes, 1'b1);
    standby = 1 - model_active_bank;
    write_calendar(standby, cal_d);
    begin
      int target = swaps_taken + 1;
      wait_frame_window();
      // clients of VCG 3 move to VCGs 4 to 6; what they have queued there may be aborted
      for (int c = 0; c < NUM_CLIENTS; c++) begin
        if (client_vcg[c] != 3) continue;
        set_client(c, 4 + moved.size() % 3, 1'b1, client_weight[c]);
        moved.push_back(c);
      end
      reg_write(REG_CAL_SWAP, 32'(standby));
      check_window("the swap write");
      pending_swap = 1'b1;
      pending_swap_bank = standby;
      foreach (moved[i]) begin
        int c = moved[i];
        traffic(c, 1'b1, 64, 400);
        foreach (far_end.owed[c][i]) if (far_end.owed[c][i].done) far_end.owed[c][i].fate = FATE_ABORTABLE;
      end
      wait_applied(swaps_taken, target, "the swap that empties VCG 3");
      wait_disarmed(standby);
      $display("[%0.3f ns] VCG 3 lost its timeslots", $realtime);
    end
    wait_ns(4000.0);

    // VCG 3 gets timeslots again and restarts from fill and idle frames
    cal_e = unequal_calendar("E", 1'b1);
    standby = 1 - model_active_bank;
    write_calendar(standby, cal_e);
    swap_to(standby);
    $display("[%0.3f ns] VCG 3 has timeslots again", $realtime);
    set_client(3, 3, 1'b1, client_weight[3]);
    wait_ns(4000.0);
    drain(80000.0);
    if (far_end.receiver[3].idle_frames == 0) fail("VCG 3 sent no idle frame");
    reg_read_steady(REG_ABORTED, 6, value);
    $display("ABORTED reads %0d, %0d frames of VCG 3's clients missing", value[15:0], far_end.missing_abortable);
    if (value[15:0] < 1) fail("ABORTED did not count the frame cut by the swap");
    check_aborted(value[15:0]);
    check_counters();
  endtask

  task automatic test_resets_fab_cfg();
    int cal = unequal_calendar("unequal", 1'b1);
    logic [31:0] value;
    longint events;
    spread_clients(64, 600);
    bring_up(cal);
    wait_ns(3000.0);

    // rst_fab_n alone in each cycle of a transfer
    for (int offset = 0; offset < 8; offset++) begin
      wait_middle_beat();
      wait_fab(offset);
      $display("[%0.3f ns] rst_fab_n for %0d cycles, %0d cycles after a beat", $realtime, FAB_RESET_CYCLES, offset);
      pulse_fab_reset(FAB_RESET_CYCLES);
      reg_expect(REG_ID, 32'hFFFF_FFFF, 32'h4746_0001, "ID right after rst_fab_n");
      wait_ns(2500.0);
    end
    reg_expect(REG_ALIGN_ERRORS, 32'hFFFF, 32'h0, "ALIGN_ERRORS across rst_fab_n");
    reg_expect(REG_STATUS, 32'h4, 32'h4, "STATUS in lock across rst_fab_n");

    // rst_cfg_n alone in each cycle of an access, then the access again
    for (int offset = 0; offset < 10; offset++) begin
      bit done;
      realtime start_time;
      int client = offset + 3;
      logic [31:0] client_value = {16'h0, 4'(client_weight[client]), 3'b0, client_enable[client], 3'b0,
                                   5'(client_vcg[client])};
      logic [15:0] address;
      bit write = offset % 2 == 0;
      address = offset % 4 == 0 ? REG_STATUS_CLEAR : offset % 4 == 1 ? REG_ID :
                offset % 4 == 2 ? REG_CLIENT + 16'(4 * client) : REG_CLIENT + 16'(4 * client);
      $display("[%0.3f ns] rst_cfg_n %0d cycles into an access to %04x", $realtime, offset, address);
      fork
        cfg_access(write, address, address == REG_STATUS_CLEAR ? 32'h1 : client_value, value, done, start_time);
        begin
          wait_cfg(offset);
          pulse_cfg_reset(CFG_RESET_CYCLES);
        end
      join
      cfg_access(write, address, address == REG_STATUS_CLEAR ? 32'h1 : client_value, value, done, start_time);
      if (!done) fail("the access right after rst_cfg_n did not complete");
      if (!write && address == REG_ID && value != 32'h4746_0001) fail("ID read right after rst_cfg_n is wrong");
      if (!write && address != REG_ID && value != client_value) fail("CLIENT read right after rst_cfg_n is wrong");
      if (write && address != REG_STATUS_CLEAR)
        reg_expect(address, 32'hF11F, client_value, "CLIENT after a repeated write");
    end
    reg_expect(REG_CONTROL, 32'h1, 32'h1, "CONTROL across rst_cfg_n");

    // no credits move after rst_cfg_n alone
    stop_traffic();
    drain(40000.0);
    events = credit_events;
    pulse_cfg_reset(CFG_RESET_CYCLES);
    reg_expect(REG_ID, 32'hFFFF_FFFF, 32'h4746_0001, "ID after rst_cfg_n");
    wait_ns(1500.0);
    if (credit_events != events) fail("credits were sent after rst_cfg_n alone");

    // rst_fab_n with the queues idle, then traffic on every client
    pulse_fab_reset(FAB_RESET_CYCLES);
    for (int c = 0; c < NUM_CLIENTS; c++) traffic(c, 1'b1, 64, 300);
    wait_ns(4000.0);
    drain(60000.0);
    check_counters();
    check_scan_roots();
  endtask

  // test_mode hands every clock root to scan_clk
  task automatic check_scan_roots();
    // quiet the mapper and the packet buffer first
    mapper_started = 1'b0;
    stop_traffic();
    wait_line(2 * MAX_LATENCY + 4);
    if (!s_axis_tready) fail("s_axis_tready low before the test-mode check");
    roots_on_scan = 1'b1;
    @(negedge clk_fab);
    test_mode = 1'b1;
    wait_fab(4);

    // functional clocks run and scan_clk stands still
    $display("[%0.3f ns] test_mode high with scan_clk stopped", $realtime);
    rst_fab_n = 1'b0;
    scan_probe_req = 1'b1;
    wait_fab(FAB_RESET_CYCLES);
    if (!s_axis_tready) fail("rst_fab_n reached the fab side through clk_fab while test_mode is high");
    if (scan_probe_answers != 0) fail("map_req was answered through clk_line while test_mode is high");

    // scan_clk edges carry the reset and the requests
    $display("[%0.3f ns] scan_clk running", $realtime);
    repeat (12) begin
      #5.0 scan_clk = 1'b1;
      #5.0 scan_clk = 1'b0;
    end
    wait_line(2);
    if (s_axis_tready) fail("rst_fab_n did not reach the fab side through scan_clk");
    if (scan_probe_answers == 0) fail("map_req was not answered through scan_clk");
  endtask

  task automatic test_resets_line();
    int cal = unequal_calendar("unequal", 1'b1);
    int offsets = 6;
    int top_up_offsets = 6;
    void'($value$plusargs("offsets=%d", offsets));
    void'($value$plusargs("top_up_offsets=%d", top_up_offsets));
    spread_clients(64, 500);
    bring_up(cal);
    wait_ns(2000.0);

    // rst_line_n alone in each cycle of a transfer, frames interleaved
    for (int offset = 0; offset < offsets; offset++) begin
      wait_middle_beat();
      wait_line(offset);
      $display("[%0.3f ns] rst_line_n for %0d cycles, %0d cycles after a beat", $realtime, LINE_RESET_CYCLES, offset);
      fork
        pulse_line_reset(LINE_RESET_CYCLES);
        begin
          // a register access is waiting when the reset ends
          wait_cfg(1);
          reg_expect(REG_ID, 32'hFFFF_FFFF, 32'h4746_0001, "ID read across rst_line_n");
        end
      join
      reg_expect(REG_CONTROL, 32'h1, 32'h0, "CONTROL after rst_line_n");
      bring_up(cal);
      wait_ns(1500.0);
    end

    // rst_fab_n while the top-up after rst_line_n is being returned
    for (int offset = 0; offset < top_up_offsets; offset++) begin
      wait_ns(1500.0);
      $display("[%0.3f ns] rst_line_n, then rst_fab_n %0d clk_fab cycles into the top-up", $realtime, offset);
      pulse_line_reset(LINE_RESET_CYCLES);
      wait_credit_event(200);
      wait_fab(offset);
      pulse_fab_reset(FAB_RESET_CYCLES);
    end
    wait_ns(1500.0);

    // all resets together from a random point
    wait_ns(test_prng.range(10, 2000));
    $display("[%0.3f ns] all resets together at their minimum lengths", $realtime);
    pulse_all_resets();
    bring_up(cal);
    wait_ns(2000.0);

    // rst_fab_n then rst_line_n while a frame waits in the queue
    $display("[%0.3f ns] rst_fab_n then rst_line_n with a frame queued for client 9", $realtime);
    set_client(9, client_vcg[9], 1'b0, client_weight[9]);
    traffic(9, 1'b0, 64, 500);
    wait_ns(3000.0);
    queue_frame(9, 700, KIND_NORMAL);
    wait_ns(1500.0);
    pulse_fab_reset(FAB_RESET_CYCLES);
    wait_ns(800.0);
    pulse_line_reset(LINE_RESET_CYCLES);
    client_enable[9] = 1'b1;
    bring_up(cal);
    traffic(9, 1'b1, 64, 1200);
    wait_ns(5000.0);
    drain(60000.0);
    check_counters();

    // rst_line_n with the block idle and every regional gate closed
    idle_line_reset(cal);
  endtask

  // Stop the mapper too, because region 4 runs on map_req and region 3 while the
  // distributor takes words. Restart it in the cycle that releases the reset, so that
  // the start-up requests after the reset are made as usual. A queue gate left shut
  // through the reset keeps the scheduler's descriptor indexes, so the frames sent
  // afterwards come out wrong at the far end.
  task automatic idle_line_reset(int cal);
    mapper_started = 1'b0;
    wait_line(IDLE_CYCLES);
    $display("[%0.3f ns] rst_line_n for %0d cycles after %0d idle cycles", $realtime, LINE_RESET_CYCLES,
             IDLE_CYCLES);
    pulse_line_reset(LINE_RESET_CYCLES);
    mapper_started = 1'b1;

    // check that traffic flows again
    reg_expect(REG_CONTROL, 32'h1, 32'h0, "CONTROL after the idle rst_line_n");
    bring_up(cal);
    for (int c = 0; c < NUM_CLIENTS; c += 3) traffic(c, 1'b1, 64, 500);
    wait_ns(4000.0);
    drain(30000.0);
    check_counters();
  endtask

  // each VCG in one lane only, VCG v in lane (v + shift) mod 8; two VCGs on a lane take alternate words
  function automatic int lane_calendar(int shift);
    Calendar calendar = new($sformatf("one lane a VCG, shift %0d", shift));
    for (int w = 0; w < CAL_WORDS; w++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        int vcg = (lane - shift + LANES) % LANES;
        if (w % 2 == 1 && vcg + LANES < NUM_VCG) vcg += LANES;
        calendar.assign_slot(w * LANES + lane, vcg);
      end
    end
    return far_end.add_calendar(calendar);
  endfunction

  // move the clients of the VCGs that lose their timeslots, then swap
  task automatic swap_flushing(int cal_id, bit keep[NUM_VCG], ref int flushed[$]);
    int moved[$];
    int standby = 1 - model_active_bank;
    int target = swaps_taken + 1;
    int survivors[$];
    for (int v = 0; v < NUM_VCG; v++) if (keep[v]) survivors.push_back(v);
    write_calendar(standby, cal_id);
    wait_frame_window();
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      if (keep[client_vcg[c]]) continue;
      set_client(c, survivors[c % survivors.size()], 1'b1, client_weight[c]);
      moved.push_back(c);
    end
    reg_write(REG_CAL_SWAP, 32'(standby));
    check_window("the swap write");
    pending_swap = 1'b1;
    pending_swap_bank = standby;
    foreach (moved[i]) begin
      int c = moved[i];
      foreach (far_end.owed[c][j]) if (far_end.owed[c][j].done) far_end.owed[c][j].fate = FATE_ABORTABLE;
    end
    wait_applied(swaps_taken, target, "the flushing swap");
    wait_disarmed(standby);
    for (int v = 0; v < NUM_VCG; v++) if (!keep[v]) flushed.push_back(v);
  endtask

  // 64-byte frames from every client, one VCG holding most of the timeslots and the eleven others sharing the
  // rest, so that the small VCGs ask for their next frames together while the large one needs a frame every
  // 12 to 20 cycles
  task automatic test_short_frames();
    int sizes[$];
    int rest;
    int cal;
    int big = 700;
    void'($value$plusargs("big=%d", big));
    $display("[%0.3f ns] 64-byte frames, VCG 0 with %0d timeslots", $realtime, big);
    sizes.push_back(big);
    rest = (TIMESLOTS - big) / (NUM_VCG - 1);
    for (int v = 1; v < NUM_VCG; v++) sizes.push_back(rest);
    rest = TIMESLOTS;
    foreach (sizes[v]) rest -= sizes[v];
    sizes[0] += rest;
    pb_greedy_percent = 100;
    cal = new_calendar($sformatf("short %0d", big), sizes, 1'b1);
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      client_vcg[c] = c % NUM_VCG;
      client_enable[c] = 1'b1;
      client_weight[c] = 1;
      traffic(c, 1'b1, 64, 64);
    end
    bring_up(cal);
    measure(3000, 12000, "");
    drain(60000.0);
    check_counters();
  endtask

  // VCG 0 owns every timeslot and carries 64-byte frames from four clients while firmware keeps rewriting the
  // CLIENT registers of the disabled clients. Each write makes the eleven idle VCGs search again and find
  // nothing, and a 64-byte frame on the whole line leaves VCG 0 little slack for its next pick, so none of
  // those searches may go ahead of it.
  task automatic test_client_writes();
    int sizes[$];
    int cal;
    int writes = 0;
    bit window_over = 1'b0;
    for (int v = 0; v < NUM_VCG; v++) sizes.push_back(v == 0 ? TIMESLOTS : 0);
    cal = new_calendar("VCG 0 alone", sizes, 1'b0);
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      client_vcg[c] = c < 4 ? 0 : 1 + c % (NUM_VCG - 1);
      client_enable[c] = c < 4;
      client_weight[c] = 1;
      if (c < 4) traffic(c, 1'b1, 64, 64);
    end
    bring_up(cal);

    // move the disabled clients among the idle VCGs during the measurement
    $display("[%0.3f ns] CLIENT writes for the disabled clients under 64-byte frames on VCG 0", $realtime);
    fork
      begin
        measure(1000, 6000, "");
        window_over = 1'b1;
      end
      while (!window_over) begin
        int c = 4 + writes % (NUM_CLIENTS - 4);
        set_client(c, 1 + (client_vcg[c] + writes) % (NUM_VCG - 1), 1'b0, client_weight[c]);
        writes++;
      end
    join
    $display("[%0.3f ns] %0d CLIENT writes", $realtime, writes);
    drain(40000.0);
    check_counters();
  endtask

  task automatic test_flush();
    int cal = unequal_calendar("unequal", 1'b1);
    int flushed[$];
    bit keep[NUM_VCG];
    logic [31:0] value;
    spread_clients(64, 1000);
    bring_up(cal);
    wait_ns(2000.0);

    // every VCG keeps its timeslots in every lane, one lane at a time
    for (int shift = 0; shift < LANES; shift++) begin
      int standby = 1 - model_active_bank;
      write_calendar(standby, lane_calendar(shift));
      swap_to(standby);
      wait_ns(1000.0);
    end
    reg_expect(REG_ABORTED, 32'hFFFF, 32'h0, "ABORTED while every VCG keeps timeslots");

    // the low VCGs, then the high ones, lose every timeslot under traffic
    $display("[%0.3f ns] VCGs 0 to %0d lose their timeslots", $realtime, NUM_VCG / 2 - 1);
    for (int v = 0; v < NUM_VCG; v++) keep[v] = v >= NUM_VCG / 2;
    swap_flushing(new_calendar("high half", '{0, 0, 0, 0, 0, 0, 256, 256, 256, 256, 256, 256}, 1'b1), keep,
                  flushed);
    wait_ns(3000.0);
    $display("[%0.3f ns] VCGs %0d to %0d lose their timeslots", $realtime, NUM_VCG / 2, NUM_VCG - 1);
    for (int v = 0; v < NUM_VCG; v++) keep[v] = v < NUM_VCG / 2;
    swap_flushing(new_calendar("low half", '{256, 256, 256, 256, 256, 256, 0, 0, 0, 0, 0, 0}, 1'b1), keep,
                  flushed);
    wait_ns(3000.0);

    // every VCG back, clients home again
    $display("[%0.3f ns] every VCG has timeslots again", $realtime);
    write_calendar(1 - model_active_bank, cal);
    swap_to(1 - model_active_bank);
    for (int c = 0; c < NUM_CLIENTS; c++) set_client(c, c % NUM_VCG, 1'b1, client_weight[c]);
    wait_ns(4000.0);
    drain(80000.0);
    for (int v = 0; v < NUM_VCG; v++) if (far_end.receiver[v].idle_frames == 0) fail($sformatf("VCG %0d sent no idle frame", v));

    reg_read_steady(REG_ABORTED, 6, value);
    $display("ABORTED reads %0d after %0d flushes, %0d frames of the moved clients missing", value[15:0],
             flushed.size(), far_end.missing_abortable);
    if (value[15:0] < flushed.size() / 2) fail("ABORTED counts too few frames for the flushes under traffic");
    check_aborted(value[15:0]);
    check_counters();
  endtask

  // Every frame whose last beat was taken is sent whole, discarded, aborted or still queued. Once drained,
  // the frames missing from the far end are exactly those that ABORTED counts.
  function automatic void check_aborted(int aborted);
    if (aborted != far_end.missing_abortable)
      fail($sformatf("ABORTED reads %0d but %0d frames taken on s_axis were never sent whole", aborted,
                     far_end.missing_abortable));
  endfunction

  // VCG 0 has 16 timeslots and short frames, so its FIFO and window hold several whole frames when the
  // swap takes its timeslots. VCGs 4 to 11 have timeslots and no enabled client.
  task automatic test_abort_tail();
    int home = new_calendar("slow VCG 0", '{16, 400, 400, 400, 40, 40, 40, 40, 40, 40, 40, 40}, 1'b1);
    int flushed[$];
    bit keep[NUM_VCG];
    logic [31:0] value;
    bit idle;
    longint events;

    // the block stays idle and disabled after reset
    $display("[%0.3f ns] idle after reset, distributor disabled", $realtime);
    wait_line(400);
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      client_vcg[c] = c % NUM_VCG;
      client_enable[c] = c % NUM_VCG < 4;
      client_weight[c] = 2;
      if (c % NUM_VCG == 0) traffic(c, 1'b1, 1, 24);
      else if (c % NUM_VCG < 4) traffic(c, 1'b1, 64, 512);
    end
    bring_up(home);
    for (int v = 0; v < NUM_VCG; v++) keep[v] = v != 0;

    // flush VCG 0 twice with its FIFO full of short frames
    for (int round = 0; round < 2; round++) begin
      wait_ns(4000.0);
      $display("[%0.3f ns] VCG 0 loses its timeslots, %0d frames of its clients sent so far", $realtime,
               far_end.delivered_by_vcg[0]);
      swap_flushing(new_calendar("VCG 0 out", '{0, 416, 400, 400, 40, 40, 40, 40, 40, 40, 40, 40}, 1'b1), keep,
                    flushed);
      wait_ns(2000.0);
      write_calendar(1 - model_active_bank, home);
      swap_to(1 - model_active_bank);
      for (int c = 0; c < NUM_CLIENTS; c += NUM_VCG) set_client(c, 0, 1'b1, client_weight[c]);
    end
    wait_ns(3000.0);
    drain(80000.0);

    reg_read_steady(REG_ABORTED, 4, value);
    $display("ABORTED reads %0d after %0d flushes, %0d frames of VCG 0's clients missing", value[15:0],
             flushed.size(), far_end.missing_abortable);
    if (far_end.missing_abortable <= 2 * flushed.size())
      fail("the flushes found no whole frame in VCG 0's FIFO and window");
    check_aborted(value[15:0]);

    // the block stays idle once drained
    $display("[%0.3f ns] idle after the drain", $realtime);
    events = credit_events;
    wait_line(400);
    if (credit_events != events) fail("credit events while the block was idle");
    if (!s_axis_tready) fail("s_axis_tready low while the block was idle");
    check_counters();
  endtask

  // frames of a client taken on s_axis and not yet out
  function automatic int queued_frames(int client);
    int count = 0;
    foreach (far_end.owed[client][i]) if (far_end.owed[client][i].done) count++;
    return count;
  endfunction

  // wait for the next GFP frame to begin on a VCG at the far end
  task automatic wait_far_start(int vcg);
    realtime start = far_end.receiver[vcg].frame_time;
    int waited = 0;
    while (far_end.receiver[vcg].frame_time == start) begin
      @(posedge clk_line);
      if (++waited > 20000) begin
        fail($sformatf("no frame began on VCG %0d", vcg));
        return;
      end
    end
  endtask

  task automatic wait_queued(int client, int frames);
    int waited = 0;
    while (queued_frames(client) < frames) begin
      wait_fab(8);
      if (++waited > 5000) begin
        fail($sformatf("client %0d never had %0d frames queued", client, frames));
        return;
      end
    end
  endtask

  // wait for the far end to finish a frame of a client
  task automatic wait_client_frame(int client);
    int seen = far_end.delivered_of[client];
    int waited = 0;
    while (far_end.delivered_of[client] == seen) begin
      @(posedge clk_line);
      if (++waited > 20000) begin
        fail($sformatf("no frame of client %0d came out", client));
        return;
      end
    end
  endtask

  // Client 30 sends short frames at weight 3 on VCGs 4 and 5, which own half of the line and carry one other
  // client each. Its eight descriptors stay in use, and one of its frames is nearly always picked and waiting
  // in the encapsulator when a write lands. Each write follows the end of one of its frames at the far end by
  // an offset that walks over a frame time.
  task automatic test_client_moves();
    int sizes[$];
    int cal;
    int mover = 30;
    int writes = 0;
    int deep_writes = 0;
    int offset;
    int target;
    for (int v = 0; v < NUM_VCG; v++) sizes.push_back(v == 4 || v == 5 ? 384 : v == 0 ? 84 : 76);
    cal = new_calendar("half on VCGs 4 and 5", sizes, 1'b1);
    spread_clients(40, 300);
    for (int c = 16; c < NUM_CLIENTS; c++) if (client_vcg[c] == 4 || client_vcg[c] == 5) client_vcg[c] = c % 4;
    for (int c = 4; c <= 5; c++) begin
      client_weight[c] = 1;
      traffic(c, 1'b1, 40, 200);
    end
    client_vcg[mover] = 5;
    client_enable[mover] = 1'b0;
    client_weight[mover] = 3;
    traffic(mover, 1'b1, 40, 120);
    bring_up(cal);
    wait_ns(1000.0);

    // enable on a busy VCG with the queue full, then disable again
    for (int round = 0; round < 12; round++) begin
      target = round % 2 == 0 ? 4 : 5;
      wait_queued(mover, 8);
      wait_far_start(target);
      offset = (round * 11) % 48;
      wait_line(offset);
      $display("[%0.3f ns] client %0d enabled on VCG %0d, %0d frames queued, %0d clk_line cycles after a frame start",
               $realtime, mover, target, queued_frames(mover), offset);
      if (queued_frames(mover) >= 4) deep_writes++;
      set_client(mover, target, 1'b1, client_weight[mover]);
      writes++;
      wait_ns(test_prng.range(700, 1400));
      wait_client_frame(mover);
      wait_line((round * 17) % 64);
      if (queued_frames(mover) >= 4) deep_writes++;
      set_client(mover, 9 - target, 1'b0, client_weight[mover]);
      writes++;
    end

    // move between the two busy VCGs
    set_client(mover, 4, 1'b1, client_weight[mover]);
    for (int move = 0; move < 36; move++) begin
      target = 9 - client_vcg[mover];
      wait_ns(test_prng.range(600, 1500));
      wait_client_frame(mover);
      offset = (move * 13) % 64;
      wait_line(offset);
      if (queued_frames(mover) >= 4) deep_writes++;
      $display("[%0.3f ns] client %0d moves from VCG %0d to %0d, %0d frames queued, %0d clk_line cycles after one of its frames ended",
               $realtime, mover, client_vcg[mover], target, queued_frames(mover), offset);
      set_client(mover, target, 1'b1, client_weight[mover]);
      writes++;
    end
    wait_ns(2000.0);
    drain(60000.0);
    $display("client %0d: %0d frames delivered over %0d CLIENT writes, %0d of them with 4 or more frames queued",
             mover, far_end.delivered_of[mover], writes, deep_writes);
    $display("%0d frames held to a later setting by cfg_ack, %0d of them only by the pick floor", far_end.after_ack,
             far_end.floor_decided);
    $display("first frame on a new setting came out %0.1f ns after cfg_ack at the earliest", far_end.new_setting_lead);
    if (far_end.delivered_of[mover] < 12 * writes) fail($sformatf("client %0d sent too few frames to judge its writes", mover));
    if (deep_writes < writes * 3 / 4) fail("too few writes found frames of the client queued");
    check_counters();
  endtask

  task automatic test_mixed();
    int cal = unequal_calendar("clustered", 1'b0);
    map_gaps = 1'b1;
    map_gap_percent = 30;
    pb_idle_percent = 20;
    spread_clients(1, 2048);
    bring_up(cal);
    wait_ns(20000.0);
    drain(80000.0);
    check_counters();
  endtask

  // main

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    test_prng = new(64'(seed) * 4 + 1);
    pb_prng = new(64'(seed) * 4 + 2);
    map_prng = new(64'(seed) * 4 + 3);
    data_prng = new(64'(seed) * 4 + 4);
    far_end = new(NUM_VCG);
    $display("test %s, seed %0d, clk_line %0.4f ns", test_name, seed, line_period);
    power_on();
    case (test_name)
      "workload": test_workload();
      "one_vcg": test_one_vcg();
      "reconfigure": test_reconfigure();
      "calendar": test_calendar();
      "resets_fab_cfg": test_resets_fab_cfg();
      "resets_line": test_resets_line();
      "mixed": test_mixed();
      "flush": test_flush();
      "short_frames": test_short_frames();
      "client_writes": test_client_writes();
      "abort_tail": test_abort_tail();
      "client_moves": test_client_moves();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
