// GFP-F transmit reference model
package gfp_ref_pkg;

  localparam int NUM_CLIENTS = 32;
  localparam int CAL_WORDS = 192;
  localparam int LANES = 8;
  localparam int TIMESLOTS = CAL_WORDS * LANES;
  localparam int RING_WORDS = 128;
  localparam int DESCRIPTORS = 8;
  localparam logic [31:0] CORE_MASK = 32'hB6AB31E0;
  localparam logic [15:0] TYPE_FIELD = 16'h0101;

  typedef byte unsigned byte_q[$];

  // frame kinds at the stream port
  typedef enum int {
    KIND_NORMAL,
    KIND_NULL_LAST,
    KIND_NULL_ONLY,
    KIND_HOLE_MIDDLE,
    KIND_HOLE_LAST,
    KIND_HOLE_NULL
  } frame_kind_t;

  // what the far end may see of a sent frame
  typedef enum int {
    FATE_DELIVER,
    FATE_MAYBE,
    FATE_ABORTABLE,
    FATE_LOST
  } frame_fate_t;

  // receiver states
  typedef enum int {
    RX_START,
    RX_HUNT,
    RX_HEADER,
    RX_PAYLOAD
  } rx_state_t;

  // one requested beat as the testbench predicts it
  typedef struct {
    bit discard;
    bit enabled;
    int cal_id;
    int word;
    bit realign;
    bit skip_ok;
    bit in_window;
  } beat_info_t;

  // xorshift generator, the same on every simulator
  class Prng;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 1;
      void'(next());
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // CRC-16, x^16 + x^12 + x^5 + 1, start 0, MSB first
  function automatic logic [15:0] crc16_byte(logic [15:0] crc, byte unsigned data);
    logic feedback;
    for (int i = 7; i >= 0; i--) begin
      feedback = crc[15] ^ data[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  function automatic logic [15:0] crc16(byte_q data);
    logic [15:0] crc = 16'h0000;
    foreach (data[i]) crc = crc16_byte(crc, data[i]);
    return crc;
  endfunction

  function automatic logic [15:0] hec2(byte unsigned first, byte unsigned second);
    return crc16_byte(crc16_byte(16'h0000, first), second);
  endfunction

  // core header with the B6AB31E0 mask
  function automatic byte_q core_header(int pli);
    byte_q bytes;
    logic [15:0] length = pli[15:0];
    logic [31:0] word = {length, hec2(length[15:8], length[7:0])} ^ CORE_MASK;
    bytes.push_back(word[31:24]);
    bytes.push_back(word[23:16]);
    bytes.push_back(word[15:8]);
    bytes.push_back(word[7:0]);
    return bytes;
  endfunction

  function automatic byte_q idle_frame();
    return core_header(0);
  endfunction

  // payload area before scrambling
  function automatic byte_q payload_area(int cid, byte_q payload);
    byte_q area;
    logic [15:0] type_hec = hec2(TYPE_FIELD[15:8], TYPE_FIELD[7:0]);
    logic [15:0] extension_hec = hec2(byte'(cid), 8'h00);
    area.push_back(TYPE_FIELD[15:8]);
    area.push_back(TYPE_FIELD[7:0]);
    area.push_back(type_hec[15:8]);
    area.push_back(type_hec[7:0]);
    area.push_back(byte'(cid));
    area.push_back(8'h00);
    area.push_back(extension_hec[15:8]);
    area.push_back(extension_hec[7:0]);
    foreach (payload[i]) area.push_back(payload[i]);
    return area;
  endfunction

  // x^43 + 1 self-synchronous scrambler, one per VCG
  class Scrambler;
    bit [42:0] history;

    function void clear();
      history = '0;
    endfunction

    function byte unsigned scramble(byte unsigned data);
      byte unsigned result;
      for (int i = 7; i >= 0; i--) begin
        result[i] = data[i] ^ history[42];
        history = {history[41:0], result[i]};
      end
      return result;
    endfunction

    function byte unsigned descramble(byte unsigned data);
      byte unsigned result;
      for (int i = 7; i >= 0; i--) begin
        result[i] = data[i] ^ history[42];
        history = {history[41:0], data[i]};
      end
      return result;
    endfunction
  endclass

  // complete GFP frame of one client frame
  function automatic byte_q encapsulate(int cid, byte_q payload, Scrambler scrambler);
    byte_q frame = core_header(payload.size() + 8);
    byte_q area = payload_area(cid, payload);
    foreach (area[i]) frame.push_back(scrambler.scramble(area[i]));
    return frame;
  endfunction

  // client frame as sent and as expected at the far end
  class ClientFrame;
    int client;
    int seq;
    frame_kind_t kind;
    frame_fate_t fate;
    byte_q payload;
    logic [127:0] beat_data[$];
    logic [15:0] beat_keep[$];
    int words;
    realtime first_time;
    realtime done_time;
    bit started;
    bit done;
    bit received;
    // VCGs that the frame may still come out on after later frames of its client came out on another VCG,
    // and VCGs on which it can no longer come out; a frame once held comes out only on a VCG it is held for
    bit [31:0] held;
    bit [31:0] ruled_out;
    bit was_held;

    function new(int client, int seq, int length, frame_kind_t kind, Prng prng);
      int data_beats;
      int last_bytes;
      int hole_beat;
      this.client = client;
      this.seq = seq;
      this.kind = kind;
      fate = (kind == KIND_NORMAL || kind == KIND_NULL_LAST) ? FATE_DELIVER : FATE_LOST;

      // mark the payload with client and sequence number
      if (kind == KIND_NULL_LAST) length = ((length + 15) / 16) * 16;
      if (kind == KIND_NULL_LAST && length == 0) length = 16;
      if ((kind == KIND_HOLE_MIDDLE || kind == KIND_HOLE_NULL) && length <= 16) length = 32;
      if (kind == KIND_HOLE_LAST && length == 0) length = 1;
      if (kind == KIND_NULL_ONLY) length = 0;
      for (int i = 0; i < length; i++) begin
        if (i == 0) payload.push_back(byte'(client));
        else if (i == 1) payload.push_back(byte'(seq));
        else if (i == 2) payload.push_back(byte'(seq >> 8));
        else payload.push_back(byte'(prng.next()));
      end

      // split into 16-byte beats
      data_beats = (length + 15) / 16;
      for (int b = 0; b < data_beats; b++) begin
        logic [127:0] data = '0;
        logic [15:0] keep = '0;
        for (int k = 0; k < 16; k++) begin
          if (b * 16 + k < length) begin
            data[8*k +: 8] = payload[b * 16 + k];
            keep[k] = 1'b1;
          end else begin
            data[8*k +: 8] = byte'(prng.next());
          end
        end
        beat_data.push_back(data);
        beat_keep.push_back(keep);
      end

      // add null beats and holes
      if (kind == KIND_NULL_LAST || kind == KIND_NULL_ONLY || kind == KIND_HOLE_NULL) begin
        beat_data.push_back({4{prng.next()}});
        beat_keep.push_back(16'h0000);
      end
      if (kind == KIND_HOLE_MIDDLE || kind == KIND_HOLE_NULL) begin
        hole_beat = (data_beats > 1) ? prng.range(0, data_beats - 2) : 0;
        beat_keep[hole_beat][prng.range(0, 15)] = 1'b0;
      end
      if (kind == KIND_HOLE_LAST) begin
        last_bytes = length - (data_beats - 1) * 16;
        if (last_bytes >= 2) beat_keep[data_beats - 1][0] = 1'b0;
        else beat_keep[data_beats - 1] = 16'h0002;
      end
      words = beat_data.size();
    endfunction

    function bit same_payload(byte_q data);
      if (data.size() != payload.size()) return 0;
      foreach (data[i]) if (data[i] != payload[i]) return 0;
      return 1;
    endfunction

    function string name();
      return $sformatf("client %0d frame %0d (%0d bytes, sent %0.1f to %0.1f ns)", client, seq, payload.size(), first_time, done_time);
    endfunction
  endclass

  // calendar bank contents
  class Calendar;
    logic [63:0] words[CAL_WORDS];
    string label;

    function new(string label = "");
      this.label = label;
      foreach (words[w]) words[w] = '0;
    endfunction

    function byte unsigned entry(int slot);
      return words[slot / LANES][8 * (slot % LANES) +: 8];
    endfunction

    function void assign_slot(int slot, int vcg);
      words[slot / LANES][8 * (slot % LANES) +: 8] = 8'h80 | byte'(vcg);
    endfunction

    function void clear_slot(int slot);
      words[slot / LANES][8 * (slot % LANES) +: 8] = 8'h00;
    endfunction

    function int slots_of(int vcg, int num_vcg);
      int count = 0;
      for (int s = 0; s < TIMESLOTS; s++) begin
        byte unsigned e = entry(s);
        if (e[7] && e[4:0] == vcg && vcg < num_vcg) count++;
      end
      return count;
    endfunction

    // spread VCGs over the slots in runs of the given sizes, in slot order
    function void fill_runs(int sizes[$], Prng prng, bit shuffle);
      int slot = 0;
      int order[$];
      foreach (words[w]) words[w] = '0;
      foreach (sizes[v]) for (int k = 0; k < sizes[v]; k++) order.push_back(v);
      if (shuffle) begin
        for (int i = order.size() - 1; i > 0; i--) begin
          int j = prng.range(0, i);
          int keep = order[i];
          order[i] = order[j];
          order[j] = keep;
        end
      end
      foreach (order[i]) begin
        if (order[i] >= 0) assign_slot(slot, order[i]);
        slot++;
      end
    endfunction
  endclass

  // weighted round robin over each VCG's clients
  class Wrr;
    int last[];
    int count[];

    function new(int num_vcg);
      last = new[num_vcg];
      count = new[num_vcg];
      reset();
    endfunction

    function void reset();
      foreach (last[v]) begin
        last[v] = NUM_CLIENTS - 1;
        count[v] = 0;
      end
    endfunction

    static function int effective(int weight);
      return (weight == 0) ? 1 : weight;
    endfunction

    // the client that the rule picks next, or -1
    function int predict(int vcg, bit eligible[NUM_CLIENTS], int weight[NUM_CLIENTS]);
      int candidate;
      if (eligible[last[vcg]] && count[vcg] < effective(weight[last[vcg]])) return last[vcg];
      for (int step = 1; step <= NUM_CLIENTS; step++) begin
        candidate = (last[vcg] + step) % NUM_CLIENTS;
        if (eligible[candidate]) return candidate;
      end
      return -1;
    endfunction

    // advance the state by a pick, predicted or observed
    function void take(int vcg, int client, int weight[NUM_CLIENTS]);
      if (client == last[vcg] && count[vcg] < effective(weight[client])) begin
        count[vcg]++;
      end else begin
        last[vcg] = client;
        count[vcg] = 1;
      end
    endfunction

    function int pick(int vcg, bit eligible[NUM_CLIENTS], int weight[NUM_CLIENTS]);
      int client = predict(vcg, eligible, weight);
      if (client >= 0) take(vcg, client, weight);
      return client;
    endfunction
  endclass

  // source of frames for the encapsulator model
  virtual class FrameSupply;
    pure virtual function ClientFrame pick(int vcg);
  endclass

  // backlogged clients under weighted round robin
  class WrrSupply extends FrameSupply;
    ClientFrame queue[NUM_CLIENTS][$];
    int client_vcg[NUM_CLIENTS];
    bit client_enable[NUM_CLIENTS];
    int client_weight[NUM_CLIENTS];
    Wrr wrr;

    function new(int num_vcg);
      wrr = new(num_vcg);
      foreach (client_vcg[c]) begin
        client_vcg[c] = 0;
        client_enable[c] = 0;
        client_weight[c] = 1;
      end
    endfunction

    virtual function ClientFrame pick(int vcg);
      bit eligible[NUM_CLIENTS];
      int client;
      foreach (eligible[c]) eligible[c] = client_enable[c] && client_vcg[c] == vcg && queue[c].size() > 0;
      client = wrr.pick(vcg, eligible, client_weight);
      if (client < 0) return null;
      return queue[client].pop_front();
    endfunction
  endclass

  // frames already ordered per VCG
  class ListSupply extends FrameSupply;
    ClientFrame queue[int][$];

    virtual function ClientFrame pick(int vcg);
      if (!queue.exists(vcg) || queue[vcg].size() == 0) return null;
      return queue[vcg].pop_front();
    endfunction
  endclass

  // one VCG's byte stream, frames back to back and idle frames between
  class VcgSource;
    int vcg;
    Scrambler scrambler;
    byte_q pending;
    ClientFrame current;
    FrameSupply supply;

    function new(int vcg, FrameSupply supply);
      this.vcg = vcg;
      this.supply = supply;
      scrambler = new();
    endfunction

    function void reset();
      pending.delete();
      current = null;
      scrambler.clear();
    endfunction

    function byte unsigned next_byte();
      if (pending.size() == 0) begin
        current = supply.pick(vcg);
        if (current == null) pending = idle_frame();
        else pending = encapsulate(current.client, current.payload, scrambler);
      end
      if (pending.size() == 1) begin
        current = null;
      end
      return pending.pop_front();
    endfunction
  endclass

  // bytes of every timeslot for a calendar and the VCG streams
  class TimeslotModel;
    int num_vcg;
    VcgSource source[];

    function new(int num_vcg, FrameSupply supply);
      this.num_vcg = num_vcg;
      source = new[num_vcg];
      foreach (source[v]) source[v] = new(v, supply);
    endfunction

    function logic [63:0] beat(Calendar calendar, int word);
      logic [63:0] data = '0;
      byte unsigned e;
      for (int lane = 0; lane < LANES; lane++) begin
        e = calendar.words[word][8 * lane +: 8];
        if (e[7] && int'(e[4:0]) < num_vcg) data[8 * lane +: 8] = source[e[4:0]].next_byte();
      end
      return data;
    endfunction
  endclass

  typedef class GfpChecker;

  // delineation and checking of one VCG's stream
  class VcgReceiver;
    int vcg;
    GfpChecker owner;
    rx_state_t state;
    bit strict;
    byte unsigned header[4];
    int header_count;
    int pli;
    byte_q area;
    byte_q hunt_window;
    Scrambler descrambler;
    realtime frame_time;
    longint frame_index;
    longint previous_frame;
    int window_pending;
    longint stream_bytes;
    longint client_frames;
    longint idle_frames;
    longint gfp_window_bytes;
    longint idle_window;
    realtime last_idle_time;
    longint truncated;
    longint hunted_bytes;

    function new(int vcg, GfpChecker owner);
      this.vcg = vcg;
      this.owner = owner;
      descrambler = new();
      restart(1, 1);
    endfunction

    // wait for the first element; leading fill is allowed unless strict
    function void restart(bit strict, bit clear_scrambler);
      state = RX_START;
      this.strict = strict;
      previous_frame = -1;
      header_count = 0;
      area.delete();
      hunt_window.delete();
      window_pending = 0;
      if (clear_scrambler) descrambler.clear();
    endfunction

    // the stream stops: a frame in progress is cut
    function void stop(bit clear_scrambler);
      int cid = -1;
      if (state == RX_PAYLOAD || (state == RX_HEADER && header_count > 0)) begin
        if (area.size() > 4) cid = area[4];
        truncated++;
        owner.truncated_frame(vcg, cid);
      end
      restart(0, clear_scrambler);
    endfunction

    function bit header_valid(byte unsigned h0, byte unsigned h1, byte unsigned h2, byte unsigned h3,
                              output int length);
      logic [15:0] plain_pli = {h0 ^ CORE_MASK[31:24], h1 ^ CORE_MASK[23:16]};
      logic [15:0] plain_hec = {h2 ^ CORE_MASK[15:8], h3 ^ CORE_MASK[7:0]};
      length = plain_pli;
      return hec2(plain_pli[15:8], plain_pli[7:0]) == plain_hec;
    endfunction

    function void begin_element(int length, realtime now);
      if (length == 0) begin
        idle_frames++;
        if (window_pending > 0) begin
          idle_window++;
          last_idle_time = now;
        end
        header_count = 0;
        window_pending = 0;
        state = RX_HEADER;
      end else if (length < 9 || length > 2048 + 8) begin
        owner.error($sformatf("VCG %0d: PLI %0d outside 9..2056", vcg, length));
        enter_hunt();
      end else begin
        pli = length;
        area.delete();
        gfp_window_bytes += window_pending;
        window_pending = 0;
        frame_time = now;
        frame_index = stream_bytes - 4;
        state = RX_PAYLOAD;
      end
    endfunction

    function void enter_hunt();
      state = RX_HUNT;
      hunt_window.delete();
      for (int i = 1; i < header_count; i++) hunt_window.push_back(header[i]);
      header_count = 0;
      window_pending = 0;
    endfunction

    function void push(byte unsigned data, realtime now, bit in_window);
      int length;
      stream_bytes++;
      case (state)
        RX_START: begin
          if (data == 8'h00) begin
            if (strict) begin
              owner.error($sformatf("VCG %0d: stream begins with fill, not with a core header", vcg));
              strict = 0;
            end
            return;
          end
          state = RX_HEADER;
          header_count = 0;
          window_pending = 0;
          push_header(data, now, in_window);
        end
        RX_HEADER: push_header(data, now, in_window);
        RX_HUNT: begin
          hunted_bytes++;
          hunt_window.push_back(data);
          if (hunt_window.size() > 4) void'(hunt_window.pop_front());
          if (hunt_window.size() == 4 &&
              header_valid(hunt_window[0], hunt_window[1], hunt_window[2], hunt_window[3], length) &&
              (length == 0 || (length >= 9 && length <= 2056))) begin
            begin_element(length, now);
          end
        end
        RX_PAYLOAD: begin
          area.push_back(descrambler.descramble(data));
          if (in_window) gfp_window_bytes++;
          if (area.size() == pli) finish_frame(now);
        end
      endcase
    endfunction

    function void push_header(byte unsigned data, realtime now, bit in_window);
      int length;
      header[header_count] = data;
      header_count++;
      if (in_window) window_pending++;
      if (header_count < 4) return;
      if (!header_valid(header[0], header[1], header[2], header[3], length)) begin
        owner.error($sformatf("VCG %0d: cHEC error in core header %02x %02x %02x %02x",
                              vcg, header[0], header[1], header[2], header[3]));
        enter_hunt();
        return;
      end
      begin_element(length, now);
    endfunction

    function void finish_frame(realtime now);
      byte_q payload;
      logic [15:0] type_field = {area[0], area[1]};
      logic [15:0] type_hec = {area[2], area[3]};
      logic [15:0] extension_hec = {area[6], area[7]};
      bit good = 1;
      if (type_field != TYPE_FIELD) begin
        owner.error($sformatf("VCG %0d: type %04x, not 0101", vcg, type_field));
        good = 0;
      end
      if (type_hec != hec2(area[0], area[1])) begin
        owner.error($sformatf("VCG %0d: tHEC %04x wrong", vcg, type_hec));
        good = 0;
      end
      if (area[5] != 8'h00) begin
        owner.error($sformatf("VCG %0d: spare byte %02x", vcg, area[5]));
        good = 0;
      end
      if (extension_hec != hec2(area[4], area[5])) begin
        owner.error($sformatf("VCG %0d: eHEC %04x wrong", vcg, extension_hec));
        good = 0;
      end
      for (int i = 8; i < area.size(); i++) payload.push_back(area[i]);
      client_frames++;
      if (good) owner.deliver(vcg, area[4], payload, frame_time, now, frame_index);
      previous_frame = frame_index;
      area.delete();
      header_count = 0;
      state = RX_HEADER;
    endfunction
  endclass

  // far-end checker over all VCGs and clients
  class GfpChecker;
    int num_vcg;
    VcgReceiver receiver[];
    Calendar calendars[$];
    ClientFrame owed[NUM_CLIENTS][$];
    realtime config_request[NUM_CLIENTS][$];
    realtime config_ack[NUM_CLIENTS][$];
    int config_vcg[NUM_CLIENTS][$];
    bit config_enable[NUM_CLIENTS][$];
    int config_used[NUM_CLIENTS];
    int pick_lead;
    realtime pick_margin;
    int floor_decided;
    int after_ack;
    realtime new_setting_lead;
    realtime disabled_limit;
    string messages[$];
    int errors;
    int last_cal_id;
    bit was_enabled;
    bit strict_start;
    bit skipping;
    longint beats;
    longint served_beats;
    longint skipped_beats;
    longint window_beats;
    longint delivered;
    longint missing_maybe;
    longint missing_abortable;
    longint truncations;
    int delivered_by_vcg[];
    bit wrr_on;
    Wrr wrr;
    int wrr_vcg[NUM_CLIENTS];
    int wrr_weight[NUM_CLIENTS];
    realtime wrr_margin;
    int wrr_lead;
    int wrr_checks;
    realtime done_times[NUM_CLIENTS][$];
    int delivered_of[NUM_CLIENTS];
    longint previous_start[32];
    realtime stop_time[32];
    longint late_frames;
    longint index_mark[32][$];
    realtime time_mark[32][$];

    function new(int num_vcg);
      this.num_vcg = num_vcg;
      receiver = new[num_vcg];
      delivered_by_vcg = new[num_vcg];
      foreach (receiver[v]) receiver[v] = new(v, this);
      last_cal_id = -1;
      strict_start = 1;
      disabled_limit = 1.0e9;
      wrr = new(num_vcg);
      wrr_margin = 200.0;
      wrr_lead = 128;
      foreach (previous_start[v]) previous_start[v] = -1;
      foreach (stop_time[v]) stop_time[v] = -1.0;
      foreach (delivered_of[c]) delivered_of[c] = 0;
      foreach (config_used[c]) config_used[c] = -1;
      pick_lead = 128;
      pick_margin = 20.0;
      new_setting_lead = 1.0e18;
    endfunction

    function void error(string text);
      errors++;
      if (messages.size() < 40) messages.push_back(text);
    endfunction

    function int add_calendar(Calendar calendar);
      calendars.push_back(calendar);
      return calendars.size() - 1;
    endfunction

    // client configuration from a CLIENT write, which takes effect between the rise of cfg_req and of cfg_ack
    function void configure(int client, int vcg, bit enable, realtime request, realtime ack);
      config_request[client].push_back(request);
      config_ack[client].push_back(ack);
      config_vcg[client].push_back(vcg);
      config_enable[client].push_back(enable);
    endfunction

    // a line reset returns every client to VCG 0, disabled, and every VCG's stream stops at it
    function void configure_reset(realtime now);
      foreach (stop_time[v]) stop_time[v] = now;
      foreach (config_vcg[c]) configure(c, 0, 0, now, now);
    endfunction

    function void expect_frame(ClientFrame frame);
      owed[frame.client].push_back(frame);
    endfunction

    // every VCG stream stops, as at a line reset
    function void stop_all();
      foreach (receiver[v]) receiver[v].stop(1);
      foreach (owed[c]) foreach (owed[c][i]) begin
        owed[c][i].ruled_out |= owed[c][i].held;
        owed[c][i].held = '0;
      end
      was_enabled = 0;
      last_cal_id = -1;
      skipping = 0;
    endfunction

    function void truncated_frame(int vcg, int cid);
      truncations++;
    endfunction

    function void beat(realtime now, logic [63:0] data, beat_info_t info);
      Calendar calendar;
      byte unsigned e;
      beats++;
      if (info.discard) return;
      if (!info.enabled) begin
        if (data != '0) error($sformatf("beat %016x is not fill while the distributor is disabled", data));
        return;
      end
      calendar = calendars[info.cal_id];

      // start every stream at the first enabled beat
      if (!was_enabled) begin
        foreach (receiver[v]) receiver[v].restart(strict_start, 1);
        was_enabled = 1;
        last_cal_id = info.cal_id;
      end

      // follow VCGs that lose or regain every timeslot
      if (info.cal_id != last_cal_id) begin
        Calendar previous = calendars[last_cal_id];
        for (int v = 0; v < num_vcg; v++) begin
          int slots_before = previous.slots_of(v, num_vcg);
          int slots_after = calendar.slots_of(v, num_vcg);
          if (slots_before > 0 && slots_after == 0) begin
            receiver[v].stop(0);
            vcg_stopped(v, now);
          end
          if (slots_before == 0 && slots_after > 0) receiver[v].restart(0, 1);
        end
        last_cal_id = info.cal_id;
      end

      // skip unserved beats after a realignment
      if (info.realign) skipping = 1;
      if (skipping && info.skip_ok && data == '0) begin
        skipped_beats++;
        return;
      end
      skipping = 0;

      served_beats++;
      if (info.in_window) window_beats++;
      for (int lane = 0; lane < LANES; lane++) begin
        e = calendar.words[info.word][8 * lane +: 8];
        if (e[7] && int'(e[4:0]) < num_vcg) begin
          mark_index(e[4:0], now);
          receiver[e[4:0]].push(data[8 * lane +: 8], now, info.in_window);
        end else if (data[8 * lane +: 8] != 8'h00) begin
          error($sformatf("word %0d lane %0d: %02x in an unassigned timeslot", info.word, lane,
                          data[8 * lane +: 8]));
        end
      end
    endfunction

    // remember when each VCG's stream passed an index, once a beat
    function void mark_index(int vcg, realtime now);
      int n = time_mark[vcg].size();
      if (n > 0 && time_mark[vcg][n - 1] == now) return;
      index_mark[vcg].push_back(receiver[vcg].stream_bytes);
      time_mark[vcg].push_back(now);
      if (n > 8192) begin
        void'(index_mark[vcg].pop_front());
        void'(time_mark[vcg].pop_front());
      end
    endfunction

    // time at which the stream had reached an index, or -1 if unknown
    function realtime time_of_index(int vcg, longint index);
      int low = 0;
      int high = index_mark[vcg].size() - 1;
      if (high < 0 || index < index_mark[vcg][0]) return -1.0;
      while (low < high) begin
        int middle = (low + high + 1) / 2;
        if (index_mark[vcg][middle] <= index) low = middle;
        else high = middle - 1;
      end
      return time_mark[vcg][low];
    endfunction

    function int count_done(int client, realtime limit);
      int count = 0;
      foreach (done_times[client][i]) begin
        if (done_times[client][i] > limit) break;
        count++;
      end
      return count;
    endfunction

    // A pick is checked only when every client of the VCG surely had an unpicked frame:
    // the pick came after the previous frame started in the encapsulator, which was at
    // most wrr_lead bytes of the stream ahead of the output.
    function void wrr_step(int vcg, int cid, longint first_index);
      bit eligible[NUM_CLIENTS];
      bit every = 1;
      bit any = 0;
      realtime limit;
      int expected;
      if (previous_start[vcg] >= 0) begin
        limit = time_of_index(vcg, previous_start[vcg] - wrr_lead);
        if (limit >= 0) begin
          limit -= wrr_margin;
          foreach (eligible[c]) begin
            eligible[c] = 0;
            if (wrr_vcg[c] == vcg) begin
              any = 1;
              eligible[c] = count_done(c, limit) > delivered_of[c];
              if (!eligible[c]) every = 0;
            end
          end
          if (any && every) begin
            expected = wrr.predict(vcg, eligible, wrr_weight);
            wrr_checks++;
            if (expected != cid)
              error($sformatf("VCG %0d picked client %0d where weighted round robin picks client %0d (last %0d, count %0d)",
                              vcg, cid, expected, wrr.last[vcg], wrr.count[vcg]));
          end
        end
      end
      wrr.take(vcg, cid, wrr_weight);
      previous_start[vcg] = first_index;
    endfunction

    // Earliest time at which a frame on a VCG can have been picked. The VCG asks for its next frame only once
    // the previous one has started in the encapsulator, and by then at most pick_lead bytes of the stream lie
    // between that start and the output. The margin covers the read-ahead and the request latency.
    function realtime pick_floor(int vcg);
      realtime reached;
      if (receiver[vcg].previous_frame < 0) return -1.0;
      reached = time_of_index(vcg, receiver[vcg].previous_frame - pick_lead);
      if (reached < 0) return -1.0;
      return reached - pick_margin;
    endfunction

    // Give a delivered frame the first setting it can have used, in the client's frame order. A frame picked
    // after a write's cfg_ack uses that write or a later one, and it cannot have been picked before its last
    // beat was taken or before the floor of its VCG. A frame whose core header came out before a write's
    // cfg_req was picked before that write.
    function int setting_used(int client, int vcg, realtime done_time, realtime floor, realtime first);
      int low = config_used[client] < 0 ? 0 : config_used[client];
      int high = config_vcg[client].size() - 1;
      int by_done = low;
      realtime earliest = floor > done_time ? floor : done_time;
      foreach (config_ack[client][i]) begin
        if (config_ack[client][i] < earliest && i > low) low = i;
        if (config_ack[client][i] < done_time && i > by_done) by_done = i;
      end
      foreach (config_request[client][i]) begin
        if (config_request[client][i] > first) begin
          high = i - 1;
          break;
        end
      end
      if (low > by_done) floor_decided++;
      if (low > config_used[client] && config_used[client] >= 0) after_ack++;
      for (int i = low; i <= high; i++) begin
        if (config_vcg[client][i] == vcg && config_enable[client][i]) begin
          if (i > config_used[client] && config_used[client] >= 0 && first - config_ack[client][i] < new_setting_lead)
            new_setting_lead = first - config_ack[client][i];
          config_used[client] = i;
          return i;
        end
      end
      return -1;
    endfunction

    function string settings_text(int client);
      string text = "";
      int first = config_used[client] < 1 ? 0 : config_used[client] - 1;
      for (int i = first; i < config_vcg[client].size() && i < first + 6; i++)
        text = {text, $sformatf(" [%0d: VCG %0d %s, %0.1f to %0.1f ns]", i, config_vcg[client][i],
                                config_enable[client][i] ? "on" : "off", config_request[client][i],
                                config_ack[client][i])};
      return text;
    endfunction

    // time since the client was disabled, or 0 while it is enabled
    function realtime disabled_for(int client, realtime now);
      for (int i = config_enable[client].size() - 1; i >= 0; i--) begin
        if (config_request[client][i] <= now) return config_enable[client][i] ? 0.0 : now - config_request[client][i];
      end
      return 0.0;
    endfunction

    // A VCG's stream stops when it loses every timeslot: the frames picked for it that have not come out are
    // flushed, so a frame held for it can no longer come out there.
    function void vcg_stopped(int vcg, realtime now);
      stop_time[vcg] = now;
      foreach (owed[c]) foreach (owed[c][i]) begin
        if (owed[c][i].held[vcg]) begin
          owed[c][i].held[vcg] = 1'b0;
          owed[c][i].ruled_out[vcg] = 1'b1;
        end
      end
    endfunction

    // A frame can finish on the VCG it was picked for after later frames of its client, picked once a CLIENT
    // write had moved the client, have come out on the new VCG. When a frame came out on vcg under setting
    // hi, the earlier frames that it skipped may still come out on the VCG of a setting from lo to hi - 1,
    // other than vcg, that they can have been picked under: the write after that setting acknowledged after
    // the frame's last beat was taken, and the VCG's stream has not stopped since that write acknowledged.
    function bit [31:0] old_vcgs(ClientFrame frame, int client, int vcg, int lo, int hi);
      bit [31:0] vcgs = '0;
      if (!frame.done || frame.fate == FATE_LOST) return vcgs;
      if (lo < 0) lo = 0;
      if (hi < 0 || hi >= config_vcg[client].size()) hi = config_vcg[client].size() - 1;
      for (int j = lo; j < hi; j++) begin
        int old_vcg = config_vcg[client][j];
        if (!config_enable[client][j] || old_vcg == vcg || old_vcg >= num_vcg) continue;
        if (frame.ruled_out[old_vcg]) continue;
        if (config_ack[client][j + 1] <= frame.done_time) continue;
        if (stop_time[old_vcg] >= config_ack[client][j + 1]) continue;
        vcgs[old_vcg] = 1'b1;
      end
      return vcgs;
    endfunction

    // a frame that can no longer come out leaves the books as its fate says
    function void settle_missing(int client, ClientFrame frame, int vcg);
      case (frame.fate)
        FATE_DELIVER: error($sformatf("%s is missing from VCG %0d's stream", frame.name(), vcg));
        FATE_MAYBE: missing_maybe++;
        FATE_ABORTABLE: missing_abortable++;
        default: ;
      endcase
      remove_owed(client, frame);
    endfunction

    function void remove_owed(int client, ClientFrame frame);
      foreach (owed[client][i]) begin
        if (owed[client][i] == frame) begin
          owed[client].delete(i);
          break;
        end
      end
    endfunction

    // frames skipped by a frame that came out on vcg under setting hi: held for an old VCG, or missing
    function void settle_skipped(int client, ClientFrame skipped[$], int vcg, int lo, int hi, bit hold);
      foreach (skipped[i]) begin
        bit [31:0] vcgs = hold ? old_vcgs(skipped[i], client, vcg, lo, hi) : '0;
        if (vcgs != 0) begin
          skipped[i].held = vcgs;
          skipped[i].was_held = 1;
        end else begin
          settle_missing(client, skipped[i], vcg);
        end
      end
    endfunction

    // frames once held that can no longer come out on any VCG
    function void settle_dead(int client, int vcg);
      ClientFrame dead[$];
      foreach (owed[client][i]) if (owed[client][i].was_held && owed[client][i].held == 0) dead.push_back(owed[client][i]);
      foreach (dead[i]) settle_missing(client, dead[i], vcg);
    endfunction

    // index of the first frame at or after position that was never held for an old VCG, or -1
    function int next_unheld(int client, int position);
      for (int i = position; i < owed[client].size(); i++) if (!owed[client][i].was_held) return i;
      return -1;
    endfunction

    // A frame held for vcg comes out there. The frames held for vcg keep their order on it, and the frame is
    // taken for the first one with its payload, so that it is not taken for a later frame of the same bytes
    // on the client's new VCG. Frames held for vcg ahead of it did not go out on vcg.
    function bit deliver_held(int vcg, int cid, byte_q payload, realtime first, longint first_index);
      ClientFrame frame;
      int found = -1;
      foreach (owed[cid][i]) begin
        if (owed[cid][i].held[vcg] && owed[cid][i].same_payload(payload) && owed[cid][i].fate != FATE_LOST) begin
          found = i;
          break;
        end
      end
      if (found < 0) return 0;
      for (int i = 0; i < found; i++) begin
        if (owed[cid][i].held[vcg]) begin
          owed[cid][i].held[vcg] = 1'b0;
          owed[cid][i].ruled_out[vcg] = 1'b1;
        end
      end
      frame = owed[cid][found];
      owed[cid].delete(found);
      frame.held = '0;
      frame.received = 1;
      late_frames++;
      if (wrr_on) wrr_step(vcg, cid, first_index);
      delivered_of[cid]++;
      if (disabled_for(cid, first) > disabled_limit)
        error($sformatf("%s started %0.1f ns after its client was disabled", frame.name(), disabled_for(cid, first)));
      return 1;
    endfunction

    function void deliver(int vcg, int cid, byte_q payload, realtime first, realtime last, longint first_index);
      ClientFrame head;
      ClientFrame skipped[$];
      realtime floor;
      int used;
      int setting;
      int position = 0;
      if (cid >= NUM_CLIENTS) begin
        error($sformatf("VCG %0d: CID %0d is not a client", vcg, cid));
        return;
      end
      delivered++;
      delivered_by_vcg[vcg]++;
      settle_dead(cid, vcg);
      if (deliver_held(vcg, cid, payload, first, first_index)) begin
        settle_dead(cid, vcg);
        return;
      end
      used = config_used[cid];
      while (1) begin
        position = next_unheld(cid, position);
        if (position < 0) break;
        head = owed[cid][position];
        if (head.same_payload(payload) && head.fate != FATE_LOST) begin
          owed[cid].delete(position);
          head.received = 1;
          if (wrr_on) wrr_step(vcg, cid, first_index);
          delivered_of[cid]++;
          floor = pick_floor(vcg);
          setting = setting_used(cid, vcg, head.done_time, floor, first);
          if (setting < 0)
            error($sformatf("%s came out on VCG %0d at %0.1f ns (taken %0.1f ns, picked after %0.1f ns), which no CLIENT setting allows in frame order (from setting %0d of%s)",
                            head.name(), vcg, first, head.done_time, floor, config_used[cid], settings_text(cid)));
          if (disabled_for(cid, first) > disabled_limit)
            error($sformatf("%s started %0.1f ns after its client was disabled", head.name(),
                            disabled_for(cid, first)));
          // frames held for this VCG are ahead of this one in the client's order, so they did not go out on it
          for (int i = 0; i < position; i++) begin
            if (owed[cid][i].held[vcg]) begin
              owed[cid][i].held[vcg] = 1'b0;
              owed[cid][i].ruled_out[vcg] = 1'b1;
            end
          end
          settle_skipped(cid, skipped, vcg, used, setting, 1'b1);
          settle_dead(cid, vcg);
          return;
        end
        if (head.same_payload(payload)) begin
          settle_skipped(cid, skipped, vcg, used, -1, 1'b0);
          error($sformatf("%s came out although it must be lost", head.name()));
          remove_owed(cid, head);
          return;
        end
        if (head.fate == FATE_DELIVER) begin
          int found = -1;
          int seen = 0;
          for (int j = position + 1; j < owed[cid].size() && seen < 63; j++) begin
            if (owed[cid][j].was_held) continue;
            seen++;
            if (owed[cid][j].same_payload(payload) && owed[cid][j].fate != FATE_LOST) begin
              found = j;
              break;
            end
          end
          if (found < 0) begin
            settle_skipped(cid, skipped, vcg, used, -1, 1'b0);
            error($sformatf("VCG %0d: frame of client %0d (%0d bytes, first bytes %02x %02x %02x) matches no frame owed, next owed is %s",
                            vcg, cid, payload.size(), payload.size() > 0 ? payload[0] : 0,
                            payload.size() > 1 ? payload[1] : 0, payload.size() > 2 ? payload[2] : 0, head.name()));
            return;
          end
          for (int j = position; j < found; j++) if (!owed[cid][j].was_held) skipped.push_back(owed[cid][j]);
          position = found;
          continue;
        end
        skipped.push_back(head);
        position++;
      end
      settle_skipped(cid, skipped, vcg, used, -1, 1'b0);
      error($sformatf("VCG %0d: frame of client %0d (%0d bytes) was never sent", vcg, cid, payload.size()));
    endfunction

    // frames still owed at the end of a run
    function int outstanding(bit report);
      int count = 0;
      foreach (owed[c]) begin
        foreach (owed[c][i]) begin
          if (owed[c][i].fate == FATE_DELIVER && owed[c][i].done) begin
            count++;
            if (report) error($sformatf("%s never came out", owed[c][i].name()));
          end
        end
      end
      return count;
    endfunction

    // settle frames that may be missing once nothing more can come
    function void close_books();
      $display("far end: %0d frames came out on the VCG they were picked for after later frames of their client on a new VCG",
               late_frames);
      foreach (owed[c]) begin
        ClientFrame keep[$];
        foreach (owed[c][i]) begin
          case (owed[c][i].fate)
            FATE_MAYBE: missing_maybe++;
            FATE_ABORTABLE: missing_abortable++;
            FATE_LOST: ;
            default: keep.push_back(owed[c][i]);
          endcase
        end
        owed[c] = keep;
      end
    endfunction

    function longint gfp_window_bytes();
      longint total = 0;
      foreach (receiver[v]) total += receiver[v].gfp_window_bytes;
      return total;
    endfunction

    function longint idle_window_frames();
      longint total = 0;
      foreach (receiver[v]) total += receiver[v].idle_window;
      return total;
    endfunction

    function longint hunted_bytes();
      longint total = 0;
      foreach (receiver[v]) total += receiver[v].hunted_bytes;
      return total;
    endfunction
  endclass

endpackage
