// Register port, management clock side
module cfg_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic        line_req,
  output logic        cmd_we,
  output logic [15:0] cmd_addr,
  output logic [31:0] cmd_wdata,
  input  logic        line_ack,
  input  logic        line_busy,
  input  logic [31:0] line_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    DONE
  } state_t;

  state_t     state;
  logic       request;
  logic       ack_sync;
  logic       busy_sync;

  // bring the line side levels across
  sync_2ff #(.WIDTH(1)) u_ack_sync (
    .clk(clk),
    .d  (line_ack),
    .q  (ack_sync)
  );

  sync_2ff #(.WIDTH(1)) u_busy_sync (
    .clk(clk),
    .d  (line_busy),
    .q  (busy_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= cfg_req;
    end
  end

  // A new command starts only once the line side is idle, so an access that
  // was still running there across a management reset cannot answer it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      line_req <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request && !busy_sync) begin
            line_req <= 1'b1;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (ack_sync) begin
            line_req <= 1'b0;
            cfg_ack <= 1'b1;
            state <= DONE;
          end
        end
        default: begin
          if (!request) begin
            cfg_ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Command and read data are held while they cross, so they carry no reset.
  always_ff @(posedge clk) begin
    if (state == IDLE && request && !busy_sync) begin
      cmd_we <= cfg_we;
      cmd_addr <= cfg_addr;
      cmd_wdata <= cfg_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (state == WAIT && ack_sync) begin
      cfg_rdata <= line_rdata;
    end
  end

endmodule
