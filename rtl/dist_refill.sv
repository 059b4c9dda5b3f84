// Distributor read-ahead queue and window refill
module dist_refill
  import rosendale_gfp_pkg::*;
#(
  parameter int NUM_VCG = 16,
  parameter int TAG_BITS = 4
) (
  input  logic                              clk,
  input  logic                              rst_n,

  // decoded calendar words from the reader
  input  logic                              decode_valid,
  input  logic [LANES-1:0]                  decode_lane_valid,
  input  logic [LANES-1:0][4:0]             decode_lane_vcg,
  input  logic [LANES-1:0][2:0]             decode_lane_rank,
  input  logic [NUM_VCG-1:0][3:0]           decode_count,
  input  logic [TAG_BITS-1:0]               decode_tags,
  output logic [4:0]                        held_entries,

  // front of the read-ahead, taken by the request stage
  input  logic                              pop,
  input  logic                              restart,
  output logic                              front_valid,
  output logic [LANES-1:0]                  front_lane_valid,
  output logic [LANES-1:0][4:0]             front_lane_vcg,
  output logic [LANES-1:0][4:0]             front_lane_index,
  output logic [TAG_BITS-1:0]               front_tags,

  // readiness and flush
  output logic [NUM_VCG-1:0]                ready,
  input  logic [NUM_VCG-1:0]                lost,
  output logic                              flush_valid,
  output logic [4:0]                        flush_vcg,
  output logic [3:0]                        flush_unsent,
  input  logic                              flush_done_valid,
  input  logic [4:0]                        flush_done_vcg,

  // VCG FIFO memory read port and encapsulator events
  output logic                              vf_re,
  output logic [6:0]                        vf_raddr,
  output logic                              fifo_rd_valid,
  output logic [4:0]                        fifo_rd_vcg,
  input  logic                              fifo_wr_valid,
  input  logic [4:0]                        fifo_wr_vcg,
  input  logic [6:0]                        fifo_wr_address,
  input  logic                              fifo_wr_end,
  input  logic [2:0]                        fifo_wr_end_byte,

  // window write, one cycle after the memory read
  output logic                              window_write,
  output logic [4:0]                        window_vcg,
  output logic [1:0]                        window_slot,

  output logic                              refill_busy,
  output logic                              activity
);

  localparam int DEPTH = vcg_fifo_depth(NUM_VCG);
  localparam int QUEUE = READ_AHEAD;
  localparam int SPACE_LIMIT = WINDOW_BYTES - 8;

  function automatic logic [4:0] wrap_window(input logic [5:0] position);
    return (position >= 6'(WINDOW_BYTES)) ? 5'(position - 6'(WINDOW_BYTES)) : position[4:0];
  endfunction

  function automatic logic [NUM_VCG-1:0] lowest_one(input logic [NUM_VCG-1:0] bits);
    logic [NUM_VCG-1:0] result;
    logic found;
    result = '0;
    found = 1'b0;
    for (int v = 0; v < NUM_VCG; v++) begin
      if (bits[v] && !found) begin
        result[v] = 1'b1;
        found = 1'b1;
      end
    end
    return result;
  endfunction

  function automatic logic [4:0] encode(input logic [NUM_VCG-1:0] one_hot);
    logic [4:0] result;
    result = '0;
    for (int v = 0; v < NUM_VCG; v++) begin
      if (one_hot[v]) begin
        result = result | 5'(v);
      end
    end
    return result;
  endfunction

  // stage 3 registers
  logic                      s3_valid;
  logic [LANES-1:0]          s3_lane_valid;
  logic [LANES-1:0][4:0]     s3_lane_vcg;
  logic [LANES-1:0][2:0]     s3_lane_rank;
  logic [NUM_VCG-1:0][3:0]   s3_count;
  logic [TAG_BITS-1:0]       s3_tags;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= decode_valid & ~restart;
    end
  end

  always_ff @(posedge clk) begin
    if (decode_valid) begin
      s3_lane_valid <= decode_lane_valid;
      s3_lane_vcg <= decode_lane_vcg;
      s3_lane_rank <= decode_lane_rank;
      s3_count <= decode_count;
      s3_tags <= decode_tags;
    end
  end

  // per-VCG state
  logic [NUM_VCG-1:0][4:0] occupancy;
  logic [NUM_VCG-1:0][4:0] commit_pointer;
  logic [NUM_VCG-1:0][4:0] lookahead_pointer;
  logic [NUM_VCG-1:0][1:0] write_slot;
  logic [NUM_VCG-1:0][1:0] ahead;
  logic [NUM_VCG-1:0][3:0] fifo_count;
  logic [NUM_VCG-1:0][2:0] read_pointer;
  logic [NUM_VCG-1:0]      eligible;
  logic [NUM_VCG-1:0]      pending;
  logic [NUM_VCG-1:0]      flushing;

  // queue registers, entry 0 is the front
  logic [QUEUE-1:0]                         q_valid;
  logic [4:0]                               q_entries;
  logic [QUEUE-1:0][LANES-1:0]              q_lane_valid;
  logic [QUEUE-1:0][LANES-1:0][4:0]         q_lane_vcg;
  logic [QUEUE-1:0][LANES-1:0][4:0]         q_lane_index;
  logic [QUEUE-1:0][NUM_VCG-1:0][3:0]       q_count;
  logic [QUEUE-1:0][NUM_VCG-1:0]            q_uncovered;
  logic [QUEUE-1:0][TAG_BITS-1:0]           q_tags;

  // stage 3: byte index of each lane and new-word events
  logic [LANES-1:0][4:0]     new_lane_index;
  logic [NUM_VCG-1:0]        new_word;
  logic [NUM_VCG-1:0][4:0]   lookahead_next;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic [4:0] base;
      base = '0;
      for (int v = 0; v < NUM_VCG; v++) begin
        if (s3_lane_vcg[i] == 5'(v)) begin
          base = lookahead_pointer[v];
        end
      end
      new_lane_index[i] = wrap_window({1'b0, base} + {3'b000, s3_lane_rank[i]});
    end
    for (int v = 0; v < NUM_VCG; v++) begin
      logic [3:0] offset_sum;
      offset_sum = {1'b0, lookahead_pointer[v][2:0]} + s3_count[v];
      new_word[v] = s3_valid & (s3_count[v] != 4'd0)
                  & ((lookahead_pointer[v][2:0] == 3'd0) | (offset_sum > 4'd8));
      lookahead_next[v] = wrap_window({1'b0, lookahead_pointer[v]} + {2'b00, s3_count[v]});
    end
  end

  // deadline levels: an uncovered new word at or before entry j
  logic [QUEUE-1:0][NUM_VCG-1:0] due_by;
  logic [QUEUE-1:0][NUM_VCG-1:0] first_uncovered;
  logic [NUM_VCG-1:0]            any_uncovered;

  always_comb begin
    for (int j = 0; j < QUEUE; j++) begin
      if (j == 0) begin
        due_by[j] = q_uncovered[j];
        first_uncovered[j] = q_uncovered[j];
      end else begin
        due_by[j] = due_by[j-1] | q_uncovered[j];
        first_uncovered[j] = q_uncovered[j] & ~due_by[j-1];
      end
    end
    any_uncovered = due_by[QUEUE-1];
  end

  // pick the eligible VCG with the earliest deadline, lowest number first
  // Without a deadline in the read-ahead, the VCG with the fewest words
  // fetched beyond it comes first, because it will need the next word soonest.
  // The levels are ordered by a prefix OR rather than a chain of muxes.
  localparam int LEVELS = QUEUE + 4;

  logic [LEVELS-1:0][NUM_VCG-1:0] level_pick;
  logic [LEVELS-1:0]              level_any;
  logic [LEVELS-1:0]              level_first;
  logic [NUM_VCG-1:0]             pick;
  logic                           pick_valid;

  always_comb begin
    for (int j = 0; j < QUEUE; j++) begin
      level_pick[j] = lowest_one(eligible & due_by[j]);
      level_any[j] = |(eligible & due_by[j]);
    end
    for (int a = 0; a < 4; a++) begin
      logic [NUM_VCG-1:0] spare;
      for (int v = 0; v < NUM_VCG; v++) begin
        spare[v] = eligible[v] & (ahead[v] <= 2'(a));
      end
      level_pick[QUEUE+a] = lowest_one(spare);
      level_any[QUEUE+a] = |spare;
    end
    for (int j = 0; j < LEVELS; j++) begin
      level_first[j] = level_any[j];
      for (int k = 0; k < j; k++) begin
        level_first[j] = level_first[j] & ~level_any[k];
      end
    end
    pick = '0;
    for (int j = 0; j < LEVELS; j++) begin
      pick = pick | (level_pick[j] & {NUM_VCG{level_first[j]}});
    end
    pick_valid = |eligible;
  end

  // words fetched ahead of the read-ahead tail
  logic [NUM_VCG-1:0]      insert_uncovered;
  logic [NUM_VCG-1:0][1:0] ahead_next;

  always_comb begin
    for (int v = 0; v < NUM_VCG; v++) begin
      logic covers_tail;
      logic none_ahead;
      logic increment;
      logic decrement;
      covers_tail = pick[v] & ~any_uncovered[v];
      none_ahead = (ahead[v] == 2'd0);
      insert_uncovered[v] = new_word[v] & none_ahead & ~covers_tail;
      increment = covers_tail & ~new_word[v];
      decrement = new_word[v] & ~none_ahead & ~covers_tail;
      if (increment) begin
        ahead_next[v] = ahead[v] + 2'd1;
      end else if (decrement) begin
        ahead_next[v] = ahead[v] - 2'd1;
      end else begin
        ahead_next[v] = ahead[v];
      end
    end
  end

  // flush issue, one VCG at a time
  logic               flush_issue;
  logic [NUM_VCG-1:0] flush_one;
  logic [NUM_VCG-1:0] flush_done_one;
  logic [NUM_VCG-1:0] write_one;

  always_comb begin
    flush_issue = (|pending) & ~(|flushing);
    flush_one = flush_issue ? lowest_one(pending) : '0;
    for (int v = 0; v < NUM_VCG; v++) begin
      flush_done_one[v] = flush_done_valid & (flush_done_vcg == 5'(v));
      write_one[v] = fifo_wr_valid & (fifo_wr_vcg == 5'(v)) & ~flushing[v];
    end
  end

  // commit of the popped beat, worked out before pop is known
  logic [NUM_VCG-1:0][4:0] occupancy_popped;
  logic [NUM_VCG-1:0][4:0] commit_popped;

  always_comb begin
    for (int v = 0; v < NUM_VCG; v++) begin
      occupancy_popped[v] = occupancy[v] - {1'b0, q_count[0][v]};
      commit_popped[v] = wrap_window({1'b0, commit_pointer[v]} + {2'b00, q_count[0][v]});
    end
  end

  // per-VCG next state, with eligibility worked out for both pick outcomes
  logic [NUM_VCG-1:0][4:0] occupancy_next;
  logic [NUM_VCG-1:0][4:0] commit_next;
  logic [NUM_VCG-1:0][3:0] fifo_next;
  logic [NUM_VCG-1:0]      eligible_next;
  logic [NUM_VCG-1:0]      pending_next;
  logic [NUM_VCG-1:0]      flushing_next;

  always_comb begin
    for (int v = 0; v < NUM_VCG; v++) begin
      logic [4:0] occupancy_base;
      logic [3:0] fifo_base;
      logic       eligible_hold;
      logic       eligible_picked;
      occupancy_base = pop ? occupancy_popped[v] : occupancy[v];
      fifo_base = fifo_count[v] + {3'b000, write_one[v]};
      pending_next[v] = (pending[v] | lost[v]) & ~flush_one[v];
      flushing_next[v] = (flushing[v] | flush_one[v]) & ~flush_done_one[v];
      eligible_hold = (pop ? (occupancy_popped[v] <= 5'(SPACE_LIMIT))
                           : (occupancy[v] <= 5'(SPACE_LIMIT)))
                    & (fifo_base != 4'd0);
      eligible_picked = (pop ? ({1'b0, occupancy_popped[v]} + 6'd8 <= 6'(SPACE_LIMIT))
                             : ({1'b0, occupancy[v]} + 6'd8 <= 6'(SPACE_LIMIT)))
                      & (fifo_base != 4'd1);
      eligible_next[v] = (pick[v] ? eligible_picked : eligible_hold)
                       & ~pending_next[v] & ~flushing_next[v] & ~flush_done_one[v];
      occupancy_next[v] = pick[v] ? occupancy_base + 5'd8 : occupancy_base;
      fifo_next[v] = pick[v] ? fifo_base - 4'd1 : fifo_base;
      commit_next[v] = pop ? commit_popped[v] : commit_pointer[v];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
      commit_pointer <= '0;
      lookahead_pointer <= '0;
      write_slot <= '0;
      ahead <= '0;
      fifo_count <= '0;
      read_pointer <= '0;
      eligible <= '0;
      pending <= '0;
      flushing <= '0;
      ready <= '0;
    end else begin
      pending <= pending_next;
      flushing <= flushing_next;
      eligible <= eligible_next;
      for (int v = 0; v < NUM_VCG; v++) begin
        logic [2:0] offset;
        logic [4:0] kept;
        logic [1:0] rewound;

        // A restart never pops, so the rewind starts from the registered
        // pointers and only the pick is added.
        offset = commit_pointer[v][2:0];
        kept = pick[v] ? occupancy[v] + 5'd8 : occupancy[v];
        rewound = 2'((6'(kept) + 6'(offset)) >> 3) - 2'(offset != 3'd0);

        if (flush_one[v]) begin
          occupancy[v] <= '0;
          commit_pointer[v] <= '0;
          lookahead_pointer[v] <= '0;
          write_slot[v] <= '0;
          ahead[v] <= '0;
        end else begin
          occupancy[v] <= occupancy_next[v];
          commit_pointer[v] <= commit_next[v];
          if (pick[v]) begin
            write_slot[v] <= (write_slot[v] == 2'(WINDOW_WORDS - 1)) ? 2'd0 : write_slot[v] + 2'd1;
          end

          // A realignment drops the read-ahead, so the read-ahead pointer
          // falls back to the commit pointer and the fetched words ahead of
          // it are counted again.
          if (restart) begin
            lookahead_pointer[v] <= commit_pointer[v];
            ahead[v] <= rewound;
          end else begin
            if (s3_valid) begin
              lookahead_pointer[v] <= lookahead_next[v];
            end
            ahead[v] <= ahead_next[v];
          end
        end

        if (flush_done_one[v]) begin
          fifo_count[v] <= '0;
          read_pointer[v] <= '0;
        end else begin
          fifo_count[v] <= fifo_next[v];
          if (pick[v]) begin
            read_pointer[v] <= (read_pointer[v] == 3'(DEPTH - 1)) ? 3'd0 : read_pointer[v] + 3'd1;
          end
        end

        if (lost[v]) begin
          ready[v] <= 1'b0;
        end else if ((occupancy[v] == 5'(WINDOW_BYTES)) && (fifo_count[v] == 4'(DEPTH))
                     && !pending[v] && !flushing[v]) begin
          ready[v] <= 1'b1;
        end
      end
    end
  end

  // queue shift, insert and cover
  logic [4:0] insert_position;
  logic       queue_rst_n;

  // The read-ahead takes its reset from a local copy a cycle late, because the
  // block reset reaches it late through its buffer tree. Nothing enters the
  // read-ahead in the first cycles after reset, so the extra cycle is harmless.
  always_ff @(posedge clk) begin
    queue_rst_n <= rst_n;
  end

  assign insert_position = q_entries - {4'd0, pop};

  always_ff @(posedge clk) begin
    if (!queue_rst_n || restart) begin
      q_valid <= '0;
      q_entries <= '0;
      q_uncovered <= '0;
    end else begin
      q_entries <= insert_position + {4'd0, s3_valid};
      for (int j = 0; j < QUEUE; j++) begin
        logic [NUM_VCG-1:0] kept_here;
        logic [NUM_VCG-1:0] kept_next;
        kept_here = q_uncovered[j] & ~(pick & first_uncovered[j]) & ~flush_one;
        if (j + 1 < QUEUE) begin
          kept_next = q_uncovered[j+1] & ~(pick & first_uncovered[j+1]) & ~flush_one;
        end else begin
          kept_next = '0;
        end
        if (s3_valid && insert_position == 5'(j)) begin
          q_valid[j] <= 1'b1;
          q_uncovered[j] <= insert_uncovered;
        end else if (pop) begin
          q_valid[j] <= (j + 1 < QUEUE) ? q_valid[(j+1)%QUEUE] : 1'b0;
          q_uncovered[j] <= kept_next;
        end else begin
          q_uncovered[j] <= kept_here;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < QUEUE; j++) begin
      if (s3_valid && insert_position == 5'(j)) begin
        q_lane_valid[j] <= s3_lane_valid;
        q_lane_vcg[j] <= s3_lane_vcg;
        q_lane_index[j] <= new_lane_index;
        q_count[j] <= s3_count;
        q_tags[j] <= s3_tags;
      end else if (pop && (j + 1 < QUEUE)) begin
        q_lane_valid[j] <= q_lane_valid[(j+1)%QUEUE];
        q_lane_vcg[j] <= q_lane_vcg[(j+1)%QUEUE];
        q_lane_index[j] <= q_lane_index[(j+1)%QUEUE];
        q_count[j] <= q_count[(j+1)%QUEUE];
        q_tags[j] <= q_tags[(j+1)%QUEUE];
      end
    end
  end

  assign held_entries = q_entries + {4'd0, s3_valid};
  assign front_valid = q_valid[0];
  assign front_lane_valid = q_lane_valid[0];
  assign front_lane_vcg = q_lane_vcg[0];
  assign front_lane_index = q_lane_index[0];
  assign front_tags = q_tags[0];

  // memory read and window write pipeline
  logic [NUM_VCG-1:0][6:0] read_address;
  logic [6:0]              pick_address;
  logic [1:0]              pick_slot;

  always_comb begin
    pick_address = '0;
    pick_slot = '0;
    for (int v = 0; v < NUM_VCG; v++) begin
      read_address[v] = 7'(v * DEPTH) + 7'(read_pointer[v]);
      if (pick[v]) begin
        pick_address = pick_address | read_address[v];
        pick_slot = pick_slot | write_slot[v];
      end
    end
  end

  logic       read_valid;
  logic [4:0] read_vcg;
  logic [1:0] read_slot;
  logic [6:0] read_address_q;
  logic       land_valid;
  logic [4:0] land_vcg;
  logic [1:0] land_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      land_valid <= 1'b0;
      flush_valid <= 1'b0;
    end else begin
      read_valid <= pick_valid;
      land_valid <= read_valid;
      flush_valid <= flush_issue;
    end
  end

  always_ff @(posedge clk) begin
    read_vcg <= encode(pick);
    read_slot <= pick_slot;
    read_address_q <= pick_address;
    land_vcg <= read_vcg;
    land_slot <= read_slot;
    flush_vcg <= encode(flush_one);
  end

  assign vf_re = read_valid;
  assign vf_raddr = read_address_q;
  assign fifo_rd_valid = read_valid;
  assign fifo_rd_vcg = read_vcg;
  assign window_write = land_valid;
  assign window_vcg = land_vcg;
  assign window_slot = land_slot;

  // Frame ends not yet sent. Each word holds at most one, because a client
  // frame is at least 13 bytes long. A FIFO word's mark moves to its window
  // word when it is read, and the window's share counts only ends at or
  // after the commit pointer. The count is registered for each VCG and read
  // when the VCG's flush is issued, a full calendar cycle after its last
  // beat, so it has long been steady by then.
  localparam int FIFO_WORDS = NUM_VCG * DEPTH;

  logic [FIFO_WORDS-1:0]                     fifo_end;
  logic [FIFO_WORDS-1:0][2:0]                fifo_end_byte;
  logic                                      read_in_fifo;
  logic                                      read_end;
  logic [2:0]                                read_end_byte;
  logic [NUM_VCG-1:0][WINDOW_WORDS-1:0]      window_end;
  logic [NUM_VCG-1:0][WINDOW_WORDS-1:0][2:0] window_end_byte;
  logic [NUM_VCG-1:0][3:0]                   unsent;

  // read the marks of the word being read; addresses past the VCGs' words hold none
  assign read_in_fifo = {1'b0, read_address_q} < 8'(FIFO_WORDS);
  assign read_end = read_in_fifo ? fifo_end[read_address_q] : 1'b0;
  assign read_end_byte = read_in_fifo ? fifo_end_byte[read_address_q] : 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_end <= '0;
      window_end <= '0;
    end else begin
      for (int a = 0; a < FIFO_WORDS; a++) begin
        if (flush_done_one[a / DEPTH]) begin
          fifo_end[a] <= 1'b0;
        end else if (fifo_wr_valid && !flushing[a / DEPTH] && fifo_wr_address == 7'(a)) begin
          fifo_end[a] <= fifo_wr_end;
        end else if (read_valid && read_address_q == 7'(a)) begin
          fifo_end[a] <= 1'b0;
        end
      end
      for (int v = 0; v < NUM_VCG; v++) begin
        for (int w = 0; w < WINDOW_WORDS; w++) begin
          if (flush_one[v]) begin
            window_end[v][w] <= 1'b0;
          end else if (read_valid && read_vcg == 5'(v) && read_slot == 2'(w)) begin
            window_end[v][w] <= read_end;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < FIFO_WORDS; a++) begin
      if (fifo_wr_valid && fifo_wr_end && fifo_wr_address == 7'(a)) begin
        fifo_end_byte[a] <= fifo_wr_end_byte;
      end
    end
    if (read_valid) begin
      window_end_byte[read_vcg][read_slot] <= read_end_byte;
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < NUM_VCG; v++) begin
      logic [3:0] count;
      count = '0;
      for (int d = 0; d < DEPTH; d++) begin
        count = count + 4'(fifo_end[v * DEPTH + d]);
      end
      for (int w = 0; w < WINDOW_WORDS; w++) begin
        logic [5:0] position;
        logic [5:0] distance;
        position = 6'(8 * w) + 6'(window_end_byte[v][w]);
        distance = (position >= 6'(commit_pointer[v])) ? position - 6'(commit_pointer[v])
                                                       : position + 6'(WINDOW_BYTES) - 6'(commit_pointer[v]);
        count = count + 4'(window_end[v][w] & (distance < 6'(occupancy[v])));
      end
      unsent[v] <= count;
    end
  end

  always_ff @(posedge clk) begin
    logic [3:0] selected;
    selected = '0;
    for (int v = 0; v < NUM_VCG; v++) begin
      selected = selected | (unsent[v] & {4{flush_one[v]}});
    end
    flush_unsent <= selected;
  end

  assign refill_busy = (|eligible) | (|pending) | (|flushing);
  assign activity = refill_busy | read_valid | land_valid | s3_valid | flush_valid;

  // a beat whose word was never fetched runs its window dry
  a_window_fetched : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    pop |-> (front_valid && (q_uncovered[0] == '0))
  );

  a_queue_room : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    s3_valid |-> (insert_position < 5'(QUEUE))
  );

  a_fifo_word : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    pick_valid |-> ((pick & ~eligible) == '0)
  );

endmodule
