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

  function automatic void expect_count(string what, longint got, longint want);
    checked++;
    if (got != want) begin
      failed++;
      $display("MISMATCH %s\n  model    %0d\n  expected %0d", what, got, want);
    end
  endfunction

  function automatic void expect_errors(string what, GfpChecker far_end, bit want);
    checked++;
    if ((far_end.errors != 0) != want) begin
      failed++;
      $display("MISMATCH %s: %0d errors, expected %s", what, far_end.errors, want ? "some" : "none");
      foreach (far_end.messages[i]) $display("  %s", far_end.messages[i]);
    end
  endfunction

  // a client frame taken whole on s_axis at the given time
  function automatic ClientFrame taken(GfpChecker far_end, int client, int seq, int length, realtime done_time,
                                       Prng prng);
    ClientFrame frame = new(client, seq, length, KIND_NORMAL, prng);
    frame.started = 1;
    frame.done = 1;
    frame.done_time = done_time;
    far_end.expect_frame(frame);
    return frame;
  endfunction

  function automatic void out(GfpChecker far_end, int vcg, ClientFrame frame, realtime first);
    far_end.deliver(vcg, frame.client, frame.payload, first, first + 10.0, 0);
  endfunction

  // a client's frame order across a CLIENT write that moves it to another VCG
  task automatic check_order();
    Prng prng = new(3);
    GfpChecker far_end;
    ClientFrame f[$];
    $display("checking frame order across CLIENT moves");

    // a frame picked for the old VCG finishes after later frames on the new one
    far_end = new(NUM_VCG);
    far_end.configure(0, 0, 1, 0.0, 10.0);
    f.delete();
    for (int i = 0; i < 4; i++) f.push_back(taken(far_end, 0, i, 64, 100.0 + 10.0 * i, prng));
    out(far_end, 0, f[0], 200.0);
    far_end.configure(0, 1, 1, 300.0, 310.0);
    out(far_end, 1, f[2], 400.0);
    out(far_end, 1, f[3], 410.0);
    out(far_end, 0, f[1], 500.0);
    expect_errors("old VCG's frame after the new VCG's", far_end, 0);
    expect_count("frames late on the old VCG", far_end.late_frames, 1);
    expect_count("frames still owed", far_end.outstanding(0), 0);

    // one-byte frames carry the same payload: the late frame on the old VCG is the one held for it
    far_end = new(NUM_VCG);
    far_end.configure(2, 0, 1, 0.0, 10.0);
    f.delete();
    f.push_back(taken(far_end, 2, 0, 1, 100.0, prng));
    f.push_back(taken(far_end, 2, 1, 3, 110.0, prng));
    f.push_back(taken(far_end, 2, 2, 1, 400.0, prng));
    far_end.configure(2, 1, 1, 300.0, 310.0);
    out(far_end, 1, f[1], 500.0);
    out(far_end, 1, f[2], 520.0);
    out(far_end, 0, f[0], 600.0);
    expect_errors("same payload, new VCG first", far_end, 0);
    expect_count("frames still owed, same payload, new VCG first", far_end.outstanding(0), 0);
    far_end = new(NUM_VCG);
    far_end.configure(2, 0, 1, 0.0, 10.0);
    f.delete();
    f.push_back(taken(far_end, 2, 0, 1, 100.0, prng));
    f.push_back(taken(far_end, 2, 1, 3, 110.0, prng));
    f.push_back(taken(far_end, 2, 2, 1, 400.0, prng));
    far_end.configure(2, 1, 1, 300.0, 310.0);
    out(far_end, 1, f[1], 500.0);
    out(far_end, 0, f[0], 510.0);
    out(far_end, 1, f[2], 520.0);
    expect_errors("same payload, old VCG first", far_end, 0);
    expect_count("late frames, same payload", far_end.late_frames, 1);
    expect_count("frames still owed, same payload, old VCG first", far_end.outstanding(0), 0);

    // a held frame that the old VCG's flush takes counts as aborted
    far_end = new(NUM_VCG);
    far_end.configure(3, 0, 1, 0.0, 10.0);
    f.delete();
    for (int i = 0; i < 3; i++) f.push_back(taken(far_end, 3, i, 64, 100.0 + 10.0 * i, prng));
    far_end.configure(3, 1, 1, 300.0, 310.0);
    foreach (f[i]) f[i].fate = FATE_ABORTABLE;
    out(far_end, 1, f[2], 400.0);
    far_end.vcg_stopped(0, 450.0);
    far_end.close_books();
    expect_errors("flushed frames held for the old VCG", far_end, 0);
    expect_count("aborted frames held for the old VCG", far_end.missing_abortable, 2);

    // bad inputs: each must be found
    // two frames swapped on one VCG without a move
    far_end = new(NUM_VCG);
    far_end.configure(4, 2, 1, 0.0, 10.0);
    f.delete();
    for (int i = 0; i < 2; i++) f.push_back(taken(far_end, 4, i, 64, 100.0 + 10.0 * i, prng));
    out(far_end, 2, f[1], 400.0);
    out(far_end, 2, f[0], 410.0);
    expect_errors("frames swapped on one VCG", far_end, 1);

    // a late frame on the old VCG after the old VCG's stream stopped
    far_end = new(NUM_VCG);
    far_end.configure(5, 3, 1, 0.0, 10.0);
    f.delete();
    for (int i = 0; i < 2; i++) f.push_back(taken(far_end, 5, i, 64, 100.0 + 10.0 * i, prng));
    far_end.configure(5, 4, 1, 300.0, 310.0);
    out(far_end, 4, f[1], 400.0);
    far_end.vcg_stopped(3, 450.0);
    out(far_end, 3, f[0], 500.0);
    expect_errors("late frame after the old VCG stopped", far_end, 1);

    // two frames swapped on one VCG across a write that keeps the VCG
    far_end = new(NUM_VCG);
    far_end.configure(11, 2, 1, 0.0, 10.0);
    f.delete();
    f.push_back(taken(far_end, 11, 0, 64, 100.0, prng));
    far_end.configure(11, 2, 1, 300.0, 310.0);
    f.push_back(taken(far_end, 11, 1, 64, 400.0, prng));
    out(far_end, 2, f[1], 500.0);
    out(far_end, 2, f[0], 510.0);
    expect_errors("frames swapped on one VCG across a write", far_end, 1);

    // a late frame on a VCG that the client had before the setting of its last frame in order
    far_end = new(NUM_VCG);
    far_end.configure(12, 5, 1, 0.0, 10.0);
    f.delete();
    for (int i = 0; i < 3; i++) f.push_back(taken(far_end, 12, i, 64, 100.0 + 10.0 * i, prng));
    far_end.configure(12, 6, 1, 300.0, 310.0);
    out(far_end, 6, f[0], 400.0);
    far_end.configure(12, 7, 1, 500.0, 510.0);
    out(far_end, 7, f[2], 600.0);
    out(far_end, 5, f[1], 700.0);
    expect_errors("late frame on a VCG before the last frame's setting", far_end, 1);

    // a late frame on the old VCG whose stream stopped before the later frame came out on the new VCG
    far_end = new(NUM_VCG);
    far_end.configure(10, 0, 1, 0.0, 10.0);
    f.delete();
    for (int i = 0; i < 2; i++) f.push_back(taken(far_end, 10, i, 64, 100.0 + 10.0 * i, prng));
    far_end.configure(10, 1, 1, 300.0, 310.0);
    f[0].fate = FATE_ABORTABLE;
    far_end.vcg_stopped(0, 350.0);
    out(far_end, 1, f[1], 400.0);
    expect_count("frame flushed before the new VCG's frame", far_end.missing_abortable, 1);
    out(far_end, 0, f[0], 500.0);
    expect_errors("late frame after a stop before the new VCG's frame", far_end, 1);

    // a late frame on a VCG that the client never had
    far_end = new(NUM_VCG);
    far_end.configure(6, 5, 1, 0.0, 10.0);
    f.delete();
    for (int i = 0; i < 2; i++) f.push_back(taken(far_end, 6, i, 64, 100.0 + 10.0 * i, prng));
    far_end.configure(6, 6, 1, 300.0, 310.0);
    out(far_end, 6, f[1], 400.0);
    out(far_end, 7, f[0], 500.0);
    expect_errors("late frame on a VCG the client never had", far_end, 1);

    // a late frame taken after the move's cfg_ack, which must have used the new VCG
    far_end = new(NUM_VCG);
    far_end.configure(7, 0, 1, 0.0, 10.0);
    far_end.configure(7, 1, 1, 50.0, 60.0);
    f.delete();
    for (int i = 0; i < 2; i++) f.push_back(taken(far_end, 7, i, 64, 100.0 + 10.0 * i, prng));
    out(far_end, 1, f[1], 400.0);
    out(far_end, 0, f[0], 500.0);
    expect_errors("late frame taken after the move", far_end, 1);

    // a frame held for the old VCG that never comes out stays owed
    far_end = new(NUM_VCG);
    far_end.configure(8, 0, 1, 0.0, 10.0);
    f.delete();
    for (int i = 0; i < 2; i++) f.push_back(taken(far_end, 8, i, 64, 100.0 + 10.0 * i, prng));
    far_end.configure(8, 1, 1, 300.0, 310.0);
    out(far_end, 1, f[1], 400.0);
    expect_errors("held frame not yet out", far_end, 0);
    expect_count("held frame never out", far_end.outstanding(0), 1);

    // the late frame on the old VCG comes after a later frame on that VCG
    far_end = new(NUM_VCG);
    far_end.configure(9, 0, 1, 0.0, 10.0);
    f.delete();
    for (int i = 0; i < 3; i++) f.push_back(taken(far_end, 9, i, 64, 100.0 + 10.0 * i, prng));
    far_end.configure(9, 1, 1, 300.0, 310.0);
    out(far_end, 1, f[1], 400.0);
    far_end.configure(9, 0, 1, 420.0, 430.0);
    out(far_end, 0, f[2], 500.0);
    out(far_end, 0, f[0], 510.0);
    expect_errors("late frame behind a later frame on the old VCG", far_end, 1);
  endtask

  initial begin
    void'($value$plusargs("cases=%s", cases_dir));
    check_headers();
    check_frames("frame_short.txt");
    check_frames("frame_sequence.txt");
    check_calendar();
    check_wrr();
    check_order();
    $display("%0d passed, %0d failed", checked - failed, failed);
    if (checked == 0 || failed != 0) $fatal(1, "model self-test failed");
    $finish;
  end

endmodule
