// Encapsulator
module encap
  import rosendale_gfp_pkg::*;
#(
  parameter int NUM_VCG = 16
) (
  input  logic                  clk,
  input  logic                  clk_ungated,
  input  logic                  rst_n,
  input  logic                  gate_open,

  // distributor
  input  logic                  fifo_rd_valid,
  input  logic [4:0]            fifo_rd_vcg,
  output logic                  fifo_wr_valid,
  output logic [4:0]            fifo_wr_vcg,
  output logic [6:0]            fifo_wr_address,
  output logic                  fifo_wr_end,
  output logic [2:0]            fifo_wr_end_byte,
  input  logic                  flush_valid,
  input  logic [4:0]            flush_vcg,
  input  logic [3:0]            flush_unsent,
  output logic                  flush_done_valid,
  output logic [4:0]            flush_done_vcg,
  input  logic                  refill_busy,
  output logic                  encap_active,

  // VCG FIFO memory write port
  output logic                  vf_we,
  output logic [6:0]            vf_waddr,
  output logic [63:0]           vf_wdata,

  // queue read port
  output logic                  q_rd_valid,
  output logic [4:0]            q_rd_client,
  output logic [6:0]            q_rd_word,
  output logic                  q_rd_pair,
  input  logic [255:0]          q_rd_data,

  // scheduler
  output logic [NUM_VCG-1:0]    next_req,
  input  logic                  next_valid,
  input  logic [4:0]            next_vcg,
  input  logic [4:0]            next_client,
  input  logic [11:0]           next_len,
  input  logic [7:0]            next_words,
  input  logic [6:0]            next_start,
  input  logic                  next_coming,
  output logic                  frame_start_valid,
  output logic [4:0]            frame_start_client,
  output logic                  frame_done_valid,
  output logic [4:0]            frame_done_client,

  // ring words released
  output logic                  free_valid,
  output logic [4:0]            free_client,
  output logic [7:0]            free_words,

  output logic [15:0]           aborted_frames,
  output logic                  queue_wake,
  output logic                  wake
);

  localparam int DEPTH = vcg_fifo_depth(NUM_VCG);
  localparam int WAIT_STAGES = (Q_RD_LATENCY > 1) ? Q_RD_LATENCY - 1 : 1;
  localparam logic [3:0] HEADER_BYTES = 4'd12;
  localparam logic [3:0] IDLE_BYTES = 4'd4;

  function automatic logic [15:0] hec(input logic [15:0] data);
    logic [15:0] crc;
    logic        feedback;
    crc = '0;
    for (int b = 15; b >= 0; b--) begin
      feedback = crc[15] ^ data[b];
      crc = {crc[14:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 16'h1021;
      end
    end
    return crc;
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

  function automatic logic [3:0] min4(input logic [3:0] a, input logic [3:0] b);
    return (a < b) ? a : b;
  endfunction

  // GFP header byte at index 0..11 of a client frame
  function automatic logic [7:0] header_byte(input logic [3:0] index, input logic [15:0] pli,
                                             input logic [15:0] chec, input logic [4:0] client,
                                             input logic [15:0] ehec);
    logic [15:0] thec;
    thec = hec(GFP_TYPE);
    case (index)
      4'd0: return pli[15:8] ^ CORE_HEADER_MASK[31:24];
      4'd1: return pli[7:0] ^ CORE_HEADER_MASK[23:16];
      4'd2: return chec[15:8] ^ CORE_HEADER_MASK[15:8];
      4'd3: return chec[7:0] ^ CORE_HEADER_MASK[7:0];
      4'd4: return GFP_TYPE[15:8];
      4'd5: return GFP_TYPE[7:0];
      4'd6: return thec[15:8];
      4'd7: return thec[7:0];
      4'd8: return {3'b000, client};
      4'd9: return 8'h00;
      4'd10: return ehec[15:8];
      default: return ehec[7:0];
    endcase
  endfunction

  function automatic logic [7:0] idle_byte(input logic [1:0] index);
    case (index)
      2'd0: return CORE_HEADER_MASK[31:24];
      2'd1: return CORE_HEADER_MASK[23:16];
      2'd2: return CORE_HEADER_MASK[15:8];
      default: return CORE_HEADER_MASK[7:0];
    endcase
  endfunction

  // per-VCG context: current element, next picked frame, FIFO occupancy
  logic [NUM_VCG-1:0]        cur_frame;
  logic [NUM_VCG-1:0][3:0]   cur_header;
  logic [NUM_VCG-1:0][11:0]  cur_payload;
  logic [NUM_VCG-1:0][4:0]   cur_client;
  logic [NUM_VCG-1:0][11:0]  cur_len;
  logic [NUM_VCG-1:0][6:0]   cur_word;
  logic [NUM_VCG-1:0][3:0]   cur_offset;
  logic [NUM_VCG-1:0][7:0]   cur_words_left;
  logic [NUM_VCG-1:0]        next_held;
  logic [NUM_VCG-1:0][4:0]   held_client;
  logic [NUM_VCG-1:0][11:0]  held_len;
  logic [NUM_VCG-1:0][7:0]   held_words;
  logic [NUM_VCG-1:0][6:0]   held_start;
  logic [NUM_VCG-1:0][3:0]   occupancy;
  logic [NUM_VCG-1:0][2:0]   write_pointer;
  logic [NUM_VCG-1:0]        flush_hold;

  // flush from the distributor, registered before any use
  logic               flush_now;
  logic [4:0]         flush_now_vcg;
  logic [3:0]         flush_now_unsent;
  logic [NUM_VCG-1:0] flush_one;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_now <= 1'b0;
      flush_one <= '0;
    end else begin
      flush_now <= flush_valid;
      for (int v = 0; v < NUM_VCG; v++) begin
        flush_one[v] <= flush_valid & (flush_vcg == 5'(v));
      end
    end
  end

  always_ff @(posedge clk) begin
    flush_now_vcg <= flush_vcg;
    flush_now_unsent <= flush_unsent;
  end

  // select: replacement of the word just read, else background fill
  logic [NUM_VCG-1:0] read_one;
  logic [NUM_VCG-1:0] room;
  logic [NUM_VCG-1:0] select;
  logic               select_valid;

  always_comb begin
    for (int v = 0; v < NUM_VCG; v++) begin
      read_one[v] = fifo_rd_valid & (fifo_rd_vcg == 5'(v));
      room[v] = (occupancy[v] < 4'(DEPTH)) & ~flush_hold[v] & ~flush_one[v];
    end
    select = (|(read_one & ~flush_one)) ? (read_one & ~flush_one) : lowest_one(room);
    select_valid = |select;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
      write_pointer <= '0;
    end else begin
      for (int v = 0; v < NUM_VCG; v++) begin
        if (flush_one[v]) begin
          occupancy[v] <= '0;
          write_pointer[v] <= '0;
        end else begin
          occupancy[v] <= occupancy[v] + 4'(select[v]) - 4'(read_one[v]);
          if (select[v]) begin
            write_pointer[v] <= (write_pointer[v] == 3'(DEPTH - 1)) ? 3'd0 : write_pointer[v] + 3'd1;
          end
        end
      end
    end
  end

  // The context stage works one cycle after the select, so the select is
  // registered as a one-hot vector. A word of a VCG flushed in that cycle is
  // dropped there.
  logic               c_valid;
  logic [NUM_VCG-1:0] c_select;
  logic [4:0]         c_vcg;
  logic [6:0]         c_address;
  logic               c_live;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_select <= '0;
    end else begin
      c_valid <= select_valid;
      c_select <= select;
    end
  end

  always_ff @(posedge clk) begin
    logic [6:0] address;
    address = '0;
    for (int v = 0; v < NUM_VCG; v++) begin
      if (select[v]) begin
        address = address | (7'(v * DEPTH) + 7'(write_pointer[v]));
      end
    end
    c_vcg <= encode(select);
    c_address <= address;
  end

  assign c_live = c_valid & ~(|(c_select & flush_one));

  // context of the selected VCG
  logic        s_frame;
  logic [3:0]  s_header;
  logic [11:0] s_payload;
  logic [4:0]  s_client;
  logic [11:0] s_len;
  logic [6:0]  s_word;
  logic [3:0]  s_offset;
  logic [7:0]  s_words_left;
  logic        s_held;
  logic [4:0]  s_held_client;
  logic [11:0] s_held_len;
  logic [7:0]  s_held_words;
  logic [6:0]  s_held_start;

  always_comb begin
    s_frame = 1'b0;
    s_header = '0;
    s_payload = '0;
    s_client = '0;
    s_len = '0;
    s_word = '0;
    s_offset = '0;
    s_words_left = '0;
    s_held = 1'b0;
    s_held_client = '0;
    s_held_len = '0;
    s_held_words = '0;
    s_held_start = '0;
    for (int v = 0; v < NUM_VCG; v++) begin
      s_frame = s_frame | (cur_frame[v] & c_select[v]);
      s_header = s_header | (cur_header[v] & {4{c_select[v]}});
      s_payload = s_payload | (cur_payload[v] & {12{c_select[v]}});
      s_client = s_client | (cur_client[v] & {5{c_select[v]}});
      s_len = s_len | (cur_len[v] & {12{c_select[v]}});
      s_word = s_word | (cur_word[v] & {7{c_select[v]}});
      s_offset = s_offset | (cur_offset[v] & {4{c_select[v]}});
      s_words_left = s_words_left | (cur_words_left[v] & {8{c_select[v]}});
      s_held = s_held | (next_held[v] & c_select[v]);
      s_held_client = s_held_client | (held_client[v] & {5{c_select[v]}});
      s_held_len = s_held_len | (held_len[v] & {12{c_select[v]}});
      s_held_words = s_held_words | (held_words[v] & {8{c_select[v]}});
      s_held_start = s_held_start | (held_start[v] & {7{c_select[v]}});
    end
  end

  // word layout: header bytes, payload bytes, then the next element
  logic [3:0]  lay_header;
  logic [3:0]  lay_payload;
  logic [3:0]  lay_used;
  logic [3:0]  lay_next;
  logic        element_ends;
  logic        take_frame;
  logic        fill_idle;
  logic        frame_ends;
  logic [4:0]  offset_sum;
  logic        word_crossed;
  logic        last_partial;
  logic [3:0]  header_start;

  always_comb begin
    lay_header = min4(s_header, 4'd8);
    if (s_frame && (s_payload < 12'(4'd8 - lay_header))) begin
      lay_payload = s_payload[3:0];
    end else if (s_frame) begin
      lay_payload = 4'd8 - lay_header;
    end else begin
      lay_payload = 4'd0;
    end
    lay_used = lay_header + lay_payload;
    lay_next = 4'd8 - lay_used;
    element_ends = (s_header <= 4'd8) & (~s_frame | (s_payload <= 12'(4'd8 - lay_header)));
    take_frame = element_ends & (lay_next != 4'd0) & s_held;
    fill_idle = element_ends & (lay_next != 4'd0) & ~s_held;
    frame_ends = s_frame & element_ends & ((s_header != 4'd0) | (s_payload != 12'd0));
    offset_sum = {1'b0, s_offset} + {1'b0, lay_payload};
    word_crossed = s_frame & offset_sum[4];
    last_partial = frame_ends & (offset_sum[3:0] != 4'd0);
    header_start = (s_frame ? HEADER_BYTES : IDLE_BYTES) - s_header;
  end

  // context update, a one-cycle loop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_frame <= '0;
      cur_header <= {NUM_VCG{IDLE_BYTES}};
      cur_payload <= '0;
      next_held <= '0;
    end else begin
      for (int v = 0; v < NUM_VCG; v++) begin
        if (flush_one[v]) begin
          cur_frame[v] <= 1'b0;
          cur_header[v] <= IDLE_BYTES;
          cur_payload[v] <= '0;
        end else if (c_select[v]) begin
          if (take_frame) begin
            cur_frame[v] <= 1'b1;
            cur_header[v] <= HEADER_BYTES - lay_next;
            cur_payload[v] <= s_held_len;
          end else if (fill_idle) begin
            cur_frame[v] <= 1'b0;
            cur_header[v] <= (lay_next[1:0] == 2'd0) ? 4'd0 : 4'd4 - {2'b00, lay_next[1:0]};
            cur_payload[v] <= '0;
          end else begin
            cur_header[v] <= s_header - lay_header;
            cur_payload[v] <= s_payload - 12'(lay_payload);
          end
        end

        // A pick that arrives with the flush is kept for the restart.
        if (next_valid && (next_vcg == 5'(v))) begin
          next_held[v] <= 1'b1;
        end else if (flush_one[v]) begin
          next_held[v] <= 1'b0;
        end else if (c_select[v] && take_frame) begin
          next_held[v] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < NUM_VCG; v++) begin
      if (c_select[v] && take_frame) begin
        cur_client[v] <= s_held_client;
        cur_len[v] <= s_held_len;
        cur_word[v] <= s_held_start;
        cur_offset[v] <= '0;
        cur_words_left[v] <= s_held_words;
      end else if (c_select[v] && s_frame) begin
        cur_offset[v] <= offset_sum[3:0];
        if (word_crossed) begin
          cur_word[v] <= s_word + 7'd1;
        end
        cur_words_left[v] <= s_words_left - 8'(word_crossed) - 8'(last_partial);
      end
      if (next_valid && (next_vcg == 5'(v))) begin
        held_client[v] <= next_client;
        held_len[v] <= next_len;
        held_words[v] <= next_words;
        held_start[v] <= next_start;
      end
    end
  end

  assign next_req = ~next_held & ~flush_hold;

  // queue read for this word's payload
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_rd_valid <= 1'b0;
    end else begin
      q_rd_valid <= c_live & (lay_payload != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    q_rd_client <= s_client;
    q_rd_word <= s_word;
    q_rd_pair <= offset_sum > 5'd16;
  end

  // stage 1: layout registers
  logic        e1_valid;
  logic [4:0]  e1_vcg;
  logic [6:0]  e1_address;
  logic [3:0]  e1_header;
  logic [3:0]  e1_used;
  logic        e1_frame;
  logic [3:0]  e1_start;
  logic        e1_new_frame;
  logic        e1_new_idle;
  logic [11:0] e1_len;
  logic [4:0]  e1_client;
  logic [11:0] e1_new_len;
  logic [4:0]  e1_new_client;
  logic [3:0]  e1_offset;
  logic        e1_end;
  function automatic logic killed(input logic [4:0] stage_vcg, input logic flush,
                                  input logic [4:0] flushed);
    return flush & (stage_vcg == flushed);
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
    end else begin
      e1_valid <= c_live;
    end
  end

  always_ff @(posedge clk) begin
    e1_vcg <= c_vcg;
    e1_address <= c_address;
    e1_header <= lay_header;
    e1_used <= lay_used;
    e1_frame <= s_frame;
    e1_start <= header_start;
    e1_new_frame <= take_frame;
    e1_new_idle <= fill_idle;
    e1_len <= s_len;
    e1_client <= s_client;
    e1_new_len <= s_held_len;
    e1_new_client <= s_held_client;
    e1_offset <= s_offset;
    e1_end <= frame_ends;
  end

  // stage 1: header checks
  logic        e2_valid;
  logic [4:0]  e2_vcg;
  logic [6:0]  e2_address;
  logic [3:0]  e2_header;
  logic [3:0]  e2_used;
  logic        e2_frame;
  logic [3:0]  e2_start;
  logic        e2_new_frame;
  logic        e2_new_idle;
  logic [4:0]  e2_client;
  logic [4:0]  e2_new_client;
  logic [3:0]  e2_offset;
  logic        e2_end;
  logic [15:0] e2_pli;
  logic [15:0] e2_new_pli;
  logic [15:0] e2_chec;
  logic [15:0] e2_new_chec;
  logic [15:0] e2_ehec;
  logic [15:0] e2_new_ehec;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e2_valid <= 1'b0;
    end else begin
      e2_valid <= e1_valid & ~killed(e1_vcg, flush_now, flush_now_vcg);
    end
  end

  always_ff @(posedge clk) begin
    logic [15:0] pli;
    logic [15:0] new_pli;
    pli = 16'(e1_len) + 16'd8;
    new_pli = 16'(e1_new_len) + 16'd8;
    e2_vcg <= e1_vcg;
    e2_address <= e1_address;
    e2_header <= e1_header;
    e2_used <= e1_used;
    e2_frame <= e1_frame;
    e2_start <= e1_start;
    e2_new_frame <= e1_new_frame;
    e2_new_idle <= e1_new_idle;
    e2_client <= e1_client;
    e2_new_client <= e1_new_client;
    e2_offset <= e1_offset;
    e2_end <= e1_end;
    e2_pli <= pli;
    e2_new_pli <= new_pli;
    e2_chec <= hec(pli);
    e2_new_chec <= hec(new_pli);
    e2_ehec <= hec({3'b000, e1_client, 8'h00});
    e2_new_ehec <= hec({3'b000, e1_new_client, 8'h00});
  end

  // stage 2: place header and idle bytes, mark payload and scrambled bytes
  logic [63:0]     place_bytes;
  logic [7:0]      place_payload;
  logic [7:0][4:0] place_index;
  logic [7:0][2:0] place_high;
  logic [7:0][7:0] place_low;
  logic [3:0]      scramble_first;
  logic [3:0]      scramble_count;
  logic [3:0]      second_start;

  always_comb begin
    logic [3:0] first_payload_area;
    for (int b = 0; b < 8; b++) begin
      logic [3:0] own;
      logic [3:0] next_index;
      own = e2_start + 4'(b);
      next_index = 4'(b) - e2_used;
      place_bytes[8*b +: 8] = 8'h00;
      place_payload[b] = 1'b0;
      place_index[b] = 5'({1'b0, e2_offset} + 5'(b) - {1'b0, e2_header});
      if (4'(b) < e2_header) begin
        place_bytes[8*b +: 8] = e2_frame ? header_byte(own, e2_pli, e2_chec, e2_client, e2_ehec)
                                         : idle_byte(own[1:0]);
      end else if (4'(b) < e2_used) begin
        place_payload[b] = 1'b1;
      end else if (e2_new_frame) begin
        place_bytes[8*b +: 8] = header_byte(next_index, e2_new_pli, e2_new_chec, e2_new_client,
                                            e2_new_ehec);
      end else if (e2_new_idle) begin
        place_bytes[8*b +: 8] = idle_byte(next_index[1:0]);
      end
    end

    // The payload area of the current frame runs from header index 4 to the
    // end of the frame, and that of a new frame from its index 4 on.
    if (!e2_frame) begin
      first_payload_area = e2_used;
    end else if (e2_start >= 4'd4) begin
      first_payload_area = 4'd0;
    end else begin
      first_payload_area = 4'd4 - e2_start;
    end
    scramble_first = first_payload_area;
    second_start = e2_used + 4'd4;
    scramble_count = (e2_used - first_payload_area)
                   + ((e2_new_frame && (e2_used < 4'd4)) ? 4'd4 - e2_used : 4'd0);
  end

  // Decode the queue byte of each payload byte here, as a ring word half
  // and a byte within it, so the merge after the queue data is a plain AND-OR.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int h = 0; h < 3; h++) begin
        place_high[b][h] = place_payload[b] & (place_index[b][4:3] == 2'(h));
      end
      for (int l = 0; l < 8; l++) begin
        place_low[b][l] = (place_index[b][2:0] == 3'(l));
      end
    end
  end

  // wait for the queue data
  logic [WAIT_STAGES-1:0]           w_valid;
  logic [WAIT_STAGES-1:0][4:0]      w_vcg;
  logic [WAIT_STAGES-1:0][6:0]      w_address;
  logic [WAIT_STAGES-1:0][63:0]     w_bytes;
  logic [WAIT_STAGES-1:0][7:0][2:0] w_high;
  logic [WAIT_STAGES-1:0][7:0][7:0] w_low;
  logic [WAIT_STAGES-1:0][3:0]      w_first;
  logic [WAIT_STAGES-1:0][3:0]      w_count;
  logic [WAIT_STAGES-1:0][3:0]      w_used;
  logic [WAIT_STAGES-1:0]           w_second;
  logic [WAIT_STAGES-1:0]           w_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= '0;
    end else begin
      for (int s = 0; s < WAIT_STAGES; s++) begin
        if (s == 0) begin
          w_valid[s] <= e2_valid & ~killed(e2_vcg, flush_now, flush_now_vcg);
        end else begin
          w_valid[s] <= w_valid[(s+WAIT_STAGES-1)%WAIT_STAGES] & ~killed(w_vcg[(s+WAIT_STAGES-1)%WAIT_STAGES], flush_now, flush_now_vcg);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < WAIT_STAGES; s++) begin
      if (s == 0) begin
        w_vcg[s] <= e2_vcg;
        w_address[s] <= e2_address;
        w_bytes[s] <= place_bytes;
        w_high[s] <= place_high;
        w_low[s] <= place_low;
        w_first[s] <= scramble_first;
        w_count[s] <= scramble_count;
        w_used[s] <= e2_used;
        w_second[s] <= e2_new_frame & (second_start < 4'd8);
        w_end[s] <= e2_end;
      end else begin
        w_vcg[s] <= w_vcg[(s+WAIT_STAGES-1)%WAIT_STAGES];
        w_address[s] <= w_address[(s+WAIT_STAGES-1)%WAIT_STAGES];
        w_bytes[s] <= w_bytes[(s+WAIT_STAGES-1)%WAIT_STAGES];
        w_high[s] <= w_high[(s+WAIT_STAGES-1)%WAIT_STAGES];
        w_low[s] <= w_low[(s+WAIT_STAGES-1)%WAIT_STAGES];
        w_first[s] <= w_first[(s+WAIT_STAGES-1)%WAIT_STAGES];
        w_count[s] <= w_count[(s+WAIT_STAGES-1)%WAIT_STAGES];
        w_used[s] <= w_used[(s+WAIT_STAGES-1)%WAIT_STAGES];
        w_second[s] <= w_second[(s+WAIT_STAGES-1)%WAIT_STAGES];
        w_end[s] <= w_end[(s+WAIT_STAGES-1)%WAIT_STAGES];
      end
    end
  end

  // stage 4: payload from the queue, then compact the payload-area bytes
  localparam int LAST = WAIT_STAGES - 1;
  logic [63:0] merged;
  logic [63:0] compact;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [7:0] data_byte;
      data_byte = '0;
      for (int h = 0; h < 3; h++) begin
        logic [7:0] half_byte;
        half_byte = '0;
        for (int l = 0; l < 8; l++) begin
          half_byte = half_byte | (q_rd_data[64*h + 8*l +: 8] & {8{w_low[LAST][b][l]}});
        end
        data_byte = data_byte | (half_byte & {8{w_high[LAST][b][h]}});
      end
      merged[8*b +: 8] = data_byte | w_bytes[LAST][8*b +: 8];
    end
    for (int j = 0; j < 8; j++) begin
      logic [3:0] source;
      source = w_first[LAST] + 4'(j);
      if (source >= w_used[LAST]) begin
        source = source + 4'd4;
      end
      compact[8*j +: 8] = '0;
      for (int b = 0; b < 8; b++) begin
        if (source == 4'(b)) begin
          compact[8*j +: 8] = merged[8*b +: 8];
        end
      end
    end
  end

  // restore positions of the scrambled bytes, worked out ahead of the scramble
  logic [7:0][7:0]    restore_from;
  logic [NUM_VCG-1:0] merge_one;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [3:0] index;
      logic       in_first;
      logic       in_second;
      in_first = (4'(b) >= w_first[LAST]) & (4'(b) < w_used[LAST]);
      in_second = w_second[LAST] & (4'(b) >= w_used[LAST] + 4'd4);
      index = in_second ? 4'(b) - w_first[LAST] - 4'd4 : 4'(b) - w_first[LAST];
      for (int k = 0; k < 8; k++) begin
        restore_from[b][k] = (in_first | in_second) & (index == 4'(k));
      end
    end
    for (int v = 0; v < NUM_VCG; v++) begin
      merge_one[v] = (w_vcg[LAST] == 5'(v));
    end
  end

  logic                e5_valid;
  logic [NUM_VCG-1:0]  e5_one;
  logic [6:0]          e5_address;
  logic [63:0]         e5_merged;
  logic [63:0]         e5_compact;
  logic [3:0]          e5_count;
  logic [7:0][7:0]     e5_restore;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e5_valid <= 1'b0;
    end else begin
      e5_valid <= w_valid[LAST] & ~killed(w_vcg[LAST], flush_now, flush_now_vcg);
    end
  end

  always_ff @(posedge clk) begin
    e5_one <= merge_one;
    e5_address <= w_address[LAST];
    e5_merged <= merged;
    e5_compact <= compact;
    e5_count <= w_count[LAST];
    e5_restore <= restore_from;
  end

  // Tell the distributor of a word in the merge stage, and write the memory
  // from the scramble stage without a register. The word is then in place
  // before the distributor's read of it, and the FIFO round trip stays at the
  // 8 cycles that a FIFO of 8 words covers.
  assign fifo_wr_valid = w_valid[LAST];
  assign fifo_wr_vcg = w_vcg[LAST];

  // mark the word that holds the last byte of a client frame
  assign fifo_wr_address = w_address[LAST];
  assign fifo_wr_end = w_end[LAST];
  assign fifo_wr_end_byte = 3'(w_used[LAST] - 4'd1);

  // stage 5: scramble and put the bytes back in place
  logic [63:0] scrambled;
  logic [63:0] final_word;

  encap_scrambler #(
    .NUM_VCG(NUM_VCG)
  ) u_scrambler (
    .clk      (clk),
    .rst_n    (rst_n),
    .valid    (e5_valid),
    .select   (e5_one),
    .bytes_in (e5_compact),
    .count    (e5_count),
    .clear    (flush_now),
    .clear_vcg(flush_now_vcg),
    .bytes_out(scrambled)
  );

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [7:0] restored;
      restored = '0;
      for (int k = 0; k < 8; k++) begin
        restored = restored | (scrambled[8*k +: 8] & {8{e5_restore[b][k]}});
      end
      final_word[8*b +: 8] = (|e5_restore[b]) ? restored : e5_merged[8*b +: 8];
    end
  end

  assign vf_we = e5_valid;
  assign vf_waddr = e5_address;
  assign vf_wdata = final_word;

  // frame events from the context stage
  logic        start_event;
  logic [4:0]  start_client;
  logic        done_event;
  logic [4:0]  done_client;
  logic        free_event;
  logic [4:0]  free_event_client;
  logic [7:0]  free_event_words;

  assign start_event = c_live & take_frame;
  assign start_client = s_held_client;
  assign done_event = c_live & frame_ends;
  assign done_client = s_client;
  assign free_event = c_live & (word_crossed | last_partial);
  assign free_event_client = s_client;
  assign free_event_words = 8'(word_crossed) + 8'(last_partial);

  // Frames aborted by a flush are released through the same event ports in
  // cycles that the context stage leaves free. The flush is answered only
  // after that, so one abort is pending at a time.
  logic        abort_busy;
  logic        abort_fresh;
  logic [3:0]  abort_unsent;
  logic [16:0] aborted_sum;
  logic [4:0]  abort_vcg;
  logic        abort_cur_free;
  logic        abort_cur_done;
  logic [4:0]  abort_cur_client;
  logic [7:0]  abort_cur_words;
  logic        abort_next_start;
  logic        abort_next_free;
  logic        abort_next_done;
  logic [4:0]  abort_next_client;
  logic [7:0]  abort_next_words;
  logic        flush_cur_open;
  logic        flush_next_open;
  logic [4:0]  flush_cur_client;
  logic [7:0]  flush_cur_words;
  logic [4:0]  flush_next_client;
  logic [7:0]  flush_next_words;

  always_comb begin
    flush_cur_open = 1'b0;
    flush_next_open = 1'b0;
    flush_cur_client = '0;
    flush_cur_words = '0;
    flush_next_client = '0;
    flush_next_words = '0;
    for (int v = 0; v < NUM_VCG; v++) begin
      if (flush_one[v]) begin
        flush_cur_open = cur_frame[v] & ((cur_header[v] != 4'd0) | (cur_payload[v] != 12'd0));
        flush_cur_client = cur_client[v];
        flush_cur_words = cur_words_left[v];
        flush_next_open = next_held[v];
        flush_next_client = held_client[v];
        flush_next_words = held_words[v];
      end
    end
  end

  logic emit_cur_free;
  logic emit_next_free;
  logic emit_cur_done;
  logic emit_next_done;
  logic emit_next_start;
  logic abort_clear;

  assign emit_cur_free = ~free_event & abort_cur_free;
  assign emit_next_free = ~free_event & ~abort_cur_free & abort_next_free;
  assign emit_next_start = ~start_event & abort_next_start;
  assign emit_cur_done = ~done_event & abort_cur_done;
  assign emit_next_done = ~done_event & ~abort_cur_done & abort_next_done & ~abort_next_start;
  assign abort_clear = abort_busy
                     & ~((abort_cur_free & ~emit_cur_free) | (abort_next_free & ~emit_next_free)
                         | (abort_cur_done & ~emit_cur_done) | (abort_next_done & ~emit_next_done)
                         | (abort_next_start & ~emit_next_start));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_busy <= 1'b0;
      abort_cur_free <= 1'b0;
      abort_cur_done <= 1'b0;
      abort_next_start <= 1'b0;
      abort_next_free <= 1'b0;
      abort_next_done <= 1'b0;
      flush_hold <= '0;
      flush_done_valid <= 1'b0;
      abort_fresh <= 1'b0;
      aborted_frames <= '0;
    end else begin
      flush_done_valid <= abort_clear;

      // count the dropped frames in the cycle after the flush, from the abort flags
      abort_fresh <= flush_now;
      if (abort_fresh) begin
        aborted_frames <= aborted_sum[16] ? 16'hFFFF : aborted_sum[15:0];
      end

      if (flush_now) begin
        abort_busy <= 1'b1;
        abort_cur_free <= flush_cur_open & (flush_cur_words != 8'd0);
        abort_cur_done <= flush_cur_open;
        abort_next_start <= flush_next_open;
        abort_next_free <= flush_next_open & (flush_next_words != 8'd0);
        abort_next_done <= flush_next_open;
        flush_hold <= flush_hold | flush_one;
      end else begin
        if (abort_clear) begin
          abort_busy <= 1'b0;
          for (int v = 0; v < NUM_VCG; v++) begin
            if (abort_vcg == 5'(v)) begin
              flush_hold[v] <= 1'b0;
            end
          end
        end
        if (emit_cur_free) abort_cur_free <= 1'b0;
        if (emit_next_free) abort_next_free <= 1'b0;
        if (emit_cur_done) abort_cur_done <= 1'b0;
        if (emit_next_done) abort_next_done <= 1'b0;
        if (emit_next_start) abort_next_start <= 1'b0;
      end
    end
  end

  // Frames that ended in words still queued for the VCG are lost with them.
  assign aborted_sum = 17'(aborted_frames) + 17'(abort_cur_done) + 17'(abort_next_done) + 17'(abort_unsent);

  always_ff @(posedge clk) begin
    if (flush_now) begin
      abort_vcg <= flush_now_vcg;
      abort_unsent <= flush_now_unsent;
      abort_cur_client <= flush_cur_client;
      abort_cur_words <= flush_cur_words;
      abort_next_client <= flush_next_client;
      abort_next_words <= flush_next_words;
    end
    if (abort_clear) begin
      flush_done_vcg <= abort_vcg;
    end
  end

  // event registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_start_valid <= 1'b0;
      frame_done_valid <= 1'b0;
      free_valid <= 1'b0;
    end else begin
      frame_start_valid <= start_event | emit_next_start;
      frame_done_valid <= done_event | emit_cur_done | emit_next_done;
      free_valid <= free_event | emit_cur_free | emit_next_free;
    end
  end

  always_ff @(posedge clk) begin
    frame_start_client <= start_event ? start_client : abort_next_client;
    if (done_event) begin
      frame_done_client <= done_client;
    end else if (emit_cur_done) begin
      frame_done_client <= abort_cur_client;
    end else begin
      frame_done_client <= abort_next_client;
    end
    if (free_event) begin
      free_client <= free_event_client;
      free_words <= free_event_words;
    end else if (emit_cur_free) begin
      free_client <= abort_cur_client;
      free_words <= abort_cur_words;
    end else begin
      free_client <= abort_next_client;
      free_words <= abort_next_words;
    end
  end

  // wake
  logic       pipeline_busy;
  logic       activity;
  logic [3:0] hold;

  assign pipeline_busy = flush_now | c_valid | e1_valid | e2_valid | (|w_valid) | e5_valid | abort_busy
                       | flush_done_valid;
  assign encap_active = pipeline_busy;
  assign activity = pipeline_busy | select_valid | fifo_rd_valid | flush_valid | next_valid
                  | next_coming;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 4'(WAKE_HOLD_CYCLES);
    end else if (activity) begin
      hold <= 4'(WAKE_HOLD_CYCLES);
    end else if (hold != 4'd0) begin
      hold <= hold - 4'd1;
    end
  end

  assign wake = refill_busy | activity | (|room) | (hold != 4'd0);

  // A word of a VCG with a client frame in progress or held reads the queue
  // or sends a frame event in the next cycle, and so can an abort.
  assign queue_wake = (|(c_select & (cur_frame | next_held))) | abort_busy;

  // no work reaches the region while its clock is off
  a_clock_on_for_work : assert property (
    @(posedge clk_ungated) disable iff (rst_n !== 1'b1)
    (fifo_rd_valid | flush_valid | next_valid) |-> gate_open
  );

  // region idle: pipeline empty, no flush, every FIFO full, nothing due at the inputs
  logic region_idle;
  logic fifos_full;

  always_comb begin
    fifos_full = 1'b1;
    for (int v = 0; v < NUM_VCG; v++) begin
      fifos_full = fifos_full & ((occupancy[v] == 4'(DEPTH)) | flush_hold[v]);
    end
  end

  assign region_idle = rst_n & fifos_full
                     & ~c_valid & ~e1_valid & ~e2_valid & (w_valid == '0) & ~e5_valid
                     & ~flush_now & ~abort_busy & ~flush_done_valid
                     & ~fifo_rd_valid & ~refill_busy & ~flush_valid & ~next_valid & ~next_coming;

  // gate closed after 16 idle cycles
  a_clock_off_when_idle : assert property (
    @(posedge clk_ungated) disable iff (rst_n !== 1'b1)
    (region_idle && $past(region_idle, 1) && $past(region_idle, 2) && $past(region_idle, 3)
     && $past(region_idle, 4) && $past(region_idle, 5) && $past(region_idle, 6) && $past(region_idle, 7)
     && $past(region_idle, 8) && $past(region_idle, 9) && $past(region_idle, 10) && $past(region_idle, 11)
     && $past(region_idle, 12) && $past(region_idle, 13) && $past(region_idle, 14) && $past(region_idle, 15))
    |=> !gate_open
  );

  // gate open in every cycle after one in reset
  a_clock_on_in_reset : assert property (
    @(posedge clk_ungated)
    (rst_n === 1'b0) |=> (gate_open === 1'b1)
  );

  a_next_frame_expected : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    next_valid |-> ((next_held & (NUM_VCG'(1) << next_vcg)) == '0)
  );

  a_one_flush_at_a_time : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    flush_now |-> !abort_busy
  );

  a_fifo_room : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    select_valid |-> ((select & read_one) != '0) || ((select & room) != '0)
  );

endmodule
