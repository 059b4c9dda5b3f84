// Ingress line side
module ingress_line
  import rosendale_gfp_pkg::*;
(
  input  logic         clk,
  input  logic         clk_ungated,
  input  logic         line_rst_n,
  input  logic         fab_rst_in_line_n,
  input  logic         gate_enable,

  output logic         fifo_read_enable,
  output logic [6:0]   fifo_read_address,
  input  logic [63:0]  fifo_read_low,
  input  logic [63:0]  fifo_read_high,
  input  logic [21:0]  fifo_read_side,
  input  logic [7:0]   fifo_write_gray,
  output logic [7:0]   fifo_read_gray,

  output logic [71:0]  credit_slots,
  output logic [2:0]   credit_write_gray,
  input  logic [2:0]   credit_read_gray,

  output logic         q_wr_valid,
  output logic [4:0]   q_wr_client,
  output logic [6:0]   q_wr_word,
  output logic [127:0] q_wr_data,
  input  logic         q_wr_ready,
  output logic         q_desc_wr_valid,
  output logic [4:0]   q_desc_wr_client,
  output logic [2:0]   q_desc_wr_index,
  output logic [31:0]  q_desc_wr_data,
  input  logic         q_desc_wr_ready,

  input  logic         free_valid,
  input  logic [4:0]   free_client,
  input  logic [7:0]   free_words,
  input  logic         frame_start_valid,
  input  logic [4:0]   frame_start_client,
  input  logic         abort_desc_valid,
  input  logic [4:0]   abort_desc_client,

  output logic [15:0]  discarded_frames,
  output logic [15:0]  null_beats,
  output logic         beat_waiting,
  output logic         wake
);

  localparam int CLIENTS = NUM_CLIENTS;
  localparam int ENTRY_BITS = 18;
  localparam logic [4:0] LAST_CLIENT = 5'(NUM_CLIENTS - 1);

  function automatic logic [7:0] gray_to_binary8(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int i = 6; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  function automatic logic [2:0] gray_to_binary3(input logic [2:0] gray);
    return {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  function automatic logic [CLIENTS-1:0] lowest_one(input logic [CLIENTS-1:0] bits);
    logic [CLIENTS-1:0] one;
    logic seen;
    one = '0;
    seen = 1'b0;
    for (int i = 0; i < CLIENTS; i++) begin
      one[i] = bits[i] & ~seen;
      seen = seen | bits[i];
    end
    return one;
  endfunction

  function automatic logic [4:0] encode(input logic [CLIENTS-1:0] one_hot);
    logic [4:0] index;
    index = '0;
    for (int i = 0; i < CLIENTS; i++) begin
      if (one_hot[i]) begin
        index = index | 5'(i);
      end
    end
    return index;
  endfunction

  logic line_reset;
  logic crossing_reset;
  logic [1:0] reset_age;
  logic gray_clear;

  logic [7:0] write_gray_sync;
  logic [2:0] credit_read_sync;
  logic       fifo_pending;
  logic [1:0] wake_hold;
  logic       busy;
  logic       gate_open;

  logic       free_valid_q;
  logic [4:0] free_client_q;
  logic [7:0] free_words_q;
  logic       start_valid_q;
  logic [4:0] start_client_q;
  logic       abort_valid_q;
  logic [4:0] abort_client_q;

  logic [7:0] write_pointer;
  logic [7:0] issue_pointer;
  logic [7:0] commit_pointer;
  logic [7:0] commit_pointer_next;
  logic       macro_valid;
  logic       take;
  logic       replay;

  logic         beat_valid;
  logic [127:0] beat_data;
  logic [15:0]  beat_keep;
  logic         beat_last;
  logic [4:0]   beat_client;
  logic         beat_accept;
  logic         beat_move;

  logic [7:0] ring_start [CLIENTS];
  logic [6:0] ring_count [CLIENTS];
  logic [7:0] ring_freed [CLIENTS];
  logic [7:0] ring_reported [CLIENTS];
  logic [3:0] desc_written [CLIENTS];
  logic [3:0] desc_freed [CLIENTS];
  logic [3:0] desc_reported [CLIENTS];
  logic [CLIENTS-1:0] report_dirty;
  logic [CLIENTS-1:0] report_absolute;
  logic [CLIENTS-1:0] beat_here;
  logic [CLIENTS-1:0] free_here;
  logic [CLIENTS-1:0] start_here;
  logic [CLIENTS-1:0] abort_here;
  logic [CLIENTS-1:0] report_here;

  logic [7:0]  start_b;
  logic [6:0]  count_b;
  logic [3:0]  desc_written_b;
  logic        beat_null;
  logic        contiguous;
  logic        beat_hole;
  logic        write_word;
  logic        commit;
  logic        discard;
  logic [7:0]  frame_words;
  logic [6:0]  word_position;
  logic        index_bit3;
  logic        index_bit2;
  logic        index_bit1;
  logic        index_bit0;
  logic [11:0] frame_length;
  logic [7:0]  freed_sum;

  logic         word_stuck;
  logic         skid_valid;
  logic [4:0]   skid_client;
  logic [6:0]   skid_word;
  logic [127:0] skid_data;
  logic         desc_pending;
  logic [1:0]   desc_wait;
  logic         desc_accept;

  logic       discard_valid;
  logic [4:0] discard_client;
  logic [7:0] discard_words;
  logic       discard_desc;

  logic        commit_event;
  logic [7:0]  commit_event_words;
  logic        null_event;
  logic        discard_event;
  logic [12:0] committed_words;
  logic [8:0]  committed_desc;

  logic [2:0] credit_write_pointer;
  logic [2:0] credit_write_pointer_next;
  logic [2:0] credit_read_pointer;
  logic       credit_space;
  logic [ENTRY_BITS-1:0] credit_slot [4];
  logic [ENTRY_BITS-1:0] credit_entry;
  logic       push_discard;
  logic       push_report;
  logic       push;

  logic [CLIENTS-1:0] report_request;
  logic [CLIENTS-1:0] candidates;
  logic [CLIENTS-1:0] upper_candidates;
  logic [CLIENTS-1:0] pick;
  logic       arbitrate;
  logic       grant_valid;
  logic [4:0] grant_client;
  logic [4:0] last_grant;

  // reset terms
  assign line_reset = ~line_rst_n;
  assign crossing_reset = ~(line_rst_n & fab_rst_in_line_n);

  // Gray pointers keep their value for the first two cycles of a crossing
  // reset and clear on the third, so the fabric side is already in reset
  // when it sees them jump.
  always_ff @(posedge clk) begin
    reset_age <= {reset_age[0], crossing_reset};
  end

  assign gray_clear = crossing_reset & reset_age[0] & reset_age[1];

  // synchronize the pointers on the ungated clock
  sync_2ff #(.WIDTH(8)) u_write_sync (
    .clk(clk_ungated),
    .d  (fifo_write_gray),
    .q  (write_gray_sync)
  );

  sync_2ff #(.WIDTH(3)) u_credit_read_sync (
    .clk(clk_ungated),
    .d  (credit_read_gray),
    .q  (credit_read_sync)
  );

  // Wake comes from the synchronized FIFO pointers, compared on the ungated
  // clock, and from the region's own busy flag. Busy is frozen low while the
  // clock is off, which is safe because no free can arrive for a client with
  // nothing queued.
  always_ff @(posedge clk_ungated) begin
    fifo_pending <= write_gray_sync != fifo_read_gray;
    if (crossing_reset | fifo_pending | busy) begin
      wake_hold <= 2'd3;
    end else if (wake_hold != 2'd0) begin
      wake_hold <= wake_hold - 2'd1;
    end
    gate_open <= wake | crossing_reset;
  end

  assign wake = fifo_pending | busy | (wake_hold != 2'd0);

  // register frees from the encapsulator
  always_ff @(posedge clk) begin
    if (line_reset) begin
      free_valid_q <= 1'b0;
      start_valid_q <= 1'b0;
      abort_valid_q <= 1'b0;
    end else begin
      free_valid_q <= free_valid;
      start_valid_q <= frame_start_valid;
      abort_valid_q <= abort_desc_valid;
    end
    free_client_q <= free_client;
    free_words_q <= free_words;
    start_client_q <= frame_start_client;
    abort_client_q <= abort_desc_client;
  end

  // read the FIFO
  assign take = macro_valid & beat_accept;
  assign replay = macro_valid & ~beat_accept;
  assign commit_pointer_next = commit_pointer + {7'd0, take};

  // A word that finds the beat register full is dropped and read again, so
  // the reads run ahead without a skid buffer of their own.
  always_ff @(posedge clk) begin
    if (crossing_reset) begin
      write_pointer <= '0;
      issue_pointer <= '0;
      commit_pointer <= '0;
      fifo_read_enable <= 1'b0;
      macro_valid <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      write_pointer <= gray_to_binary8(write_gray_sync);
      if (replay) begin
        fifo_read_enable <= 1'b1;
        fifo_read_address <= commit_pointer[6:0];
        issue_pointer <= commit_pointer + 8'd1;
      end else if (issue_pointer != write_pointer) begin
        fifo_read_enable <= 1'b1;
        fifo_read_address <= issue_pointer[6:0];
        issue_pointer <= issue_pointer + 8'd1;
      end else begin
        fifo_read_enable <= 1'b0;
      end
      macro_valid <= fifo_read_enable & ~replay;
      commit_pointer <= commit_pointer_next;
      if (take) begin
        beat_valid <= 1'b1;
      end else if (beat_move) begin
        beat_valid <= 1'b0;
      end
    end

    if (gray_clear) begin
      fifo_read_gray <= '0;
    end else if (!crossing_reset) begin
      fifo_read_gray <= commit_pointer_next ^ {1'b0, commit_pointer_next[7:1]};
    end

    if (take) begin
      beat_data <= {fifo_read_high, fifo_read_low};
      beat_keep <= fifo_read_side[15:0];
      beat_last <= fifo_read_side[16];
      beat_client <= fifo_read_side[21:17];
    end
  end

  // look up the client
  assign start_b = ring_start[beat_client];
  assign count_b = ring_count[beat_client];
  assign desc_written_b = desc_written[beat_client];

  // classify the beat
  assign beat_null = beat_last & (beat_keep == 16'd0);
  assign contiguous = &(~beat_keep[15:1] | beat_keep[14:0]);
  assign beat_hole = beat_last ? (~beat_null & ~contiguous) : (beat_keep != 16'hFFFF);
  assign write_word = ~beat_hole & ~beat_null;
  assign commit = beat_last & ~beat_hole & ~(beat_null & (count_b == 7'd0));
  assign discard = beat_hole;

  // size the frame
  assign frame_words = {1'b0, count_b} + {7'd0, ~beat_null};
  assign word_position = start_b[6:0] + count_b;

  // find the last kept byte of a contiguous tkeep by binary search
  assign index_bit3 = beat_keep[8];
  assign index_bit2 = index_bit3 ? beat_keep[12] : beat_keep[4];
  assign index_bit1 = beat_keep[{index_bit3, index_bit2, 2'b10}];
  assign index_bit0 = beat_keep[{index_bit3, index_bit2, index_bit1, 1'b1}];
  assign frame_length = beat_null ? {1'b0, count_b, 4'd0}
    : ({1'b0, count_b, index_bit3, index_bit2, index_bit1, index_bit0} + 12'd1);

  // A beat moves on registered state alone, so q_wr_ready only steers the
  // output and skid registers. A last beat waits for the previous
  // descriptor to leave, and a hole for the previous discard.
  assign beat_move = beat_valid & ~crossing_reset & ~skid_valid
    & (~beat_last | ~desc_pending) & (~beat_hole | ~discard_valid);
  assign beat_accept = ~beat_valid | beat_move;

  // drive the queue word port
  assign word_stuck = q_wr_valid & ~q_wr_ready;

  always_ff @(posedge clk) begin
    if (line_reset) begin
      q_wr_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      if (!word_stuck) begin
        skid_valid <= 1'b0;
      end
    end else if (word_stuck) begin
      skid_valid <= beat_move & write_word;
    end else begin
      q_wr_valid <= beat_move & write_word;
    end

    if (skid_valid) begin
      if (!word_stuck) begin
        q_wr_client <= skid_client;
        q_wr_word <= skid_word;
        q_wr_data <= skid_data;
      end
    end else if (!word_stuck) begin
      q_wr_client <= beat_client;
      q_wr_word <= word_position;
      q_wr_data <= beat_data;
    end

    if (!skid_valid) begin
      skid_client <= beat_client;
      skid_word <= word_position;
      skid_data <= beat_data;
    end
  end

  // The descriptor counts the words still ahead of it and is offered one
  // cycle after the last of them is written, so a frame never becomes
  // eligible while its last word waits for a bank.
  assign q_desc_wr_valid = desc_pending & (desc_wait == 2'd0);
  assign desc_accept = q_desc_wr_valid & q_desc_wr_ready;

  always_ff @(posedge clk) begin
    if (line_reset) begin
      desc_pending <= 1'b0;
      desc_wait <= '0;
    end else if (beat_move & commit) begin
      desc_pending <= 1'b1;
      desc_wait <= {1'b0, word_stuck} + {1'b0, write_word};
    end else begin
      if (desc_accept) begin
        desc_pending <= 1'b0;
      end
      if ((desc_wait != 2'd0) & q_wr_valid & q_wr_ready) begin
        desc_wait <= desc_wait - 2'd1;
      end
    end

    if (beat_move & commit) begin
      q_desc_wr_client <= beat_client;
      q_desc_wr_index <= desc_written_b[2:0];
      q_desc_wr_data <= {5'd0, start_b[6:0], frame_words, frame_length};
    end
  end

  // The fabric side drops the rest of a frame after a hole, so the frame is
  // discarded at the hole. Its descriptor comes back here only when the
  // hole is in the last beat.
  always_ff @(posedge clk) begin
    if (crossing_reset) begin
      discard_valid <= 1'b0;
    end else if (beat_move & discard) begin
      discard_valid <= 1'b1;
    end else if (push_discard) begin
      discard_valid <= 1'b0;
    end

    if (beat_move & discard) begin
      discard_client <= beat_client;
      discard_words <= frame_words;
      discard_desc <= beat_last;
    end
  end

  // count status and queue occupancy a cycle later
  always_ff @(posedge clk) begin
    if (line_reset) begin
      commit_event <= 1'b0;
      null_event <= 1'b0;
      discard_event <= 1'b0;
      discarded_frames <= '0;
      null_beats <= '0;
      committed_words <= '0;
      committed_desc <= '0;
    end else begin
      commit_event <= beat_move & commit;
      null_event <= beat_move & beat_null;
      discard_event <= beat_move & discard;
      if (discard_event & (discarded_frames != 16'hFFFF)) begin
        discarded_frames <= discarded_frames + 16'd1;
      end
      if (null_event & (null_beats != 16'hFFFF)) begin
        null_beats <= null_beats + 16'd1;
      end
      committed_words <= committed_words
        + (commit_event ? {5'd0, commit_event_words} : 13'd0)
        - (free_valid_q ? {5'd0, free_words_q} : 13'd0);
      committed_desc <= committed_desc
        + {8'd0, commit_event}
        - {8'd0, start_valid_q}
        - {8'd0, abort_valid_q};
    end
    commit_event_words <= frame_words;
  end

  // decode the client of each event
  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      beat_here[c] = beat_move & (beat_client == 5'(c));
      free_here[c] = free_valid_q & (free_client_q == 5'(c));
      start_here[c] = start_valid_q & (start_client_q == 5'(c));
      abort_here[c] = abort_valid_q & (abort_client_q == 5'(c));
      report_here[c] = push_report & (grant_client == 5'(c));
    end
  end

  // update the client rings
  assign freed_sum = ring_freed[free_client_q] + free_words_q;

  // A hole rewinds its frame at once, and a crossing reset rewinds every
  // open frame. The crossing reset also presets the reported pointers to
  // 128 words and 8 descriptors below the committed ones, so the first
  // report after it carries the client's free space.
  always_ff @(posedge clk) begin
    for (int c = 0; c < CLIENTS; c++) begin
      if (crossing_reset) begin
        ring_count[c] <= '0;
      end else if (beat_here[c]) begin
        ring_count[c] <= (beat_last | beat_hole) ? 7'd0 : count_b + 7'd1;
      end

      if (line_reset) begin
        ring_start[c] <= '0;
        desc_written[c] <= '0;
        ring_freed[c] <= '0;
        desc_freed[c] <= '0;
        ring_reported[c] <= 8'h80;
        desc_reported[c] <= 4'h8;
        report_dirty[c] <= 1'b0;
      end else begin
        if (beat_here[c] & commit) begin
          ring_start[c] <= start_b + frame_words;
          desc_written[c] <= desc_written_b + 4'd1;
        end
        if (free_here[c]) begin
          ring_freed[c] <= freed_sum;
        end
        desc_freed[c] <= desc_freed[c] + {3'd0, start_here[c]} + {3'd0, abort_here[c]};
        if (crossing_reset) begin
          ring_reported[c] <= ring_start[c] ^ 8'h80;
          desc_reported[c] <= desc_written[c] ^ 4'h8;
        end else if (report_here[c]) begin
          ring_reported[c] <= ring_freed[c];
          desc_reported[c] <= desc_freed[c];
        end
        report_dirty[c] <= free_here[c] | start_here[c] | abort_here[c] | (report_dirty[c] & ~report_here[c]);
      end

      if (crossing_reset) begin
        report_absolute[c] <= 1'b1;
      end else if (report_here[c]) begin
        report_absolute[c] <= 1'b0;
      end
    end
  end

  // pick the next client to report
  assign report_request = report_dirty | report_absolute;
  assign candidates = report_request & ~(grant_valid ? (32'd1 << grant_client) : 32'd0);
  assign upper_candidates = candidates & ~((32'd2 << last_grant) - 32'd1);
  assign pick = lowest_one((upper_candidates != '0) ? upper_candidates : candidates);
  assign arbitrate = (~grant_valid | push_report) & (candidates != '0);

  always_ff @(posedge clk) begin
    if (crossing_reset) begin
      grant_valid <= 1'b0;
      last_grant <= LAST_CLIENT;
    end else if (arbitrate) begin
      grant_valid <= 1'b1;
      last_grant <= encode(pick);
    end else if (push_report) begin
      grant_valid <= 1'b0;
    end

    if (arbitrate) begin
      grant_client <= encode(pick);
    end
  end

  // push credit events
  assign credit_read_pointer = gray_to_binary3(credit_read_sync);
  assign credit_space = credit_write_pointer != {~credit_read_pointer[2], credit_read_pointer[1:0]};
  assign push_discard = discard_valid & credit_space;
  assign push_report = grant_valid & ~discard_valid & credit_space;
  assign push = push_discard | push_report;
  assign credit_write_pointer_next = credit_write_pointer + {2'd0, push};

  always_comb begin
    if (discard_valid) begin
      credit_entry = {1'b0, discard_client, discard_words, 3'd0, discard_desc};
    end else begin
      credit_entry = {report_absolute[grant_client], grant_client,
                      ring_freed[grant_client] - ring_reported[grant_client],
                      desc_freed[grant_client] - desc_reported[grant_client]};
    end
  end

  always_ff @(posedge clk) begin
    if (crossing_reset) begin
      credit_write_pointer <= '0;
    end else begin
      credit_write_pointer <= credit_write_pointer_next;
    end

    if (gray_clear) begin
      credit_write_gray <= '0;
    end else if (!crossing_reset) begin
      credit_write_gray <= credit_write_pointer_next ^ {1'b0, credit_write_pointer_next[2:1]};
    end

    if (push) begin
      credit_slot[credit_write_pointer[1:0]] <= credit_entry;
    end
  end

  assign credit_slots = {credit_slot[3], credit_slot[2], credit_slot[1], credit_slot[0]};

  // keep the region clocked while anything is queued or in flight
  always_ff @(posedge clk) begin
    if (line_reset) begin
      busy <= 1'b0;
    end else begin
      busy <= (committed_words != 13'd0) | (committed_desc != 9'd0) | (report_request != '0) | grant_valid
        | discard_valid | fifo_read_enable | macro_valid | beat_valid | q_wr_valid | skid_valid | desc_pending
        | commit_event | null_event | discard_event | free_valid_q | start_valid_q | abort_valid_q;
    end
  end

  // the queue wakes on a beat that can move in the next cycle
  assign beat_waiting = beat_valid;

  // check the region clock and the ring limits
  assert property (@(posedge clk_ungated) disable iff (line_reset !== 1'b0)
    (free_valid | frame_start_valid | abort_desc_valid) |-> gate_open);

  // Idle: FIFO empty as seen here, no beat or event in flight, no credit
  // report owed, and no word or descriptor of any client left in the rings.
  logic region_idle;

  assign region_idle = ~crossing_reset & (write_gray_sync == fifo_read_gray)
    & ~fifo_read_enable & ~macro_valid & ~beat_valid & ~q_wr_valid & ~skid_valid & ~desc_pending
    & ~discard_valid & ~grant_valid & (report_request == '0)
    & (committed_words == 13'd0) & (committed_desc == 9'd0)
    & ~commit_event & ~null_event & ~discard_event & ~free_valid_q & ~start_valid_q & ~abort_valid_q
    & ~free_valid & ~frame_start_valid & ~abort_desc_valid;

  // gate closed after 5 idle cycles
  assert property (@(posedge clk_ungated) disable iff (crossing_reset !== 1'b0)
    (region_idle && $past(region_idle, 1) && $past(region_idle, 2) && $past(region_idle, 3)
     && $past(region_idle, 4)) |=> !gate_enable);

  // gate open in every cycle after one in either reset
  assert property (@(posedge clk_ungated)
    (crossing_reset === 1'b1) |=> (gate_enable === 1'b1));

  assert property (@(posedge clk) disable iff (line_reset !== 1'b0)
    free_valid_q |-> committed_words >= {5'd0, free_words_q});

  assert property (@(posedge clk) disable iff (crossing_reset !== 1'b0)
    (beat_move & ~beat_last) |-> (count_b != 7'd127));

endmodule
