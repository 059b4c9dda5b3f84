// Flush with frame ends in the window
`timescale 1ns/1fs

module flush_window_tb;
  import gfp_ref_pkg::*;

  localparam int NUM_VCG = 16;
  localparam int MAP_LATENCY = 6;
  localparam int FRAME_BEATS = CAL_WORDS;
  localparam int MAX_PLI = 2048 + 8;
  localparam real LINE_PERIOD = 0.8037;
  localparam real FAB_PERIOD = 1.28;
  localparam real CFG_PERIOD = 4.0;
  localparam int RESET_CYCLES = 64;
  localparam int CFG_TIMEOUT = 64;
  localparam int PRINT_LIMIT = 20;

  // A stopped VCG's window keeps 17 to 24 unsent bytes (3 words, refilled at 8 free bytes). An end at most
  // 16 bytes past the cut is therefore surely in the window, and one more than 24 bytes past it in the FIFO.
  localparam int WINDOW_SURE = 16;
  localparam int WINDOW_BYTES = 24;

  // The read-ahead decides a swap up to 8 beats before a frame start. Swap and enable writes therefore start
  // after the frame start and must be acknowledged well before the next decision, which makes the frame of the
  // swap known to the lane decoder.
  localparam int WRITE_FIRST_BEAT = 4;
  localparam int WRITE_LAST_START = 110;
  localparam int WRITE_LAST_PAIR = 50;
  localparam int WRITE_DEADLINE = 175;
  localparam int TARGET_BEAT = 100;

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0004;
  localparam logic [15:0] REG_CAL_SWAP = 16'h0008;
  localparam logic [15:0] REG_STATUS = 16'h000C;
  localparam logic [15:0] REG_DISCARDED = 16'h0018;
  localparam logic [15:0] REG_ABORTED = 16'h001C;
  localparam logic [15:0] REG_NULL_BEATS = 16'h0020;
  localparam logic [15:0] REG_CLIENT = 16'h0100;
  localparam logic [15:0] REG_CAL0 = 16'h1000;
  localparam logic [15:0] REG_CAL1 = 16'h2000;

  // STATUS bits
  localparam logic [31:0] STATUS_BANK = 32'h01;
  localparam logic [31:0] STATUS_ARMED = 32'h02;
  localparam logic [31:0] STATUS_LOCK = 32'h04;
  localparam logic [31:0] STATUS_ENABLED = 32'h08;
  localparam logic [31:0] STATUS_REFUSED = 32'h20;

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

  rosendale_gfp #(.NUM_VCG(NUM_VCG)) dut (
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

  // one case of the table
  class FlushCase;
    string name;
    int slots;
    int vcg;
    int other;
    int client;
    int runs;
    int offset_high;
    bit target;
    int first_low;
    int first_high;
    int short_low;
    int short_high;
    int count_low;
    int count_high;
    int wait_low;
    int wait_high;

    function new(string name, int slots, int runs, int offset_high, int vcg, int other, int client, bit target,
                 int first_low, int first_high, int count_low, int count_high, int short_low, int short_high,
                 int wait_low, int wait_high);
      this.name = name;
      this.slots = slots;
      this.runs = runs;
      this.offset_high = offset_high;
      this.vcg = vcg;
      this.other = other;
      this.client = client;
      this.target = target;
      this.first_low = first_low;
      this.first_high = first_high;
      this.count_low = count_low;
      this.count_high = count_high;
      this.short_low = short_low;
      this.short_high = short_high;
      this.wait_low = wait_low;
      this.wait_high = wait_high;
    endfunction
  endclass

  // run state
  int seed = 1;
  int rounds = 8;
  string only_case = "";
  real watchdog_us = 0.0;
  int errors = 0;
  int passed = 0;
  int failed = 0;
  int planned = 0;
  bit finished = 1'b0;
  string failed_names[$];
  int line_cycle = 0;
  Prng prng;

  // coverage over the run
  int window_cases = 0;
  int fifo_cases = 0;
  int partial_cases = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= PRINT_LIMIT) $display("[%0.3f ns] ERROR %s", $realtime, text);
  endfunction

  // clocks

  initial forever #(LINE_PERIOD / 2.0) clk_line = ~clk_line;

  initial forever #(FAB_PERIOD / 2.0) clk_fab = ~clk_fab;

  initial forever #(CFG_PERIOD / 2.0) clk_cfg = ~clk_cfg;

  task automatic wait_line(int cycles);
    repeat (cycles) @(posedge clk_line);
  endtask

  // calendars: what each bank holds, and what the case wants in it
  logic [63:0] bank_words[2][CAL_WORDS];
  bit word_known[2][CAL_WORDS];
  logic [63:0] case_words[2][CAL_WORDS];
  int slots_after[CAL_WORDS];

  initial begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int w = 0; w < CAL_WORDS; w++) begin
        bank_words[bank][w] = '0;
        word_known[bank][w] = 1'b0;
      end
    end
  end

  // case under test
  int case_slots = 1;
  int case_vcg = 0;
  int case_other = 1;
  int case_client = 0;

  // mapper and lane decoder

  typedef struct {
    int index;
    int beat;
    int bank;
    int cycle;
  } request_t;

  bit mapper_on = 1'b0;
  int driven = 0;
  int taken = 0;
  request_t in_flight[$];

  // Bank served from each request on; -1 after a reset, when the distributor cannot yet be enabled and
  // every lane must carry fill.
  int serve_bank = -1;
  bit swap_due = 1'b0;
  int swap_due_bank = 0;
  int swap_request = -1;

  // VCG v's stream as decoded from its lanes
  rx_state_t rx_state = RX_START;
  byte unsigned header[4];
  int header_count = 0;
  int pli = 0;
  byte_q area;
  Scrambler descrambler;
  int stream_bytes = 0;
  int stream_frame = -1;
  int frame_start = 0;
  int idle_frames = 0;
  int whole = 0;
  ClientFrame frames[$];

  // the other VCG carries idle frames only
  bit other_on = 1'b0;
  int other_phase = 0;
  int other_bytes = 0;

  // stream position at the end of each frame of requests
  int answered = -1;
  int marked_frame = -1;
  int marked_bytes = 0;

  function automatic void clear_decoder();
    rx_state = RX_START;
    header_count = 0;
    pli = 0;
    area.delete();
    descrambler.clear();
    stream_bytes = 0;
    stream_frame = -1;
    frame_start = 0;
    idle_frames = 0;
    whole = 0;
    other_on = 1'b0;
    other_phase = 0;
    other_bytes = 0;
    marked_frame = -1;
    marked_bytes = 0;
  endfunction

  function automatic void finish_frame();
    byte_q payload;
    logic [15:0] type_hec = hec2(TYPE_FIELD[15:8], TYPE_FIELD[7:0]);
    if ({area[0], area[1]} != TYPE_FIELD || {area[2], area[3]} != type_hec)
      fail($sformatf("VCG %0d: type %02x%02x and tHEC %02x%02x", case_vcg, area[0], area[1], area[2], area[3]));
    if (area[4] != byte'(case_client) || area[5] != 8'h00 || {area[6], area[7]} != hec2(area[4], area[5]))
      fail($sformatf("VCG %0d: extension header %02x %02x %02x %02x, client %0d", case_vcg, area[4], area[5],
                     area[6], area[7], case_client));
    for (int i = 8; i < area.size(); i++) payload.push_back(area[i]);
    if (whole >= frames.size()) begin
      fail($sformatf("VCG %0d: a client frame of %0d bytes beyond the %0d that were sent", case_vcg,
                     payload.size(), frames.size()));
    end else if (!frames[whole].same_payload(payload)) begin
      fail($sformatf("VCG %0d: frame %0d came out with %0d bytes that differ from the %0d sent", case_vcg, whole,
                     payload.size(), frames[whole].payload.size()));
    end
    whole++;
    area.delete();
    rx_state = RX_HEADER;
  endfunction

  function automatic void vcg_byte(logic [7:0] value, int frame);
    logic [31:0] plain;
    if ($isunknown(value)) begin
      if (rx_state != RX_HUNT) fail($sformatf("VCG %0d: unknown byte in its lane", case_vcg));
      rx_state = RX_HUNT;
      return;
    end

    // skip the fill before the stream starts
    if (rx_state == RX_START) begin
      if (value == 8'h00) return;
      rx_state = RX_HEADER;
      stream_frame = frame;
    end
    stream_bytes++;

    case (rx_state)
      RX_HEADER: begin
        header[header_count] = value;
        header_count++;
        if (header_count == 4) begin
          header_count = 0;
          plain = {header[0], header[1], header[2], header[3]} ^ CORE_MASK;
          if (hec2(plain[31:24], plain[23:16]) != plain[15:0]) begin
            fail($sformatf("VCG %0d: cHEC error in core header %08x at stream byte %0d", case_vcg,
                           plain ^ CORE_MASK, stream_bytes - 4));
            rx_state = RX_HUNT;
          end else if (plain[31:16] == 16'd0) begin
            idle_frames++;
          end else if (plain[31:16] < 16'd9 || plain[31:16] > 16'(MAX_PLI)) begin
            fail($sformatf("VCG %0d: PLI %0d", case_vcg, plain[31:16]));
            rx_state = RX_HUNT;
          end else begin
            pli = int'(plain[31:16]);
            frame_start = stream_bytes - 4;
            area.delete();
            rx_state = RX_PAYLOAD;
          end
        end
      end
      RX_PAYLOAD: begin
        area.push_back(descrambler.descramble(value));
        if (area.size() == pli) finish_frame();
      end
      default: ;
    endcase
  endfunction

  function automatic void other_byte(logic [7:0] value);
    logic [7:0] expected;
    if (!other_on) begin
      if (value === 8'h00) return;
      other_on = 1'b1;
      other_phase = 0;
    end
    expected = CORE_MASK[31 - 8 * other_phase -: 8];
    if (value !== expected)
      fail($sformatf("VCG %0d, which has no client: byte %0d of its stream is %02x, not %02x of an idle frame",
                     case_other, other_bytes, value, expected));
    other_phase = (other_phase + 1) % 4;
    other_bytes++;
  endfunction

  function automatic void frame_done(request_t request);
    int frame = request.index / FRAME_BEATS;
    if (request.bank == 1 && stream_frame >= 0 && stream_frame < frame && marked_frame == frame - 1 &&
        stream_bytes - marked_bytes != case_slots)
      fail($sformatf("VCG %0d took %0d bytes in a frame, not one for each of its %0d timeslots", case_vcg,
                     stream_bytes - marked_bytes, case_slots));
    marked_frame = frame;
    marked_bytes = stream_bytes;
  endfunction

  function automatic void take_beat(request_t request, logic [63:0] data);
    logic [7:0] entry;
    logic [7:0] value;
    for (int lane = 0; lane < LANES; lane++) begin
      value = data[8 * lane +: 8];
      if (request.bank < 0) begin
        if (value !== 8'h00)
          fail($sformatf("beat %0d lane %0d carries %02x before the distributor can be enabled", request.beat, lane,
                         value));
        continue;
      end
      entry = bank_words[request.bank][request.beat][8 * lane +: 8];
      if (entry[7] && int'(entry[4:0]) == case_vcg) vcg_byte(value, request.index / FRAME_BEATS);
      else if (entry[7] && int'(entry[4:0]) == case_other) other_byte(value);
      else if (value !== 8'h00) fail($sformatf("beat %0d lane %0d carries %02x in a timeslot of no VCG", request.beat,
                                               lane, value));
    end
    if (request.beat == FRAME_BEATS - 1) frame_done(request);
  endfunction

  always @(posedge clk_line) begin
    request_t request;
    line_cycle++;

    // check the answer due now
    if (map_data_valid === 1'b1) begin
      if (in_flight.size() == 0) begin
        fail("map_data_valid without a request");
      end else begin
        request = in_flight.pop_front();
        if (line_cycle - request.cycle != MAP_LATENCY)
          fail($sformatf("map_data_valid %0d cycles after map_req, not %0d", line_cycle - request.cycle, MAP_LATENCY));
        take_beat(request, map_data);
        answered = request.index;
      end
    end else if (in_flight.size() > 0 && line_cycle - in_flight[0].cycle >= MAP_LATENCY) begin
      fail($sformatf("no map_data_valid %0d cycles after map_req", MAP_LATENCY));
      void'(in_flight.pop_front());
    end

    // note the request that the block samples at this edge
    if (map_req === 1'b1) begin
      request.index = taken;
      request.beat = taken % FRAME_BEATS;
      if (request.beat == 0 && swap_due) begin
        serve_bank = swap_due_bank;
        swap_due = 1'b0;
        swap_request = taken;
      end
      request.bank = serve_bank;
      request.cycle = line_cycle;
      in_flight.push_back(request);
      taken++;
    end

    // drive a request in every cycle, a sync every FRAME_BEATS requests
    map_req <= mapper_on;
    map_frame_sync <= mapper_on && driven % FRAME_BEATS == 0;
    if (mapper_on) driven++;
  end

  // packet buffer

  int credit_words[NUM_CLIENTS];
  int credit_desc[NUM_CLIENTS];
  int owed_words[NUM_CLIENTS];
  int owed_desc[NUM_CLIENTS];
  logic [127:0] beat_data[$];
  logic [15:0] beat_keep[$];
  bit beat_last[$];
  bit presented = 1'b0;

  function automatic void clear_buffer();
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      credit_words[c] = 0;
      credit_desc[c] = 0;
      owed_words[c] = 0;
      owed_desc[c] = 0;
    end
    beat_data.delete();
    beat_keep.delete();
    beat_last.delete();
    presented = 1'b0;
  endfunction

  initial clear_buffer();

  function automatic void take_credit(int client, int words, bit desc);
    if (words > RING_WORDS) fail($sformatf("credit event of %0d words for client %0d", words, client));
    if (words == 0 && !desc) fail($sformatf("credit event for client %0d returns nothing", client));
    credit_words[client] += words;
    credit_desc[client] += int'(desc);
    owed_words[client] = owed_words[client] > words ? owed_words[client] - words : 0;
    owed_desc[client] = owed_desc[client] > int'(desc) ? owed_desc[client] - int'(desc) : 0;
    if (credit_words[client] + owed_words[client] > RING_WORDS)
      fail($sformatf("client %0d holds %0d word credits with %0d beats unreturned, more than its ring", client,
                     credit_words[client], owed_words[client]));
    if (credit_desc[client] + owed_desc[client] > DESCRIPTORS)
      fail($sformatf("client %0d holds %0d descriptor credits with %0d frames unreturned, more than %0d", client,
                     credit_desc[client], owed_desc[client], DESCRIPTORS));
  endfunction

  always @(posedge clk_fab) begin
    if (rst_fab_n !== 1'b1) begin
      clear_buffer();
      s_axis_tvalid <= 1'b0;
    end else begin
      // a beat taken at this edge
      if (presented && s_axis_tvalid && s_axis_tready === 1'b1) begin
        credit_words[case_client]--;
        owed_words[case_client]++;
        if (beat_last[0]) begin
          credit_desc[case_client]--;
          owed_desc[case_client]++;
        end
        void'(beat_data.pop_front());
        void'(beat_keep.pop_front());
        void'(beat_last.pop_front());
        presented = 1'b0;
      end

      if (fab_credit_valid === 1'b1) take_credit(int'(fab_credit_client), int'(fab_credit_words), fab_credit_desc);

      // offer the next beat once its credits are held
      if (!presented) begin
        if (beat_data.size() > 0 && credit_words[case_client] > 0 && (!beat_last[0] || credit_desc[case_client] > 0)) begin
          presented = 1'b1;
          s_axis_tvalid <= 1'b1;
          s_axis_tdata <= beat_data[0];
          s_axis_tkeep <= beat_keep[0];
          s_axis_tlast <= beat_last[0];
          s_axis_tuser <= 5'(case_client);
        end else begin
          s_axis_tvalid <= 1'b0;
        end
      end
    end
  end

  function automatic void send_frame(ClientFrame frame);
    foreach (frame.beat_data[i]) begin
      beat_data.push_back(frame.beat_data[i]);
      beat_keep.push_back(frame.beat_keep[i]);
      beat_last.push_back(i == frame.beat_data.size() - 1);
    end
  endfunction

  // register port master

  // one four-phase access; returns at the acknowledge with the request that the block sampled then
  task automatic cfg_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit done, output int acked);
    int waited = 0;
    rdata = '0;
    done = 1'b0;
    acked = -1;
    @(negedge clk_cfg);

    // wait for the previous handshake to close
    while (cfg_ack !== 1'b0) begin
      @(negedge clk_cfg);
      if (++waited > CFG_TIMEOUT) begin
        fail("cfg_ack stays high after the previous access");
        return;
      end
    end

    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = wdata;
    while (cfg_ack !== 1'b1) begin
      @(negedge clk_cfg);
      if (++waited > CFG_TIMEOUT) begin
        fail($sformatf("no cfg_ack for the %s of %04x", write ? "write" : "read", address));
        cfg_req = 1'b0;
        return;
      end
    end
    rdata = cfg_rdata;
    acked = taken;
    done = 1'b1;
    cfg_req = 1'b0;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] value, output int acked);
    logic [31:0] ignored;
    bit done;
    cfg_access(1'b1, address, value, ignored, done, acked);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    bit done;
    int acked;
    cfg_access(1'b0, address, '0, value, done, acked);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: %04x reads %08x, expected %08x under %08x", what, address, data, value, mask));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what, input int polls);
    logic [31:0] status = '0;
    for (int i = 0; i < polls; i++) begin
      reg_read(REG_STATUS, status);
      if ((status & mask) === (value & mask)) return;
      wait_line(64);
    end
    fail($sformatf("STATUS reads %08x, never %08x under %08x: %s", status, value, mask, what));
  endtask

  // calendars

  // Every timeslot goes to the other VCG. Bank 1 also gives VCG v its timeslots from an offset, spread evenly
  // for no runs, or else in that many runs of consecutive timeslots spaced evenly.
  function automatic void build_calendars(int slots, int runs, int offset);
    Calendar mixed = new("mixed");
    Calendar plain = new("plain");
    for (int s = 0; s < TIMESLOTS; s++) begin
      mixed.assign_slot(s, case_other);
      plain.assign_slot(s, case_other);
    end
    if (runs == 0) begin
      for (int i = 0; i < slots; i++) mixed.assign_slot((offset + i * TIMESLOTS / slots) % TIMESLOTS, case_vcg);
    end else begin
      for (int r = 0; r < runs; r++) begin
        int length = slots / runs + (r < slots % runs ? 1 : 0);
        for (int j = 0; j < length; j++) mixed.assign_slot((offset + r * TIMESLOTS / runs + j) % TIMESLOTS, case_vcg);
      end
    end
    if (mixed.slots_of(case_vcg, NUM_VCG) != slots)
      fail($sformatf("calendar gives VCG %0d %0d timeslots, not %0d", case_vcg, mixed.slots_of(case_vcg, NUM_VCG),
                     slots));
    for (int w = 0; w < CAL_WORDS; w++) begin
      case_words[0][w] = plain.words[w];
      case_words[1][w] = mixed.words[w];
    end

    // count VCG v's timeslots in bank 1 after each beat
    slots_after[CAL_WORDS - 1] = 0;
    for (int w = CAL_WORDS - 2; w >= 0; w--) begin
      slots_after[w] = slots_after[w + 1];
      for (int lane = 0; lane < LANES; lane++)
        if (mixed.entry((w + 1) * LANES + lane) == (8'h80 | byte'(case_vcg))) slots_after[w]++;
    end
  endfunction

  // write the words of a standby bank that differ from what it holds, then read some back
  task automatic load_bank(int bank);
    logic [15:0] base = bank == 0 ? REG_CAL0 : REG_CAL1;
    logic [31:0] low;
    logic [31:0] high;
    int acked;
    int writes = 0;
    int w;
    for (w = 0; w < CAL_WORDS; w++) begin
      if (word_known[bank][w] && bank_words[bank][w] === case_words[bank][w]) continue;
      word_known[bank][w] = 1'b0;
      reg_write(base + 16'(8 * w), case_words[bank][w][31:0], acked);
      reg_write(base + 16'(8 * w + 4), case_words[bank][w][63:32], acked);
      if (acked < 0) return;
      bank_words[bank][w] = case_words[bank][w];
      word_known[bank][w] = 1'b1;
      writes++;
    end
    for (int i = 0; i < 4; i++) begin
      w = prng.range(0, CAL_WORDS - 1);
      reg_read(base + 16'(8 * w), low);
      reg_read(base + 16'(8 * w + 4), high);
      if ({high, low} !== case_words[bank][w])
        fail($sformatf("bank %0d word %0d reads %016x, written %016x", bank, w, {high, low}, case_words[bank][w]));
    end
    reg_expect(REG_STATUS, STATUS_REFUSED, '0, $sformatf("calendar access refused while loading bank %0d", bank));
    $display("[%0.3f ns]   bank %0d loaded, %0d words written", $realtime, bank, writes);
  endtask

  // swaps

  // wait for the start of a write window in the given frame of requests, or in any frame for -1
  task automatic wait_write_window(int frame, int last_start);
    int waited = 0;
    while (taken % FRAME_BEATS < WRITE_FIRST_BEAT || taken % FRAME_BEATS > last_start ||
           (frame >= 0 && taken / FRAME_BEATS < frame)) begin
      @(posedge clk_line);
      if (++waited > 4 * FRAME_BEATS) begin
        fail("no frame window for a swap write");
        return;
      end
    end
    if (frame >= 0 && taken / FRAME_BEATS != frame)
      fail($sformatf("the swap write meant for frame %0d comes in frame %0d", frame, taken / FRAME_BEATS));
  endtask

  // arm a swap, with the enable if asked, so that it is taken at the next frame start
  task automatic arm_swap(int bank, bit enable, int frame);
    int acked;
    int frame_now;
    wait_write_window(frame, enable ? WRITE_LAST_PAIR : WRITE_LAST_START);
    frame_now = taken / FRAME_BEATS;
    reg_write(REG_CAL_SWAP, 32'(bank), acked);
    if (enable) reg_write(REG_CONTROL, 32'h1, acked);
    if (acked < 0) return;
    if (acked / FRAME_BEATS != frame_now || acked % FRAME_BEATS > WRITE_DEADLINE)
      fail($sformatf("the swap write ended at beat %0d of frame %0d, started in frame %0d", acked % FRAME_BEATS,
                     acked / FRAME_BEATS, frame_now));
    swap_request = -1;
    swap_due_bank = bank;
    swap_due = 1'b1;
  endtask

  // resets

  task automatic reset_block();
    int waited = 0;
    mapper_on = 1'b0;
    while (in_flight.size() > 0 || map_req === 1'b1) begin
      @(posedge clk_line);
      if (++waited > 4 * MAP_LATENCY) begin
        fail("requests still unanswered before the reset");
        in_flight.delete();
      end
    end

    // hold all three resets past the longest minimum, then release each on its own clock
    @(negedge clk_line);
    rst_line_n = 1'b0;
    rst_fab_n = 1'b0;
    rst_cfg_n = 1'b0;
    cfg_req = 1'b0;
    wait_line(RESET_CYCLES);
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    @(negedge clk_fab);
    rst_fab_n = 1'b1;
    @(negedge clk_line);
    rst_line_n = 1'b1;
    serve_bank = -1;
    swap_due = 1'b0;
    swap_request = -1;
    driven = 0;
    taken = 0;
    wait_line(20);
    mapper_on = 1'b1;
  endtask

  task automatic wait_credits(int client, int limit, string what);
    int start = line_cycle;
    while (beat_data.size() > 0 || presented || credit_words[client] != RING_WORDS ||
           credit_desc[client] != DESCRIPTORS) begin
      wait_line(16);
      if (line_cycle - start > limit) begin
        fail($sformatf("%s: client %0d holds %0d word and %0d descriptor credits after %0d cycles, %0d beats unsent",
                       what, client, credit_words[client], credit_desc[client], line_cycle - start, beat_data.size()));
        return;
      end
    end
  endtask

  // one case

  task automatic run_case(FlushCase scenario, int case_seed, int number);
    int offset = prng.range(0, scenario.offset_high);
    int count = prng.range(scenario.count_low, scenario.count_high);
    int first = prng.range(scenario.first_low, scenario.first_high);
    int wait_cycles = prng.range(scenario.wait_low, scenario.wait_high);
    int gfp_bytes = 0;
    int dropped;
    int before_whole;
    int credits_back;
    int waited;
    int limit;
    int target_frame = -1;
    int cut;
    int offset_end;
    int low_end;
    bit hit = 1'b0;
    bit window_drop = 1'b0;
    bit fifo_drop = 1'b0;
    bit partial = 1'b0;
    logic [31:0] value;
    logic [31:0] again;
    int acked;
    string where;
    ClientFrame frame;
    errors = 0;
    $display("[%0.3f ns] case %0d, seed %0d: %s, VCG %0d with %0d timeslots %s from %0d, VCG %0d elsewhere, client %0d",
             $realtime, number, case_seed, scenario.name, scenario.vcg, scenario.slots,
             scenario.runs == 0 ? "spread" : $sformatf("in %0d runs", scenario.runs), offset, scenario.other, scenario.client);

    // reset, then take the case's VCGs and wait for the credits
    reset_block();
    case_slots = scenario.slots;
    case_vcg = scenario.vcg;
    case_other = scenario.other;
    case_client = scenario.client;
    clear_decoder();
    frames.delete();
    build_calendars(case_slots, scenario.runs, offset);
    wait_credits(case_client, 20000, "after the reset");
    reg_expect(REG_ID, 32'hFFFF_FFFF, 32'h4746_0001, "ID");
    reg_expect(REG_STATUS, STATUS_BANK | STATUS_ARMED | STATUS_ENABLED | STATUS_REFUSED, '0, "STATUS after the reset");

    // load bank 1 with VCG v, then swap and enable
    load_bank(1);
    wait_status(STATUS_LOCK, STATUS_LOCK, "frame sync in lock with a sync every frame", 40);
    arm_swap(1, 1'b1, -1);
    wait_status(STATUS_BANK | STATUS_ARMED | STATUS_LOCK | STATUS_ENABLED, STATUS_BANK | STATUS_LOCK | STATUS_ENABLED,
                "bank 1 active, in lock and enabled", 40);

    // put the client on VCG v, and load bank 0 without it
    reg_write(REG_CLIENT + 16'(4 * case_client), 32'h0000_F100 | 32'(case_vcg), acked);
    load_bank(0);

    // send one frame, then short ones
    for (int i = 0; i <= count; i++) begin
      int length = i == 0 ? first : prng.range(scenario.short_low, scenario.short_high);
      frame = new(case_client, i, length, KIND_NORMAL, prng);
      frames.push_back(frame);
      gfp_bytes += length + 12;
      send_frame(frame);
    end
    $display("[%0.3f ns]   %0d frames sent to client %0d: %0d bytes, then%s", $realtime, frames.size(), case_client,
             first, short_lengths());
    wait_credits(case_client, (gfp_bytes + 400) * FRAME_BEATS / case_slots + 20000, "frames sent");
    credits_back = line_cycle;
    before_whole = whole;
    reg_expect(REG_ABORTED, 32'hFFFF, '0, "ABORTED before the flush");

    // Wait, or watch each frame at beat TARGET_BEAT for a partly sent frame that will end 1 to 16 bytes past
    // the cut if the swap is written now; the cut is the stream byte reached once this frame's remaining
    // timeslots of VCG v are served.
    if (scenario.target) begin
      while (!hit && line_cycle - credits_back <= scenario.wait_high) begin
        @(posedge clk_line);
        if (taken % FRAME_BEATS != TARGET_BEAT || answered / FRAME_BEATS != taken / FRAME_BEATS) continue;
        cut = stream_bytes + slots_after[answered % FRAME_BEATS];
        offset_end = rx_state == RX_PAYLOAD ? frame_start + 4 + pli - cut : 0;
        if (offset_end > 0 && offset_end <= WINDOW_SURE) begin
          hit = 1'b1;
          target_frame = taken / FRAME_BEATS;
        end
      end
    end else begin
      wait_line(wait_cycles);
    end
    waited = line_cycle - credits_back;
    arm_swap(0, 1'b0, target_frame);

    // wait for the swap and for the flush a calendar cycle later
    limit = line_cycle + 8 * FRAME_BEATS;
    while (swap_request < 0 || taken < swap_request + 4 * FRAME_BEATS) begin
      wait_line(16);
      if (line_cycle > limit) begin
        fail("the swap to bank 0 was never taken");
        break;
      end
    end
    wait_status(STATUS_BANK | STATUS_ARMED | STATUS_LOCK | STATUS_ENABLED, STATUS_LOCK | STATUS_ENABLED,
                "bank 0 active, in lock and enabled", 20);
    reg_read(REG_ABORTED, value);
    wait_line(2 * FRAME_BEATS);
    reg_read(REG_ABORTED, again);
    if (again !== value) fail($sformatf("ABORTED reads %0d, then %0d, with nothing left to flush", value, again));
    reg_expect(REG_DISCARDED, 32'hFFFF, '0, "DISCARDED");
    reg_expect(REG_NULL_BEATS, 32'hFFFF, '0, "NULL_BEATS");
    if (credit_words[case_client] != RING_WORDS || credit_desc[case_client] != DESCRIPTORS)
      fail($sformatf("client %0d holds %0d word and %0d descriptor credits after the flush", case_client,
                     credit_words[case_client], credit_desc[case_client]));
    if (!other_on || idle_frames == 0) fail("a stream did not start before the flush");

    // place the ends of the frames that never came out whole
    cut = stream_bytes;
    dropped = frames.size() - whole;
    where = "";
    low_end = 0;
    for (int i = whole; i < frames.size(); i++) begin
      int length = frames[i].payload.size();
      if (i == whole && rx_state == RX_PAYLOAD) begin
        offset_end = frame_start + 4 + pli - cut;
        partial = 1'b1;
        if (offset_end <= WINDOW_SURE) window_drop = 1'b1;
        if (offset_end > WINDOW_BYTES) fifo_drop = 1'b1;
        where = {where, $sformatf(" frame %0d (%0d bytes) partly sent, ends %0d bytes past the cut (%s);", i, length,
                                  offset_end, offset_end <= WINDOW_SURE ? "window" :
                                  offset_end > WINDOW_BYTES ? "FIFO" : "window or FIFO")};
        low_end = offset_end;
      end else begin
        low_end += length + 12 - (i == whole ? header_count : 0);
        if (low_end > WINDOW_BYTES) fifo_drop = 1'b1;
        where = {where, $sformatf(" frame %0d (%0d bytes) unsent, ends at least %0d bytes past the cut%s;", i, length,
                                  low_end, low_end > WINDOW_BYTES ? " (FIFO)" : "")};
      end
    end
    $display("[%0.3f ns]   swap %0d cycles after the credits came back%s, VCG %0d stopped at stream byte %0d, %0d of %0d frames whole (%0d when the credits came back)",
             $realtime, waited, scenario.target ? (hit ? ", on target" : ", target missed") : "", case_vcg, cut, whole,
             frames.size(), before_whole);
    if (dropped > 0) $display("[%0.3f ns]  %s", $realtime, where);
    $display("[%0.3f ns]   ABORTED %0d, frames never whole %0d", $realtime, value[15:0], dropped);
    if (value[15:0] !== 16'(dropped))
      fail($sformatf("ABORTED reads %0d, but %0d of the %0d frames of client %0d never came out whole", value[15:0],
                     dropped, frames.size(), case_client));
    if (scenario.target && hit && !window_drop) fail("the targeted swap left no frame end in the window");

    // count the case
    if (window_drop) window_cases++;
    if (fifo_drop) fifo_cases++;
    if (partial) partial_cases++;
    if (errors == 0) begin
      passed++;
      $display("[%0.3f ns] case %0d PASS", $realtime, number);
    end else begin
      failed++;
      failed_names.push_back($sformatf("%0d (%s, seed %0d)", number, scenario.name, case_seed));
      $display("[%0.3f ns] case %0d FAIL, %0d errors", $realtime, number, errors);
      for (int bank = 0; bank < 2; bank++) for (int w = 0; w < CAL_WORDS; w++) word_known[bank][w] = 1'b0;
    end
  endtask

  function automatic string short_lengths();
    string text = "";
    for (int i = 1; i < frames.size(); i++) text = {text, $sformatf(" %0d", frames[i].payload.size())};
    return text;
  endfunction

  // cases

  FlushCase cases[$];

  function automatic void add_case(string name, int slots, int runs, int offset_high, int vcg, int other, int client,
                                   bit target, int first_low, int first_high, int count_low, int count_high,
                                   int short_low, int short_high, int wait_low, int wait_high);
    FlushCase scenario = new(name, slots, runs, offset_high, vcg, other, client, target, first_low, first_high, count_low,
                       count_high, short_low, short_high, wait_low, wait_high);
    cases.push_back(scenario);
  endfunction

  // Lengths are set so that the frames' ends lie near where the stream stops: the FIFO and window hold 81 to
  // 88 bytes of a stopped VCG, and the short frames after the first fill most of that. A run of timeslots
  // starts in the first eighth of the calendar, so that its burst and the credits are over before the last
  // swap write of the frame.
  function automatic void make_cases();
    int early = TIMESLOTS / 8 - 1;
    int any = TIMESLOTS - 1;
    add_case("one timeslot, end in the window", 1, 0, any, 13, 2, 5, 1'b1, 20, 60, 2, 2, 12, 23, 0, 3000);
    add_case("one timeslot, frames in the FIFO", 1, 0, any, 3, 14, 17, 1'b0, 20, 100, 3, 4, 1, 20, 0, 3000);
    add_case("8 timeslots, end in the window", 8, 0, any, 12, 6, 21, 1'b1, 20, 200, 1, 3, 1, 40, 0, 3000);
    add_case("16 timeslots in 2 runs, end in the window", 16, 2, any, 9, 15, 11, 1'b1, 40, 300, 1, 2, 1, 30, 0, 3000);
    add_case("48 timeslots", 48, 0, any, 14, 0, 30, 1'b0, 100, 500, 2, 4, 1, 60, 0, 600);
    add_case("48 timeslots in one run, end in the window", 48, 1, early, 12, 9, 8, 1'b1, 20, 300, 1, 3, 1, 30, 0, 3000);
    add_case("128 timeslots in one run", 128, 1, early, 15, 4, 31, 1'b0, 200, 500, 1, 3, 1, 60, 0, 60);
    add_case("128 timeslots in one run, end in the window", 128, 1, early, 15, 12, 0, 1'b1, 20, 40, 1, 1, 1, 16, 0, 3000);
    add_case("256 timeslots, sent whole", 256, 0, any, 1, 13, 26, 1'b0, 20, 500, 1, 4, 1, 60, 2000, 3000);
    add_case("256 timeslots in one run, no wait", 256, 1, early, 14, 7, 2, 1'b0, 20, 500, 1, 4, 1, 60, 0, 0);
  endfunction

  // a case of any size from 1 to 256 timeslots, layout, other VCG and wait
  function automatic FlushCase sweep_case();
    int vcg = prng.range(0, NUM_VCG - 1);
    int other = (vcg + prng.range(1, NUM_VCG - 1)) % NUM_VCG;
    int slots = prng.range(1, 256);
    int runs = prng.range(0, 4);
    FlushCase scenario = new("sweep", slots, runs, runs == 1 ? TIMESLOTS / 8 - 1 : TIMESLOTS - 1, vcg, other,
                       prng.range(0, NUM_CLIENTS - 1), 1'b0, 20, slots < 16 ? 100 : 500, 1, 4, 1, 60, 0,
                       slots < 16 ? 3000 : 400);
    return scenario;
  endfunction

  // main

  initial begin
    int number;
    number = 0;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("case=%s", only_case));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    descrambler = new();
    make_cases();
    foreach (cases[i]) if (only_case == "" || cases[i].name == only_case) planned++;
    planned *= rounds;
    if (only_case == "" || only_case == "sweep") planned += rounds;
    if (only_case == "") planned++;
    $display("flush_window: NUM_VCG %0d, seed %0d, %0d rounds, %0d checks, clk_line %0.4f ns", NUM_VCG, seed, rounds,
             planned, LINE_PERIOD);

    // Each case draws from its own generator, so that +case with the seed printed repeats its choices.
    for (int round = 0; round < rounds; round++) begin
      foreach (cases[i]) begin
        if (only_case != "" && cases[i].name != only_case) continue;
        prng = new(64'(seed + round) * 100 + 64'(i));
        number++;
        run_case(cases[i], seed + round, number);
      end
      if (only_case == "" || only_case == "sweep") begin
        prng = new(64'(seed + round) * 100 + 99);
        number++;
        run_case(sweep_case(), seed + round, number);
      end
    end

    // require both kinds of dropped frame over the run
    if (only_case == "") begin
      $display("coverage: %0d cases with a dropped frame ending in the window, %0d with one in the FIFO, %0d with one partly sent",
               window_cases, fifo_cases, partial_cases);
      if (window_cases > 0 && fifo_cases > 0) begin
        passed++;
      end else begin
        failed++;
        failed_names.push_back("coverage");
        $display("ERROR coverage: the cases did not drop frames both in the window and in the FIFO");
      end
    end

    foreach (failed_names[i]) $display("failed: %s", failed_names[i]);
    finished = 1'b1;
    $display("flush_window: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed != planned) $error("%0d of %0d checks failed", failed, planned);
    $finish;
  end

  // stop a run that hangs; a round takes well under a millisecond
  initial begin
    #1;
    if (watchdog_us <= 0.0) watchdog_us = 3000.0 * rounds;
    repeat (int'(watchdog_us)) #1000;
    if (!finished) begin
      $display("ERROR watchdog: the run did not finish within %0.0f us", watchdog_us);
      $display("flush_window: %0d passed, %0d failed", passed, planned - passed);
      $error("watchdog");
      $finish;
    end
  end

endmodule
