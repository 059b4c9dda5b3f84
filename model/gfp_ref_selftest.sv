// Reference model against the known answers
module gfp_ref_selftest;
  import gfp_ref_pkg::*;

  // the design's VCG count
  localparam int NUM_VCG = 12;

  string cases_dir = "tests/cases";
  int checked = 0;
  int failed = 0;

  function automatic byte_q from_hex(string text);
    byte_q bytes;
    for (int i = 0; i + 1 < text.len(); i += 2) bytes.push_back(byte'(text.substr(i, i + 1).atohex()));
    return bytes;
  endfunction

  function automatic string to_hex(byte_q bytes);
    string text = "";
    foreach (bytes[i]) text = {text, $sformatf("%02x", bytes[i])};
    return text;
  endfunction

  function automatic void compare(string what, byte_q got, byte_q want);
    checked++;
    if (got != want) begin
      failed++;
      $display("MISMATCH %s\n  model    %s\n  expected %s", what, to_hex(got), to_hex(want));
    end
  endfunction

  // open one case file or stop
  function automatic int open_case(string name);
    int handle = $fopen({cases_dir, "/", name}, "r");
    if (handle == 0) begin
      $display("cannot read %s/%s", cases_dir, name);
      $fatal(1, "known-answer file missing");
    end
    $display("checking %s", name);
    return handle;
  endfunction

  // CRC and headers
  task automatic check_headers();
    string line, keyword, first, second;
    int handle;
    int pli;
    byte_q want;
    byte_q got;
    handle = open_case("hec.txt");
    while ($fgets(line, handle)) begin
      if (line.len() < 2 || line[0] == "#") continue;
      void'($sscanf(line, "%s %s %s", keyword, first, second));
      got.delete();
      want.delete();
      if (keyword == "crc") begin
        logic [15:0] value = crc16(from_hex(first));
        got.push_back(value[15:8]);
        got.push_back(value[7:0]);
        compare({"crc ", first}, got, from_hex(second));
      end
    end
    $fclose(handle);

    handle = open_case("core_header.txt");
    while ($fgets(line, handle)) begin
      if (line.len() < 2 || line[0] == "#") continue;
      void'($sscanf(line, "%s", keyword));
      if (keyword == "idle") begin
        void'($sscanf(line, "%s %s", keyword, first));
        compare("idle frame", idle_frame(), from_hex(first));
      end
      if (keyword == "core") begin
        void'($sscanf(line, "%s %d %s", keyword, pli, first));
        compare($sformatf("core header PLI %0d", pli), core_header(pli), from_hex(first));
      end
    end
    $fclose(handle);
  endtask

  // whole frames through the per-VCG scrambler
  task automatic check_frames(string name);
    string line, keyword, payload_text, frame_text;
    int handle, vcg, cid;
    Scrambler scrambler[int];
    handle = open_case(name);
    while ($fgets(line, handle)) begin
      if (line.len() < 2 || line[0] == "#") continue;
      void'($sscanf(line, "%s", keyword));
      if (keyword == "idle") begin
        void'($sscanf(line, "%s %s", keyword, frame_text));
        compare("idle frame", idle_frame(), from_hex(frame_text));
      end
      if (keyword == "frame") begin
        void'($sscanf(line, "%s %d %d %s %s", keyword, vcg, cid, payload_text, frame_text));
        if (!scrambler.exists(vcg)) scrambler[vcg] = new();
        compare($sformatf("frame of client %0d on VCG %0d", cid, vcg),
                encapsulate(cid, from_hex(payload_text), scrambler[vcg]), from_hex(frame_text));
      end
    end
    $fclose(handle);
  endtask

  // timeslot bytes of a small calendar
  task automatic check_calendar();
    string line, keyword, text;
    int handle, word, vcg, cid, index;
    Calendar calendar = new("cases");
    ListSupply supply = new();
    TimeslotModel model;
    Prng prng = new(1);
    byte_q want[int];
    handle = open_case("calendar_beats.txt");
    while ($fgets(line, handle)) begin
      if (line.len() < 2 || line[0] == "#") continue;
      void'($sscanf(line, "%s", keyword));
      if (keyword == "calendar") begin
        byte_q row;
        void'($sscanf(line, "%s %d %s", keyword, word, text));
        row = from_hex(text);
        foreach (row[lane]) calendar.words[word][8 * lane +: 8] = row[lane];
      end
      if (keyword == "stream") begin
        ClientFrame frame;
        byte_q payload;
        void'($sscanf(line, "%s %d %d %s", keyword, vcg, cid, text));
        payload = from_hex(text);
        frame = new(cid, 0, 0, KIND_NORMAL, prng);
        frame.payload = payload;
        supply.queue[vcg].push_back(frame);
      end
      if (keyword == "beat") begin
        void'($sscanf(line, "%s %d %s", keyword, index, text));
        want[index] = from_hex(text);
      end
    end
    $fclose(handle);
    model = new(NUM_VCG, supply);
    for (int b = 0; b < 196; b++) begin
      logic [63:0] data = model.beat(calendar, b % CAL_WORDS);
      if (want.exists(b)) begin
        byte_q got;
        for (int lane = 0; lane < LANES; lane++) got.push_back(data[8 * lane +: 8]);
        compare($sformatf("beat %0d", b), got, want[b]);
      end
    end
  endtask

  // weighted round robin picks
  task automatic check_wrr();
    string line, keyword, text;
    int handle, client, vcg, weight, count;
    WrrSupply supply = new(NUM_VCG);
    Prng prng = new(2);
    byte_q got;
    handle = open_case("wrr.txt");
    while ($fgets(line, handle)) begin
      if (line.len() < 2 || line[0] == "#") continue;
      void'($sscanf(line, "%s", keyword));
      if (keyword == "client") begin
        void'($sscanf(line, "%s %d %d %d", keyword, client, vcg, weight));
        supply.client_vcg[client] = vcg;
        supply.client_enable[client] = 1;
        supply.client_weight[client] = weight;
        for (int i = 0; i < 40; i++) begin
          ClientFrame frame = new(client, i, 64, KIND_NORMAL, prng);
          supply.queue[client].push_back(frame);
        end
      end
      if (keyword == "picks") begin
        byte_q want;
        void'($sscanf(line, "%s %d %s", keyword, vcg, text));
        want = from_hex(text);
        got.delete();
        foreach (want[i]) begin
          ClientFrame frame = supply.pick(vcg);
          got.push_back(frame == null ? 8'hff : byte'(frame.client));
        end
        compare($sformatf("picks on VCG %0d", vcg), got, want);
      end
    end
    $fclose(handle);
  endtask

  initial begin
    void'($value$plusargs("cases=%s", cases_dir));
    check_headers();
    check_frames("frame_short.txt");
    check_frames("frame_sequence.txt");
    check_calendar();
    check_wrr();
    $display("%0d passed, %0d failed", checked - failed, failed);
    if (checked == 0 || failed != 0) $fatal(1, "model self-test failed");
    $finish;
  end

endmodule
