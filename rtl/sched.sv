// Weighted round robin scheduler
module sched
  import rosendale_gfp_pkg::*;
#(
  parameter int NUM_VCG = 16
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        line_clk,
  input  logic                        gate_open,

  input  logic [NUM_CLIENTS-1:0][4:0] client_vcg,
  input  logic [NUM_CLIENTS-1:0]      client_en,
  input  logic [NUM_CLIENTS-1:0][3:0] client_weight,
  input  logic                        client_config_changed,
  input  logic                        client_write,

  input  logic                        desc_written_valid,
  input  logic [4:0]                  desc_written_client,
  output logic                        desc_rd_valid,
  output logic [4:0]                  desc_rd_client,
  output logic [2:0]                  desc_rd_index,
  input  logic [31:0]                 desc_rd_data,

  input  logic [NUM_VCG-1:0]          next_req,
  output logic                        next_valid,
  output logic [4:0]                  next_vcg,
  output logic [4:0]                  next_client,
  output logic [11:0]                 next_len,
  output logic [7:0]                  next_words,
  output logic [6:0]                  next_start,

  input  logic                        frame_start_valid,
  input  logic [4:0]                  frame_start_client,
  input  logic                        frame_done_valid,
  input  logic [4:0]                  frame_done_client,

  output logic                        next_coming,
  output logic                        idle,
  output logic                        wake
);

  localparam int DELIVERY_STAGES = DESC_RD_LATENCY + 1;

  // per-client state
  logic [NUM_CLIENTS-1:0][3:0] frame_count;
  logic [NUM_CLIENTS-1:0][2:0] head_index;
  logic [NUM_CLIENTS-1:0][1:0] busy_count;
  logic [NUM_CLIENTS-1:0][4:0] busy_vcg;

  // per-VCG state
  logic [NUM_VCG-1:0][4:0]     last_client;
  logic [NUM_VCG-1:0][3:0]     repeat_count;
  logic [NUM_VCG-1:0]          outstanding;
  logic [NUM_VCG-1:0]          tried;

  // search stage
  logic                        search_valid;
  logic [4:0]                  search_vcg;
  logic [NUM_CLIENTS-1:0]      search_eligible;
  logic                        search_stale;
  logic [4:0]                  previous;
  logic [3:0]                  previous_count;
  logic [3:0]                  previous_weight;

  // pick stage
  logic                        pick_valid;
  logic [4:0]                  pick_vcg;
  logic [4:0]                  pick_client;

  // delivery pipeline, aligned with the descriptor read
  logic [DELIVERY_STAGES-1:0]  deliver_valid;
  logic [4:0]                  deliver_vcg [DELIVERY_STAGES];
  logic [4:0]                  deliver_client [DELIVERY_STAGES];

  // An event that can make a client eligible clears the tried flag of the
  // VCG that the client belongs to. A client register write clears them all.
  logic [NUM_VCG-1:0]          retry_mask;
  logic [31:0]                 retry_mask_wide;

  always_comb begin
    for (int v = 0; v < NUM_VCG; v++) begin
      retry_mask[v] = client_config_changed
                    | (desc_written_valid & (client_vcg[desc_written_client] == 5'(v)))
                    | (frame_done_valid & (client_vcg[frame_done_client] == 5'(v)));
    end
  end

  assign retry_mask_wide = 32'(retry_mask);

  // choose the requesting VCG searched most recently
  logic [NUM_VCG-1:0]          candidates;
  logic                        start_search;
  logic [4:0]                  chosen_vcg;
  logic                        chosen_found;

  // The requests come from the far side of the block, so they are registered.
  logic [NUM_VCG-1:0]          next_req_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_req_q <= '0;
    end else begin
      next_req_q <= next_req;
    end
  end

  assign candidates = next_req_q & ~outstanding & ~tried;

  // A VCG with short frames and many timeslots asks again soon after each
  // pick, and its frame runs out in fewer cycles than a round of picks over
  // every VCG. So the VCG searched most recently goes first. A VCG with fewer
  // timeslots has a whole frame of its own to wait, and gets its turn because
  // no VCG can ask again before its pick is delivered. A search that finds
  // nothing puts its VCG last, so that a VCG retried at once cannot hold the
  // others off. behind[i][j] is kept for i < j and is set while VCG i goes
  // after VCG j.
  logic [NUM_VCG-1:0]              searched;
  logic [NUM_VCG-1:0]              missed;
  logic [NUM_VCG-1:0][NUM_VCG-1:0] behind;
  logic [NUM_VCG-1:0]              first;
  logic                            pick_now;

  always_comb begin
    for (int v = 0; v < NUM_VCG; v++) begin
      searched[v] = start_search & (chosen_vcg == 5'(v));
      missed[v] = search_valid & ~pick_now & (search_vcg == 5'(v));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      behind <= '0;
    end else begin
      for (int i = 0; i < NUM_VCG; i++) begin
        for (int j = i + 1; j < NUM_VCG; j++) begin
          if (searched[j] || missed[i]) begin
            behind[i][j] <= 1'b1;
          end else if (searched[i] || missed[j]) begin
            behind[i][j] <= 1'b0;
          end
        end
      end
    end
  end

  // pick out the candidate that goes first
  always_comb begin
    for (int v = 0; v < NUM_VCG; v++) begin
      first[v] = candidates[v];
      for (int u = 0; u < NUM_VCG; u++) begin
        if (u < v && candidates[u] && !behind[u][v]) begin
          first[v] = 1'b0;
        end
        if (u > v && candidates[u] && behind[v][u]) begin
          first[v] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    chosen_vcg = '0;
    for (int v = 0; v < NUM_VCG; v++) begin
      if (first[v]) begin
        chosen_vcg = chosen_vcg | 5'(v);
      end
    end
  end

  assign chosen_found = |candidates;

  // Searches are not overlapped, and the client counts of a pick change one
  // cycle after it, so every search sees the state left by the previous pick.
  assign start_search = chosen_found & ~search_valid & ~pick_valid;

  // client events
  logic [NUM_CLIENTS-1:0]      add_frame;
  logic [NUM_CLIENTS-1:0]      take_frame;
  logic [NUM_CLIENTS-1:0]      end_frame;

  always_comb begin
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      add_frame[c] = desc_written_valid & (desc_written_client == 5'(c));
      take_frame[c] = pick_valid & (pick_client == 5'(c));
      end_frame[c] = frame_done_valid & (frame_done_client == 5'(c));
    end
  end

  // Eligible clients of the chosen VCG. A frame whose descriptor is written
  // in this cycle already counts.
  logic [NUM_CLIENTS-1:0]      eligible;

  always_comb begin
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      eligible[c] = client_en[c]
                  & (client_vcg[c] == chosen_vcg)
                  & ((frame_count[c] != 4'd0) | add_frame[c])
                  & ((busy_count[c] == 2'd0) | (busy_vcg[c] == chosen_vcg));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_valid <= 1'b0;
    end else begin
      search_valid <= start_search;
    end
  end

  // pointer and count of the chosen VCG
  logic [4:0]                  chosen_previous;
  logic [3:0]                  chosen_count;

  always_comb begin
    chosen_previous = 5'd0;
    chosen_count = 4'd0;
    for (int v = 0; v < NUM_VCG; v++) begin
      if (chosen_vcg == 5'(v)) begin
        chosen_previous = last_client[v];
        chosen_count = repeat_count[v];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_search) begin
      search_vcg <= chosen_vcg;
      search_eligible <= eligible;
      search_stale <= retry_mask_wide[chosen_vcg];
      previous <= chosen_previous;
      previous_count <= chosen_count;
      previous_weight <= (client_weight[chosen_previous] == 4'd0) ? 4'd1 : client_weight[chosen_previous];
    end
  end

  // Weighted round robin pick. The weight is taken with the eligible
  // clients, so a pick never mixes the fields of two client writes.
  logic                        repeat_previous;
  logic [4:0]                  next_after;
  logic                        next_found;
  logic [4:0]                  picked;
  logic [3:0]                  picked_count;

  assign repeat_previous = search_eligible[previous] & (previous_count < previous_weight);

  // The search wraps all the way round, ending on the previous client.
  always_comb begin
    next_after = previous;
    next_found = 1'b0;
    for (int i = 1; i <= NUM_CLIENTS; i++) begin
      logic [4:0] index;
      index = previous + 5'(i);
      if (!next_found && search_eligible[index]) begin
        next_after = index;
        next_found = 1'b1;
      end
    end
  end

  assign pick_now = search_valid & (repeat_previous | next_found);
  assign picked = repeat_previous ? previous : next_after;
  assign picked_count = repeat_previous ? previous_count + 4'd1 : 4'd1;

  // per-VCG pointer, count, request guard and tried flags
  logic                        deliver_done;
  logic [4:0]                  deliver_done_vcg;

  assign deliver_done = deliver_valid[DELIVERY_STAGES-1];
  assign deliver_done_vcg = deliver_vcg[DELIVERY_STAGES-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int v = 0; v < NUM_VCG; v++) begin
        last_client[v] <= 5'd31;
        repeat_count[v] <= 4'd0;
        outstanding[v] <= 1'b0;
        tried[v] <= 1'b0;
      end
    end else begin
      for (int v = 0; v < NUM_VCG; v++) begin
        if (pick_now && search_vcg == 5'(v)) begin
          last_client[v] <= picked;
          repeat_count[v] <= picked_count;
        end

        // The request of a VCG is ignored until the cycle after its pick was
        // delivered, when the encapsulator must have dropped it.
        if (pick_now && search_vcg == 5'(v)) begin
          outstanding[v] <= 1'b1;
        end else if (deliver_done && deliver_done_vcg == 5'(v)) begin
          outstanding[v] <= 1'b0;
        end

        if (retry_mask[v]) begin
          tried[v] <= 1'b0;
        end else if (search_valid && !pick_now && !search_stale && search_vcg == 5'(v)) begin
          tried[v] <= 1'b1;
        end
      end
    end
  end

  // per-client counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < NUM_CLIENTS; c++) begin
        frame_count[c] <= 4'd0;
        head_index[c] <= 3'd0;
        busy_count[c] <= 2'd0;
        busy_vcg[c] <= 5'd0;
      end
    end else begin
      for (int c = 0; c < NUM_CLIENTS; c++) begin
        frame_count[c] <= frame_count[c] + 4'(add_frame[c]) - 4'(take_frame[c]);
        busy_count[c] <= busy_count[c] + 2'(take_frame[c]) - 2'(end_frame[c]);
        if (take_frame[c]) begin
          head_index[c] <= head_index[c] + 3'd1;
          busy_vcg[c] <= pick_vcg;
        end
      end
    end
  end

  // pick register drives the descriptor read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= pick_now;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_now) begin
      pick_vcg <= search_vcg;
      pick_client <= picked;
    end
  end

  assign desc_rd_valid = pick_valid;
  assign desc_rd_client = pick_client;
  assign desc_rd_index = head_index[pick_client];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deliver_valid <= '0;
    end else begin
      deliver_valid <= {deliver_valid[DELIVERY_STAGES-2:0], pick_valid};
    end
  end

  always_ff @(posedge clk) begin
    deliver_vcg[0] <= pick_vcg;
    deliver_client[0] <= pick_client;
    for (int s = 1; s < DELIVERY_STAGES; s++) begin
      deliver_vcg[s] <= deliver_vcg[s-1];
      deliver_client[s] <= deliver_client[s-1];
    end
  end

  // pick result with its descriptor
  assign next_valid = deliver_valid[DESC_RD_LATENCY-1];
  assign next_vcg = deliver_vcg[DESC_RD_LATENCY-1];
  assign next_client = deliver_client[DESC_RD_LATENCY-1];
  assign next_len = desc_rd_data[11:0];
  assign next_words = desc_rd_data[19:12];
  assign next_start = desc_rd_data[26:20];

  // A delivery in the next cycle needs the encapsulator's clock.
  assign next_coming = deliver_valid[DESC_RD_LATENCY-2];

  // Clock request. A client register write wakes the region in the cycle it
  // is performed, because the new values and client_config_changed reach
  // the region in the next.
  assign wake = (|(next_req & ~outstanding & ~tried)) | (|candidates)
              | search_valid | pick_valid | (|deliver_valid) | (|outstanding)
              | desc_written_valid | frame_done_valid | client_config_changed
              | client_write;

  // Idle: no pick under way, and every requesting VCG already searched in
  // vain since the last event that can make a client eligible. Used by the
  // queue's gate assertions.
  assign idle = ~search_valid & ~pick_valid & (deliver_valid == '0) & (outstanding == '0)
              & ((next_req & ~tried) == '0) & ((next_req_q & ~tried) == '0)
              & ~desc_written_valid & ~frame_done_valid & ~frame_start_valid
              & ~client_config_changed & ~client_write;

  // no work while the region clock is stopped
  a_sched_clock_on : assert property (
    @(posedge line_clk) disable iff (rst_n !== 1'b1)
    (frame_start_valid | frame_done_valid | client_config_changed) |-> gate_open
  );

  // frames start and end only for clients with a pick
  a_start_busy : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    frame_start_valid |-> (busy_count[frame_start_client] != 2'd0)
  );

  a_done_busy : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    frame_done_valid |-> (busy_count[frame_done_client] != 2'd0)
  );

  // descriptor spare bits are zero
  a_desc_spare : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    next_valid |-> (desc_rd_data[31:27] == 5'd0)
  );

  // exactly one first candidate whenever there is one
  a_one_first : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    $onehot0(first) && ((|candidates) == (|first))
  );

  // busy count never wraps
  a_busy_limit : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    pick_valid |-> (busy_count[pick_client] != 2'd3)
  );

endmodule
