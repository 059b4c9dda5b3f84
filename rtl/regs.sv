// Configuration and status registers
module regs
  import rosendale_gfp_pkg::*;
(
  input  logic                        cfg_clk,
  input  logic                        cfg_rst_n,
  input  logic                        cfg_req,
  input  logic                        cfg_we,
  input  logic [15:0]                 cfg_addr,
  input  logic [31:0]                 cfg_wdata,
  output logic                        cfg_ack,
  output logic [31:0]                 cfg_rdata,

  input  logic                        line_clk,
  input  logic                        line_rst_n,

  output logic [NUM_CLIENTS-1:0][4:0] client_vcg,
  output logic [NUM_CLIENTS-1:0]      client_en,
  output logic [NUM_CLIENTS-1:0][3:0] client_weight,
  output logic                        client_config_changed,
  output logic                        client_write,

  output logic                        dist_enable,
  output logic                        cal_swap_req,
  output logic                        cal_swap_bank,
  output logic                        status_clear,
  output logic                        cal_req,
  output logic                        cal_we,
  output logic                        cal_bank,
  output logic [7:0]                  cal_addr,
  output logic [63:0]                 cal_wdata,
  input  logic                        cal_done,
  input  logic [63:0]                 cal_rdata,
  input  logic                        cal_refused,

  input  logic                        dist_active_bank,
  input  logic                        dist_swap_armed,
  input  logic                        dist_in_lock,
  input  logic                        dist_enabled,
  input  logic                        dist_swap_contradicted,
  input  logic [15:0]                 align_errors,
  input  logic [15:0]                 discarded_frames,
  input  logic [15:0]                 aborted_frames,
  input  logic [15:0]                 null_beats,

  output logic                        dist_wake
);

  // register addresses
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0004;
  localparam logic [15:0] ADDR_CAL_SWAP = 16'h0008;
  localparam logic [15:0] ADDR_STATUS = 16'h000C;
  localparam logic [15:0] ADDR_STATUS_CLEAR = 16'h0010;
  localparam logic [15:0] ADDR_ALIGN_ERRORS = 16'h0014;
  localparam logic [15:0] ADDR_DISCARDED = 16'h0018;
  localparam logic [15:0] ADDR_ABORTED = 16'h001C;
  localparam logic [15:0] ADDR_NULL_BEATS = 16'h0020;

  // management clock side
  logic        line_req;
  logic        cmd_we;
  logic [15:0] cmd_addr;
  logic [31:0] cmd_wdata;
  logic        line_ack;
  logic        line_busy;
  logic [31:0] line_rdata;

  cfg_port u_port (
    .clk       (cfg_clk),
    .rst_n     (cfg_rst_n),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .line_req  (line_req),
    .cmd_we    (cmd_we),
    .cmd_addr  (cmd_addr),
    .cmd_wdata (cmd_wdata),
    .line_ack  (line_ack),
    .line_busy (line_busy),
    .line_rdata(line_rdata)
  );

  logic req_sync;

  sync_2ff #(.WIDTH(1)) u_req_sync (
    .clk(line_clk),
    .d  (line_req),
    .q  (req_sync)
  );

  // line side access sequence
  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    ACCESS,
    CAL_WAIT,
    ACKED
  } state_t;

  state_t      state;
  logic        access_we;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;

  // The command is stable while the synchronized request is high.
  always_ff @(posedge line_clk) begin
    if (state == IDLE && req_sync) begin
      access_we <= cmd_we;
      access_addr <= cmd_addr;
      access_wdata <= cmd_wdata;
    end
  end

  // decode, registered
  logic        hit_id;
  logic        hit_control;
  logic        hit_cal_swap;
  logic        hit_status;
  logic        hit_status_clear;
  logic        hit_align_errors;
  logic        hit_discarded;
  logic        hit_aborted;
  logic        hit_null_beats;
  logic        hit_client;
  logic [4:0]  client_index;
  logic        hit_cal;
  logic        cal_high_half;

  always_ff @(posedge line_clk) begin
    if (state == DECODE) begin
      hit_id <= (access_addr == ADDR_ID);
      hit_control <= (access_addr == ADDR_CONTROL);
      hit_cal_swap <= (access_addr == ADDR_CAL_SWAP);
      hit_status <= (access_addr == ADDR_STATUS);
      hit_status_clear <= (access_addr == ADDR_STATUS_CLEAR);
      hit_align_errors <= (access_addr == ADDR_ALIGN_ERRORS);
      hit_discarded <= (access_addr == ADDR_DISCARDED);
      hit_aborted <= (access_addr == ADDR_ABORTED);
      hit_null_beats <= (access_addr == ADDR_NULL_BEATS);
      hit_client <= (access_addr[15:7] == 9'h002) & (access_addr[1:0] == 2'd0);
      client_index <= access_addr[6:2];
      hit_cal <= ((access_addr[15:12] == 4'h1) | (access_addr[15:12] == 4'h2))
               & (access_addr[11:3] < 9'(CAL_WORDS)) & (access_addr[1:0] == 2'd0);
      cal_high_half <= access_addr[2];
    end
  end

  // calendar word and bank of the access
  logic [7:0] access_word;
  logic       access_bank;

  assign access_word = access_addr[10:3];
  assign access_bank = access_addr[13];

  // configuration registers
  logic        cal_swap_value;
  logic        sticky_contradicted;
  logic        sticky_refused;
  logic [31:0] cal_low_hold;
  logic [1:0]  client_changed_stretch;

  logic        write_access;
  logic        read_access;
  logic        low_half_write;
  logic        low_half_refused;

  assign write_access = (state == ACCESS) & access_we;
  assign read_access = (state == ACCESS) & ~access_we;

  // A low half goes no further than the holding register, so its refusal is
  // decided here. An armed swap always names the inactive bank, so while one
  // is armed both banks are refused.
  assign low_half_write = write_access & hit_cal & ~cal_high_half;
  assign low_half_refused = (access_bank == dist_active_bank) | dist_swap_armed;

  always_ff @(posedge line_clk) begin
    if (!line_rst_n) begin
      dist_enable <= 1'b0;
      cal_swap_value <= 1'b0;
      cal_low_hold <= '0;
      for (int c = 0; c < NUM_CLIENTS; c++) begin
        client_vcg[c] <= 5'd0;
        client_en[c] <= 1'b0;
        client_weight[c] <= 4'd0;
      end
    end else if (write_access) begin
      if (hit_control) begin
        dist_enable <= access_wdata[0];
      end
      if (hit_cal_swap) begin
        cal_swap_value <= access_wdata[0];
      end
      if (low_half_write && !low_half_refused) begin
        cal_low_hold <= access_wdata;
      end
      if (hit_client) begin
        client_vcg[client_index] <= access_wdata[4:0];
        client_en[client_index] <= access_wdata[8];
        client_weight[client_index] <= access_wdata[15:12];
      end
    end
  end

  // Pulses to the scheduler and distributor, which are woken while an
  // access runs. The client pulse lasts two cycles because the scheduler
  // clock may start only on the second.
  always_ff @(posedge line_clk) begin
    if (!line_rst_n) begin
      cal_swap_req <= 1'b0;
      cal_swap_bank <= 1'b0;
      status_clear <= 1'b0;
      client_changed_stretch <= 2'd0;
    end else begin
      cal_swap_req <= write_access & hit_cal_swap
                    & (access_wdata[0] != dist_active_bank) & ~dist_swap_armed;
      if (write_access && hit_cal_swap) begin
        cal_swap_bank <= access_wdata[0];
      end
      status_clear <= write_access & hit_status_clear & access_wdata[0];
      if (write_access && hit_client) begin
        client_changed_stretch <= 2'd3;
      end else begin
        client_changed_stretch <= {1'b0, client_changed_stretch[1]};
      end
    end
  end

  assign client_config_changed = client_changed_stretch[0];
  assign client_write = write_access & hit_client;

  // sticky status bits, clear first
  always_ff @(posedge line_clk) begin
    if (!line_rst_n) begin
      sticky_contradicted <= 1'b0;
      sticky_refused <= 1'b0;
    end else begin
      if (status_clear) begin
        sticky_contradicted <= 1'b0;
      end else if (dist_swap_contradicted) begin
        sticky_contradicted <= 1'b1;
      end
      if (status_clear) begin
        sticky_refused <= 1'b0;
      end else if ((cal_req && cal_done && cal_refused) || (low_half_write && low_half_refused)) begin
        sticky_refused <= 1'b1;
      end
    end
  end

  // calendar access port
  always_ff @(posedge line_clk) begin
    if (!line_rst_n) begin
      cal_req <= 1'b0;
    end else if (state == ACCESS && hit_cal && (cal_high_half || !access_we)) begin
      cal_req <= 1'b1;
    end else if (cal_done) begin
      cal_req <= 1'b0;
    end
  end

  always_ff @(posedge line_clk) begin
    if (state == ACCESS && hit_cal) begin
      cal_we <= access_we;
      cal_bank <= access_bank;
      cal_addr <= access_word;
      cal_wdata <= {access_wdata, cal_low_hold};
    end
  end

  // read data, held across a line reset for the management side
  logic [31:0] status_word;

  assign status_word = {26'd0, sticky_refused, sticky_contradicted, dist_enabled,
                        dist_in_lock, dist_swap_armed, dist_active_bank};

  always_ff @(posedge line_clk) begin
    if (read_access) begin
      line_rdata <= '0;
      if (hit_id) begin
        line_rdata <= ID_VALUE;
      end
      if (hit_control) begin
        line_rdata <= {31'd0, dist_enable};
      end
      if (hit_cal_swap) begin
        line_rdata <= {31'd0, cal_swap_value};
      end
      if (hit_status) begin
        line_rdata <= status_word;
      end
      if (hit_align_errors) begin
        line_rdata <= {16'd0, align_errors};
      end
      if (hit_discarded) begin
        line_rdata <= {16'd0, discarded_frames};
      end
      if (hit_aborted) begin
        line_rdata <= {16'd0, aborted_frames};
      end
      if (hit_null_beats) begin
        line_rdata <= {16'd0, null_beats};
      end
      if (hit_client) begin
        line_rdata <= {16'd0, client_weight[client_index], 3'd0, client_en[client_index],
                       3'd0, client_vcg[client_index]};
      end
    end else if (state == CAL_WAIT && cal_done && !access_we) begin
      if (cal_refused) begin
        line_rdata <= '0;
      end else if (cal_high_half) begin
        line_rdata <= cal_rdata[63:32];
      end else begin
        line_rdata <= cal_rdata[31:0];
      end
    end
  end

  // access sequence
  state_t state_next;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (req_sync) begin
          state_next = DECODE;
        end
      end
      DECODE: begin
        state_next = ACCESS;
      end
      ACCESS: begin
        if (hit_cal && (cal_high_half || !access_we)) begin
          state_next = CAL_WAIT;
        end else begin
          state_next = ACKED;
        end
      end
      CAL_WAIT: begin
        if (cal_done) begin
          state_next = ACKED;
        end
      end
      default: begin
        if (!req_sync) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  // Busy and acknowledge cross to the management clock, so both are flops.
  always_ff @(posedge line_clk) begin
    if (!line_rst_n) begin
      state <= IDLE;
      line_busy <= 1'b0;
      line_ack <= 1'b0;
    end else begin
      state <= state_next;
      line_busy <= (state_next != IDLE);
      line_ack <= (state_next == ACKED);
    end
  end

  // The calendar memory runs on the distributor clock.
  assign dist_wake = (state != IDLE) | cal_req;

  // a calendar answer comes only to a request
  a_cal_done_requested : assert property (
    @(posedge line_clk) disable iff (line_rst_n !== 1'b1)
    cal_done |-> cal_req
  );

endmodule
