// rosendale_gfp shared constants
package rosendale_gfp_pkg;

  // clients and queue
  localparam int NUM_CLIENTS = 32;
  localparam int RING_WORDS = 128;
  localparam int DESC_PER_CLIENT = 8;
  localparam int NUM_BANKS = 16;

  // queue read port latency in clk_line cycles, request to q_rd_data
  localparam int Q_RD_LATENCY = 4;

  // descriptor read latency in clk_line cycles, scheduler request to data
  localparam int DESC_RD_LATENCY = 3;

  // request to map_data latency in clk_line cycles
  localparam int MAP_LATENCY = 6;

  // calendar
  localparam int CAL_WORDS = 192;
  localparam int LANES = 8;
  localparam logic [7:0] FILL_BYTE = 8'h00;

  // distributor windows and calendar read-ahead
  localparam int WINDOW_WORDS = 3;
  localparam int WINDOW_BYTES = 8 * WINDOW_WORDS;
  localparam int READ_AHEAD = 8;
  localparam int RESTART_FILL_BEATS = READ_AHEAD + 2;
  localparam int MIN_FRAME_BEATS = 32;

  // cycles a unit keeps its clock after its last activity
  localparam int WAKE_HOLD_CYCLES = 15;

  // GFP constants
  localparam logic [31:0] CORE_HEADER_MASK = 32'hB6AB31E0;
  localparam logic [15:0] GFP_TYPE = 16'h0101;

  // register map
  localparam logic [31:0] ID_VALUE = 32'h47460001;

  // per-VCG FIFO depth in the 128-word VCG FIFO memory
  function automatic int vcg_fifo_depth(input int num_vcg);
    return (num_vcg <= 16) ? 8 : 6;
  endfunction

endpackage
