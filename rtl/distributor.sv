// Distributor
module distributor
  import rosendale_gfp_pkg::*;
#(
  parameter int NUM_VCG = 16
) (
  input  logic                  clk,
  input  logic                  clk_ungated,
  input  logic                  rst_n,
  input  logic                  gate_open,
  input  logic                  scan_en,

  // mapper
  input  logic                  map_req,
  input  logic                  map_frame_sync,
  output logic [63:0]           map_data,
  output logic                  map_data_valid,

  // VCG FIFO memory read port
  output logic                  vf_re,
  output logic [6:0]            vf_raddr,
  input  logic [63:0]           vf_rdata,

  // encapsulator
  output logic                  fifo_rd_valid,
  output logic [4:0]            fifo_rd_vcg,
  input  logic                  fifo_wr_valid,
  input  logic [4:0]            fifo_wr_vcg,
  input  logic [6:0]            fifo_wr_address,
  input  logic                  fifo_wr_end,
  input  logic [2:0]            fifo_wr_end_byte,
  output logic                  flush_valid,
  output logic [4:0]            flush_vcg,
  output logic [3:0]            flush_unsent,
  input  logic                  flush_done_valid,
  input  logic [4:0]            flush_done_vcg,
  input  logic                  encap_active,
  output logic                  refill_busy,
  input  logic                  register_access,

  // configuration and calendar access
  input  logic                  dist_enable,
  input  logic                  cal_swap_req,
  input  logic                  cal_swap_bank,
  input  logic                  status_clear,
  input  logic                  cal_req,
  input  logic                  cal_we,
  input  logic                  cal_bank,
  input  logic [7:0]            cal_addr,
  input  logic [63:0]           cal_wdata,
  output logic                  cal_done,
  output logic [63:0]           cal_rdata,
  output logic                  cal_refused,

  // status
  output logic                  dist_active_bank,
  output logic                  dist_swap_armed,
  output logic                  dist_in_lock,
  output logic                  dist_enabled,
  output logic                  dist_swap_contradicted,
  output logic [15:0]           align_errors,

  output logic                  wake
);

  localparam int TAG_BITS = 4;
  localparam logic [1:0] HUNT = 2'd0;
  localparam logic [1:0] VERIFY_FIRST = 2'd1;
  localparam logic [1:0] VERIFY_SPACED = 2'd2;
  localparam logic [1:0] LOCK = 2'd3;

  // east-edge input registers on the ungated clock
  logic req_first;
  logic sync_first;
  logic req_second;
  logic sync_second;

  always_ff @(posedge clk_ungated) begin
    if (!rst_n) begin
      req_first <= 1'b0;
      sync_first <= 1'b0;
      req_second <= 1'b0;
      sync_second <= 1'b0;
    end else begin
      req_first <= map_req;
      sync_first <= map_frame_sync & map_req;
      req_second <= req_first;
      sync_second <= sync_first;
    end
  end

  // refill and read-ahead
  logic                          decode_valid;
  logic [LANES-1:0]              decode_lane_valid;
  logic [LANES-1:0][4:0]         decode_lane_vcg;
  logic [LANES-1:0][2:0]         decode_lane_rank;
  logic [NUM_VCG-1:0][3:0]       decode_count;
  logic [TAG_BITS-1:0]           decode_tags;
  logic [4:0]                    held_entries;
  logic                          pop;
  logic                          restart;
  logic                          front_valid;
  logic [LANES-1:0]              front_lane_valid;
  logic [LANES-1:0][4:0]         front_lane_vcg;
  logic [LANES-1:0][4:0]         front_lane_index;
  logic [TAG_BITS-1:0]           front_tags;
  logic [NUM_VCG-1:0]            ready;
  logic [NUM_VCG-1:0]            lost;
  logic                          window_write;
  logic [4:0]                    window_vcg;
  logic [1:0]                    window_slot;
  logic                          refill_activity;
  logic                          window_busy;

  dist_refill #(
    .NUM_VCG (NUM_VCG),
    .TAG_BITS(TAG_BITS)
  ) u_refill (
    .clk              (clk),
    .rst_n            (rst_n),
    .decode_valid     (decode_valid),
    .decode_lane_valid(decode_lane_valid),
    .decode_lane_vcg  (decode_lane_vcg),
    .decode_lane_rank (decode_lane_rank),
    .decode_count     (decode_count),
    .decode_tags      (decode_tags),
    .held_entries     (held_entries),
    .pop              (pop),
    .restart          (restart),
    .front_valid      (front_valid),
    .front_lane_valid (front_lane_valid),
    .front_lane_vcg   (front_lane_vcg),
    .front_lane_index (front_lane_index),
    .front_tags       (front_tags),
    .ready            (ready),
    .lost             (lost),
    .flush_valid      (flush_valid),
    .flush_vcg        (flush_vcg),
    .flush_unsent     (flush_unsent),
    .flush_done_valid (flush_done_valid),
    .flush_done_vcg   (flush_done_vcg),
    .vf_re            (vf_re),
    .vf_raddr         (vf_raddr),
    .fifo_rd_valid    (fifo_rd_valid),
    .fifo_rd_vcg      (fifo_rd_vcg),
    .fifo_wr_valid    (fifo_wr_valid),
    .fifo_wr_vcg      (fifo_wr_vcg),
    .fifo_wr_address  (fifo_wr_address),
    .fifo_wr_end      (fifo_wr_end),
    .fifo_wr_end_byte (fifo_wr_end_byte),
    .window_write     (window_write),
    .window_vcg       (window_vcg),
    .window_slot      (window_slot),
    .refill_busy      (refill_busy),
    .activity         (refill_activity)
  );

  // frame alignment and request stage state
  logic [1:0]  sync_state;
  logic [15:0] period;
  logic        period_valid;
  logic [15:0] beat_position;
  logic [7:0]  beat_word;
  logic [15:0] spacing;
  logic [15:0] period_last;
  logic [3:0]  skip_beats;
  logic        active_bank;
  logic        enabled;
  logic        swap_armed;
  logic        armed_bank;
  logic        swap_check;
  logic        contradicted;
  logic [15:0] align_count;

  // request stage decisions
  logic        request;
  logic        sync;
  logic        start_predicted;
  logic        new_period;
  logic        realign;
  logic        underflow;
  logic        tag_swap;
  logic        tag_swap_bank;
  logic        tag_enable_change;
  logic        tag_enable_value;

  assign request = req_second;
  assign sync = sync_second;
  assign start_predicted = period_valid & (beat_position == 16'd0);
  assign new_period = sync & ((sync_state == VERIFY_FIRST) | (sync_state == VERIFY_SPACED))
                    & (~period_valid | (spacing != period));
  assign realign = sync & ~start_predicted;
  assign underflow = request & ~realign & ~new_period & (skip_beats == 4'd0) & ~front_valid;
  assign restart = realign | new_period | underflow;
  assign pop = request & ~restart & (skip_beats == 4'd0);
  assign {tag_swap, tag_swap_bank, tag_enable_change, tag_enable_value} = front_tags;

  // next beat position
  logic [15:0] position_advance;
  logic [7:0]  word_advance;
  logic        frame_wraps;

  assign frame_wraps = period_valid & (beat_position == period_last);
  assign position_advance = frame_wraps ? 16'd0
                          : ((beat_position == 16'hFFFF) ? beat_position : beat_position + 16'd1);
  assign word_advance = (frame_wraps || (beat_word == 8'(CAL_WORDS - 1))) ? 8'd0 : beat_word + 8'd1;

  // restart position, a fixed number of beats ahead of this one
  logic [15:0] period_next;
  logic        period_valid_next;
  logic [16:0] restart_raw;
  logic [15:0] restart_position;
  logic [7:0]  restart_word;
  logic [8:0]  restart_word_raw;

  assign period_next = new_period ? spacing : period;
  assign period_valid_next = period_valid | new_period;

  always_comb begin
    logic [15:0] base_position;
    logic [7:0]  base_word;
    base_position = (realign | new_period) ? 16'd0 : beat_position;
    base_word = (realign | new_period) ? 8'd0 : beat_word;
    restart_raw = {1'b0, base_position} + 17'(RESTART_FILL_BEATS);
    restart_word_raw = {1'b0, base_word} + 9'(RESTART_FILL_BEATS);
    if (period_valid_next && (restart_raw >= {1'b0, period_next})) begin
      restart_position = 16'(restart_raw - {1'b0, period_next});
      restart_word = restart_position[7:0];
    end else begin
      restart_position = (restart_raw[16]) ? 16'hFFFF : restart_raw[15:0];
      restart_word = (restart_word_raw >= 9'(CAL_WORDS)) ? 8'(restart_word_raw - 9'(CAL_WORDS))
                                                         : restart_word_raw[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_state <= HUNT;
      period <= '0;
      period_valid <= 1'b0;
      beat_position <= '0;
      beat_word <= '0;
      spacing <= 16'd1;
      period_last <= '0;
      skip_beats <= 4'(RESTART_FILL_BEATS);
      active_bank <= 1'b0;
      enabled <= 1'b0;
      swap_check <= 1'b0;
      contradicted <= 1'b0;
      align_count <= '0;
    end else begin
      if (request) begin
        spacing <= sync ? 16'd1 : ((spacing == 16'hFFFF) ? spacing : spacing + 16'd1);
        if (realign || new_period) begin
          beat_position <= 16'd1;
          beat_word <= 8'd1;
        end else begin
          beat_position <= position_advance;
          beat_word <= word_advance;
        end
        if (restart) begin
          skip_beats <= 4'(RESTART_FILL_BEATS - 1);
        end else if (skip_beats != 4'd0) begin
          skip_beats <= skip_beats - 4'd1;
        end
      end

      // frame sync states
      if (sync) begin
        period <= period_next;
        period_last <= period_next - 16'd1;
        period_valid <= period_valid_next;
        case (sync_state)
          HUNT: sync_state <= VERIFY_FIRST;
          VERIFY_FIRST: sync_state <= VERIFY_SPACED;
          VERIFY_SPACED: begin
            if (!new_period && start_predicted) begin
              sync_state <= LOCK;
            end
          end
          default: begin
            if (!start_predicted) begin
              sync_state <= VERIFY_FIRST;
            end
          end
        endcase
      end

      if ((sync_state == LOCK) && realign && (align_count != 16'hFFFF)) begin
        align_count <= align_count + 16'd1;
      end

      // swap and enable take effect with their beat
      if (pop && tag_swap) begin
        active_bank <= tag_swap_bank;
      end
      if (pop && tag_enable_change) begin
        enabled <= tag_enable_value;
      end

      // A swapped frame is checked until the next predicted start: a sync
      // anywhere else, or none at the swap beat itself, contradicts it.
      if (pop && tag_swap) begin
        swap_check <= 1'b1;
      end else if (realign || (request && start_predicted)) begin
        swap_check <= 1'b0;
      end
      if (status_clear) begin
        contradicted <= 1'b0;
      end else if ((pop && tag_swap && !sync) || (realign && swap_check)) begin
        contradicted <= 1'b1;
      end
    end
  end

  // armed swap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_armed <= 1'b0;
      armed_bank <= 1'b0;
    end else if (pop && tag_swap) begin
      swap_armed <= 1'b0;
    end else if (cal_swap_req && !swap_armed && (cal_swap_bank != active_bank)) begin
      swap_armed <= 1'b1;
      armed_bank <= cal_swap_bank;
    end
  end

  // calendar access port
  logic        access_wait_low;
  logic        access_go;
  logic        access_refuse;
  logic        access_read;
  logic        access_we;
  logic        access_bank;
  logic [7:0]  access_addr;
  logic [63:0] access_wdata;
  logic        access_start;
  logic        access_busy;
  logic [1:0][63:0] bank_rdata;

  assign access_busy = access_go | access_refuse | access_read | cal_done;
  assign access_start = cal_req & ~access_wait_low & ~access_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_wait_low <= 1'b0;
      access_go <= 1'b0;
      access_refuse <= 1'b0;
      access_read <= 1'b0;
      cal_done <= 1'b0;
      cal_refused <= 1'b0;
      cal_rdata <= '0;
    end else begin
      logic refuse;
      refuse = (cal_bank == active_bank) | (swap_armed & (cal_bank == armed_bank));
      access_go <= access_start & ~refuse;
      access_refuse <= access_start & refuse;
      access_read <= access_go & ~access_we;
      cal_done <= (access_go & access_we) | access_refuse | access_read;
      cal_refused <= access_refuse;
      if (access_refuse) begin
        cal_rdata <= '0;
      end else if (access_read) begin
        cal_rdata <= bank_rdata[access_bank];
      end
      if (cal_done) begin
        access_wait_low <= 1'b1;
      end else if (!cal_req) begin
        access_wait_low <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access_start) begin
      access_we <= cal_we;
      access_bank <= cal_bank;
      access_addr <= cal_addr;
      access_wdata <= cal_wdata;
    end
  end

  // calendar reader: issue a read while the read-ahead has room
  logic [15:0]           read_position;
  logic [7:0]            read_word;
  logic                  read_bank;
  logic                  read_enabled;
  logic                  issue;
  logic                  frame_start;
  logic                  in_lock;
  logic                  all_ready;
  logic                  take_swap;
  logic                  change_enable;
  logic                  beat_bank;
  logic                  beat_enabled;
  logic                  read_wraps;

  assign in_lock = (sync_state == LOCK);
  assign all_ready = &ready;
  assign frame_start = period_valid & (read_position == 16'd0);
  assign take_swap = frame_start & in_lock & swap_armed
                   & ~(access_go & (access_bank == armed_bank));
  assign change_enable = frame_start & in_lock & (dist_enable != read_enabled)
                       & (~dist_enable | all_ready);
  assign beat_bank = take_swap ? armed_bank : read_bank;
  assign beat_enabled = change_enable ? dist_enable : read_enabled;
  assign read_wraps = period_valid & (read_position == period_last);

  logic stage1_valid;
  logic stage2_valid;

  assign issue = ~restart
               & ((7'(held_entries) + 7'(stage1_valid) + 7'(stage2_valid)) < 7'(READ_AHEAD));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_position <= 16'(RESTART_FILL_BEATS);
      read_word <= 8'(RESTART_FILL_BEATS);
      read_bank <= 1'b0;
      read_enabled <= 1'b0;
    end else if (restart) begin
      read_position <= restart_position;
      read_word <= restart_word;
      read_bank <= active_bank;
      read_enabled <= enabled;
    end else if (issue) begin
      read_bank <= beat_bank;
      read_enabled <= beat_enabled;
      if (read_wraps) begin
        read_position <= 16'd0;
        read_word <= 8'd0;
      end else begin
        read_position <= (read_position == 16'hFFFF) ? read_position : read_position + 16'd1;
        read_word <= (read_word == 8'(CAL_WORDS - 1)) ? 8'd0 : read_word + 8'd1;
      end
    end
  end

  // calendar banks
  logic [1:0]       bank_ce;
  logic [1:0]       bank_we;
  logic [1:0][7:0]  bank_addr;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic reader_uses;
      logic access_uses;
      reader_uses = issue & (beat_bank == 1'(b));
      access_uses = access_go & (access_bank == 1'(b));
      bank_ce[b] = reader_uses | access_uses;
      bank_we[b] = access_uses & access_we;
      bank_addr[b] = access_uses ? access_addr : read_word;
    end
  end

  sram_256x64 u_calendar0 (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (bank_ce[0]),
    .we     (bank_we[0]),
    .addr   (bank_addr[0]),
    .wdata  (access_wdata),
    .rdata  (bank_rdata[0])
  );

  sram_256x64 u_calendar1 (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (bank_ce[1]),
    .we     (bank_we[1]),
    .addr   (bank_addr[1]),
    .wdata  (access_wdata),
    .rdata  (bank_rdata[1])
  );

  // read stage 1: capture the calendar word
  logic                 stage1_bank;
  logic                 stage1_enabled;
  logic [7:0]           stage1_word;
  logic [TAG_BITS-1:0]  stage1_tags;
  logic [63:0]          stage2_entries;
  logic                 stage2_enabled;
  logic [7:0]           stage2_word;
  logic [TAG_BITS-1:0]  stage2_tags;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= issue;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      stage1_bank <= beat_bank;
      stage1_enabled <= beat_enabled;
      stage1_word <= read_word;
      stage1_tags <= {take_swap, armed_bank, change_enable, dist_enable};
    end
    if (stage1_valid) begin
      stage2_entries <= bank_rdata[stage1_bank];
      stage2_enabled <= stage1_enabled;
      stage2_word <= stage1_word;
      stage2_tags <= stage1_tags;
    end
  end

  // read stage 2: lanes, ranks and counts
  logic [LANES-1:0]       lane_assigned;
  logic [NUM_VCG-1:0]     word_seen;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic [4:0] vcg;
      logic       ready_here;
      vcg = stage2_entries[8*i +: 5];
      lane_assigned[i] = stage2_entries[8*i+7] & (vcg < 5'(NUM_VCG));
      ready_here = 1'b0;
      for (int v = 0; v < NUM_VCG; v++) begin
        if (vcg == 5'(v)) begin
          ready_here = ready[v];
        end
      end
      decode_lane_vcg[i] = vcg;
      decode_lane_valid[i] = lane_assigned[i] & ready_here & stage2_enabled;
    end
    for (int i = 0; i < LANES; i++) begin
      logic [2:0] rank;
      rank = '0;
      for (int k = 0; k < i; k++) begin
        if (decode_lane_valid[k] && (decode_lane_vcg[k] == decode_lane_vcg[i])) begin
          rank = rank + 3'd1;
        end
      end
      decode_lane_rank[i] = rank;
    end
    for (int v = 0; v < NUM_VCG; v++) begin
      logic [3:0] count;
      count = '0;
      word_seen[v] = 1'b0;
      for (int i = 0; i < LANES; i++) begin
        if (decode_lane_vcg[i] == 5'(v)) begin
          count = count + {3'b000, decode_lane_valid[i]};
          word_seen[v] = word_seen[v] | lane_assigned[i];
        end
      end
      decode_count[v] = count;
    end
  end

  assign decode_valid = stage2_valid & ~restart;
  assign decode_tags = stage2_tags;

  // A VCG seen in the last full calendar cycle and absent from this one
  // has lost its timeslots and is flushed.
  logic               cycle_whole;
  logic [NUM_VCG-1:0] cycle_seen;
  logic [NUM_VCG-1:0] owned;
  logic [NUM_VCG-1:0] seen_so_far;
  logic               cycle_ends;

  assign seen_so_far = ((stage2_word == 8'd0) ? '0 : cycle_seen) | word_seen;
  assign cycle_ends = decode_valid & (stage2_word == 8'(CAL_WORDS - 1)) & cycle_whole;
  assign lost = cycle_ends ? (owned & ~seen_so_far) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_whole <= 1'b0;
      cycle_seen <= '0;
      owned <= '0;
    end else if (restart) begin
      cycle_whole <= 1'b0;
    end else if (decode_valid) begin
      cycle_seen <= seen_so_far;
      if (cycle_ends) begin
        owned <= seen_so_far;
        cycle_whole <= 1'b0;
      end else if (stage2_word == 8'd0) begin
        cycle_whole <= 1'b1;
      end
    end
  end

  // byte windows and gather
  logic [LANES-1:0] beat_lane_valid;

  assign beat_lane_valid = pop ? front_lane_valid : '0;

  dist_window #(
    .NUM_VCG(NUM_VCG)
  ) u_window (
    .clk            (clk),
    .rst_n          (rst_n),
    .window_write   (window_write),
    .window_vcg     (window_vcg),
    .window_slot    (window_slot),
    .vf_rdata       (vf_rdata),
    .beat_valid     (request),
    .beat_lane_valid(beat_lane_valid),
    .beat_lane_vcg  (front_lane_vcg),
    .beat_lane_index(front_lane_index),
    .map_data       (map_data),
    .map_data_valid (map_data_valid),
    .busy           (window_busy)
  );

  // status
  assign dist_active_bank = active_bank;
  assign dist_swap_armed = swap_armed;
  assign dist_in_lock = in_lock;
  assign dist_enabled = enabled;
  assign dist_swap_contradicted = contradicted;
  assign align_errors = align_count;

  // wake: inputs ahead of the gated stages, then a hold after the last activity
  logic       activity;
  logic [3:0] hold;

  assign activity = request | window_busy | refill_activity | issue | stage1_valid | stage2_valid
                  | access_busy | access_start | encap_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 4'(WAKE_HOLD_CYCLES);
    end else if (activity) begin
      hold <= 4'(WAKE_HOLD_CYCLES);
    end else if (hold != 4'd0) begin
      hold <= hold - 4'd1;
    end
  end

  assign wake = req_first | req_second | cal_req | encap_active | activity | (hold != 4'd0);

  // no work reaches the region while its clock is off
  a_clock_on_for_work : assert property (
    @(posedge clk_ungated) disable iff (rst_n !== 1'b1)
    (req_second | fifo_wr_valid | flush_done_valid | cal_swap_req | status_clear
     | (cal_req & ~access_wait_low)) |-> gate_open
  );

  // Idle: no request in the pipeline, read-ahead and refill at rest, no
  // calendar or register access, nothing from the encapsulator.
  logic region_idle;

  assign region_idle = rst_n & ~req_first & ~req_second & ~window_busy
                     & ~issue & ~stage1_valid & ~stage2_valid & ~refill_busy & ~refill_activity
                     & ~access_busy & ~access_start & ~cal_req & ~register_access & ~encap_active;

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

  a_bank_port_free : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    !(issue && access_go && (beat_bank == access_bank))
  );

  a_frame_long_enough : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    period_valid |-> (period >= 16'(MIN_FRAME_BEATS))
  );

  a_read_ahead_primed : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    !underflow
  );

endmodule
