// Ingress fabric side
module ingress_fab
  import rosendale_gfp_pkg::*;
(
  input  logic         clk,
  input  logic         fab_rst_n,
  input  logic         line_rst_in_fab_n,

  input  logic         s_axis_tvalid,
  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [4:0]   s_axis_tuser,
  output logic         s_axis_tready,

  output logic         fab_credit_valid,
  output logic [4:0]   fab_credit_client,
  output logic [7:0]   fab_credit_words,
  output logic         fab_credit_desc,

  output logic         fifo_write_enable,
  output logic [6:0]   fifo_write_address,
  output logic [63:0]  fifo_write_low,
  output logic [63:0]  fifo_write_high,
  output logic [63:0]  fifo_write_side,
  output logic [7:0]   fifo_write_gray,
  input  logic [7:0]   fifo_read_gray,

  input  logic [71:0]  credit_slots,
  input  logic [2:0]   credit_write_gray,
  output logic [2:0]   credit_read_gray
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

  logic fab_reset;
  logic crossing_reset;
  logic [1:0] reset_age;
  logic gray_clear;

  logic         beat_valid;
  logic [127:0] beat_data;
  logic [15:0]  beat_keep;
  logic         beat_last;
  logic [4:0]   beat_client;
  logic         beat_null;
  logic         beat_contiguous;
  logic         beat_hole;
  logic         beat_dropped;
  logic         beat_in_frame;
  logic         return_word;
  logic         return_desc;
  logic         spend_word;
  logic         spend_desc;

  logic [7:0] write_pointer;
  logic [7:0] write_pointer_next;
  logic [7:0] read_gray_sync;
  logic [7:0] read_pointer;
  logic [7:0] fifo_used;
  logic [5:0] absolute_count;
  logic       advertised;

  logic [2:0] credit_write_sync;
  logic [2:0] credit_write_pointer;
  logic [2:0] credit_read_pointer;
  logic [2:0] credit_read_pointer_next;
  logic       credit_pop;
  logic [ENTRY_BITS-1:0] credit_entry;

  logic       event_valid;
  logic       event_absolute;
  logic [4:0] event_client;
  logic [7:0] event_words;
  logic [3:0] event_desc;
  logic       event_add;
  logic [7:0] absolute_words;
  logic [3:0] absolute_desc;

  logic [CLIENTS-1:0] in_frame;
  logic [CLIENTS-1:0] dropping;
  logic [CLIENTS-1:0] in_frame_after;
  logic [CLIENTS-1:0] dropping_after;
  logic [7:0] given_words [CLIENTS];
  logic [3:0] given_desc [CLIENTS];
  logic [7:0] pending_words [CLIENTS];
  logic [3:0] pending_desc [CLIENTS];
  logic [7:0] given_words_next [CLIENTS];
  logic [3:0] given_desc_next [CLIENTS];
  logic [7:0] pending_words_next [CLIENTS];
  logic [3:0] pending_desc_next [CLIENTS];

  logic [CLIENTS-1:0] request;
  logic [CLIENTS-1:0] candidates;
  logic [CLIENTS-1:0] upper_request;
  logic [CLIENTS-1:0] grant;
  logic [CLIENTS-1:0] grant_desc;
  logic [4:0] last_grant;
  logic [4:0] grant_client;
  logic [7:0] grant_words;
  logic       grant_has_desc;

  // reset terms
  assign fab_reset = ~fab_rst_n;
  assign crossing_reset = ~(fab_rst_n & line_rst_in_fab_n);

  // Gray pointers keep their value for the first two cycles of a crossing
  // reset and clear on the third, so the line side is already in reset when
  // it sees them jump.
  always_ff @(posedge clk) begin
    reset_age <= {reset_age[0], crossing_reset};
  end

  assign gray_clear = crossing_reset & reset_age[0] & reset_age[1];

  // register the input, qualified by beat_valid alone
  always_ff @(posedge clk) begin
    beat_valid <= s_axis_tvalid & s_axis_tready & fab_rst_n;
    beat_data <= s_axis_tdata;
    beat_keep <= s_axis_tkeep;
    beat_last <= s_axis_tlast;
    beat_client <= s_axis_tuser;
  end

  // classify the beat
  assign beat_null = beat_last & (beat_keep == 16'd0);
  assign beat_contiguous = &(~beat_keep[15:1] | beat_keep[14:0]);
  assign beat_hole = beat_last ? (~beat_null & ~beat_contiguous) : (beat_keep != 16'hFFFF);
  assign beat_dropped = dropping[beat_client];
  assign beat_in_frame = in_frame[beat_client];
  assign return_word = beat_valid & (beat_dropped | beat_null);
  assign return_desc = beat_valid & beat_last & (beat_dropped | (beat_null & ~beat_in_frame));
  assign spend_word = beat_valid & ~return_word;
  assign spend_desc = beat_valid & beat_last & ~return_desc;

  // A dropped null last beat is still written, so that the line side
  // counts it.
  assign fifo_write_enable = beat_valid & (~beat_dropped | beat_null) & ~crossing_reset;
  assign fifo_write_address = write_pointer[6:0];
  assign fifo_write_low = beat_data[63:0];
  assign fifo_write_high = beat_data[127:64];
  assign fifo_write_side = {42'd0, beat_client, beat_last, beat_keep};
  assign write_pointer_next = write_pointer + {7'd0, fifo_write_enable};

  always_ff @(posedge clk) begin
    if (crossing_reset) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer_next;
    end

    if (gray_clear) begin
      fifo_write_gray <= '0;
    end else if (!crossing_reset) begin
      fifo_write_gray <= write_pointer_next ^ {1'b0, write_pointer_next[7:1]};
    end
  end

  // bring the read pointer over
  sync_2ff #(.WIDTH(8)) u_read_sync (
    .clk(clk),
    .d  (fifo_read_gray),
    .q  (read_gray_sync)
  );

  assign read_pointer = gray_to_binary8(read_gray_sync);
  assign fifo_used = write_pointer_next - read_pointer;

  // Ready leaves room for the two beats that can still arrive after it
  // falls, one already accepted and one in the cycle it is seen low.
  always_ff @(posedge clk) begin
    if (crossing_reset) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= advertised & (fifo_used < 8'd127);
    end
  end

  // take credit events from the line side
  sync_2ff #(.WIDTH(3)) u_credit_sync (
    .clk(clk),
    .d  (credit_write_gray),
    .q  (credit_write_sync)
  );

  assign credit_write_pointer = gray_to_binary3(credit_write_sync);
  assign credit_pop = (credit_read_pointer != credit_write_pointer) & ~crossing_reset;
  assign credit_read_pointer_next = credit_read_pointer + {2'd0, credit_pop};
  assign credit_entry = credit_slots[credit_read_pointer[1:0] * ENTRY_BITS +: ENTRY_BITS];

  always_ff @(posedge clk) begin
    if (crossing_reset) begin
      credit_read_pointer <= '0;
      event_valid <= 1'b0;
    end else begin
      credit_read_pointer <= credit_read_pointer_next;
      event_valid <= credit_pop;
    end

    if (gray_clear) begin
      credit_read_gray <= '0;
    end else if (!crossing_reset) begin
      credit_read_gray <= credit_read_pointer_next ^ {1'b0, credit_read_pointer_next[2:1]};
    end

    if (credit_pop) begin
      {event_absolute, event_client, event_words, event_desc} <= credit_entry;
    end
  end

  // hold off ready until every client has been advertised
  always_ff @(posedge clk) begin
    if (crossing_reset) begin
      absolute_count <= '0;
    end else if (event_valid & event_absolute) begin
      absolute_count <= absolute_count + 6'd1;
    end
  end

  assign advertised = absolute_count == 6'(CLIENTS);

  // The request vector is a cycle old, so the client granted last cycle is
  // left out until its pending count has been seen again.
  assign candidates = request & ~(fab_credit_valid ? (32'd1 << last_grant) : 32'd0);
  assign upper_request = candidates & ~((32'd2 << last_grant) - 32'd1);
  assign grant = crossing_reset ? '0 : lowest_one((upper_request != '0) ? upper_request : candidates);

  always_comb begin
    grant_client = '0;
    grant_words = '0;
    grant_has_desc = 1'b0;
    for (int c = 0; c < CLIENTS; c++) begin
      grant_desc[c] = grant[c] & (pending_desc[c] != 4'd0);
      if (grant[c]) begin
        grant_client = grant_client | 5'(c);
        grant_words = grant_words | pending_words[c];
      end
      grant_has_desc = grant_has_desc | grant_desc[c];
    end
  end

  // drive the credit port
  always_ff @(posedge clk) begin
    if (crossing_reset) begin
      fab_credit_valid <= 1'b0;
      last_grant <= LAST_CLIENT;
    end else begin
      fab_credit_valid <= grant != '0;
      if (grant != '0) begin
        last_grant <= grant_client;
      end
    end
    fab_credit_client <= grant_client;
    fab_credit_words <= grant_words;
    fab_credit_desc <= grant_has_desc;
  end

  // An absolute event after a crossing reset sets the client's returns to
  // its free space less what the packet buffer still holds, which is the
  // given count less the pending one. It reaches one client a cycle, so
  // the subtraction is shared. Grants run ahead of the absolute events in
  // client order after a reset, so the two never meet on one client.
  assign event_add = event_valid & ~event_absolute;
  assign absolute_words = event_words - given_words[event_client] + pending_words[event_client];
  assign absolute_desc = event_desc - given_desc[event_client] + pending_desc[event_client];

  // Given counts the credits held by the packet buffer or waiting to go
  // back to it, so a grant moves credit between the two without changing
  // it and only the pending count is cleared.
  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      logic beat_here;
      logic event_here;
      logic [7:0] added_words;
      logic [3:0] added_desc;
      logic [3:0] pending_desc_sum;
      beat_here = beat_client == 5'(c);
      event_here = event_add & (event_client == 5'(c));
      added_words = event_here ? event_words : 8'd0;
      added_desc = event_here ? event_desc : 4'd0;
      pending_desc_sum = pending_desc[c] + added_desc + {3'd0, beat_here & return_desc};

      if (event_valid & event_absolute & (event_client == 5'(c))) begin
        given_words_next[c] = event_words;
        given_desc_next[c] = event_desc;
        pending_words_next[c] = absolute_words;
        pending_desc_next[c] = absolute_desc;
      end else begin
        given_words_next[c] = given_words[c] + added_words - {7'd0, beat_here & spend_word};
        given_desc_next[c] = given_desc[c] + added_desc - {3'd0, beat_here & spend_desc};
        pending_words_next[c] = (grant[c] ? 8'd0 : pending_words[c]) + added_words + {7'd0, beat_here & return_word};
        pending_desc_next[c] = grant_desc[c] ? pending_desc_sum - 4'd1 : pending_desc_sum;
      end

      if (beat_valid & beat_here & dropping[c]) begin
        in_frame_after[c] = 1'b0;
        dropping_after[c] = ~beat_last;
      end else if (beat_valid & beat_here) begin
        in_frame_after[c] = ~beat_last & ~beat_hole;
        dropping_after[c] = ~beat_last & beat_hole;
      end else begin
        in_frame_after[c] = in_frame[c];
        dropping_after[c] = dropping[c];
      end
    end
  end

  // Beats are still counted in a crossing reset, because the packet buffer
  // saw them accepted, and pending returns survive it. The rest of a frame
  // is dropped up to its last beat after a hole, and after a line reset
  // that found it open.
  always_ff @(posedge clk) begin
    for (int c = 0; c < CLIENTS; c++) begin
      if (fab_reset) begin
        given_words[c] <= '0;
        given_desc[c] <= '0;
        pending_words[c] <= '0;
        pending_desc[c] <= '0;
        request[c] <= 1'b0;
      end else begin
        given_words[c] <= given_words_next[c];
        given_desc[c] <= given_desc_next[c];
        pending_words[c] <= pending_words_next[c];
        pending_desc[c] <= pending_desc_next[c];
        request[c] <= (pending_words[c] != 8'd0) | (pending_desc[c] != 4'd0);
      end
    end

    if (fab_reset) begin
      in_frame <= '0;
      dropping <= '0;
    end else if (crossing_reset) begin
      in_frame <= '0;
      dropping <= dropping_after | in_frame_after;
    end else begin
      in_frame <= in_frame_after;
      dropping <= dropping_after;
    end
  end

  // check the credit books
  for (genvar c = 0; c < CLIENTS; c++) begin : g_books
    assert property (@(posedge clk) disable iff (fab_reset !== 1'b0)
      (given_words[c] <= 8'd128) && (pending_words[c] <= given_words[c]));
    assert property (@(posedge clk) disable iff (fab_reset !== 1'b0)
      (given_desc[c] <= 4'd8) && (pending_desc[c] <= given_desc[c]));
  end

  assert property (@(posedge clk) disable iff (fab_reset !== 1'b0)
    (event_valid & event_absolute) |-> !grant[event_client]);

  assert property (@(posedge clk) disable iff (fab_reset !== 1'b0)
    fab_credit_valid |-> (fab_credit_words != 8'd0) || fab_credit_desc);

  assert property (@(posedge clk) disable iff (fab_reset !== 1'b0)
    beat_valid |-> (given_words[beat_client] != pending_words[beat_client])
      && (!beat_last || given_desc[beat_client] != pending_desc[beat_client]));

endmodule
