// Distributor byte windows and lane gather
module dist_window
  import rosendale_gfp_pkg::*;
#(
  parameter int NUM_VCG = 16
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // refill word, one cycle after the memory read
  input  logic                          window_write,
  input  logic [4:0]                    window_vcg,
  input  logic [1:0]                    window_slot,
  input  logic [63:0]                   vf_rdata,

  // beat from the request stage
  input  logic                          beat_valid,
  input  logic [LANES-1:0]              beat_lane_valid,
  input  logic [LANES-1:0][4:0]         beat_lane_vcg,
  input  logic [LANES-1:0][4:0]         beat_lane_index,

  output logic [63:0]                   map_data,
  output logic                          map_data_valid,
  output logic                          busy
);

  localparam int GROUP = 4;
  localparam int GROUPS = (NUM_VCG + GROUP - 1) / GROUP;

  // window words
  logic [NUM_VCG-1:0][WINDOW_WORDS-1:0][63:0] window;

  always_ff @(posedge clk) begin
    for (int v = 0; v < NUM_VCG; v++) begin
      for (int w = 0; w < WINDOW_WORDS; w++) begin
        if (window_write && (window_vcg == 5'(v)) && (window_slot == 2'(w))) begin
          window[v][w] <= vf_rdata;
        end
      end
    end
  end

  // stage 2: register the beat
  logic                      r2_valid;
  logic [LANES-1:0]          r2_lane_valid;
  logic [LANES-1:0][4:0]     r2_lane_vcg;
  logic [LANES-1:0][4:0]     r2_lane_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r2_valid <= 1'b0;
    end else begin
      r2_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    r2_lane_valid <= beat_lane_valid;
    r2_lane_vcg <= beat_lane_vcg;
    r2_lane_index <= beat_lane_index;
  end

  // stage 3: one-hot selects
  logic                                r3_valid;
  logic [LANES-1:0]                    r3_lane_valid;
  logic [LANES-1:0][NUM_VCG-1:0]       r3_vcg_select;
  logic [LANES-1:0][WINDOW_BYTES-1:0]  r3_byte_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r3_valid <= 1'b0;
    end else begin
      r3_valid <= r2_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      r3_lane_valid[i] <= r2_valid & r2_lane_valid[i];
      for (int v = 0; v < NUM_VCG; v++) begin
        r3_vcg_select[i][v] <= (r2_lane_vcg[i] == 5'(v));
      end
      for (int j = 0; j < WINDOW_BYTES; j++) begin
        r3_byte_select[i][j] <= (r2_lane_index[i] == 5'(j));
      end
    end
  end

  // stage 3 gather, partial OR over groups of four VCGs
  logic [LANES-1:0][GROUPS-1:0][7:0] partial;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int g = 0; g < GROUPS; g++) begin
        partial[i][g] = '0;
        for (int k = 0; k < GROUP; k++) begin
          if (g * GROUP + k < NUM_VCG) begin
            for (int j = 0; j < WINDOW_BYTES; j++) begin
              partial[i][g] = partial[i][g]
                            | (window[(g*GROUP+k)%NUM_VCG][j/8][8*(j%8) +: 8]
                               & {8{r3_vcg_select[i][(g*GROUP+k)%NUM_VCG] & r3_byte_select[i][j]}});
            end
          end
        end
      end
    end
  end

  logic                               r4_valid;
  logic [LANES-1:0]                   r4_lane_valid;
  logic [LANES-1:0][GROUPS-1:0][7:0]  r4_partial;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r4_valid <= 1'b0;
    end else begin
      r4_valid <= r3_valid;
    end
  end

  always_ff @(posedge clk) begin
    r4_lane_valid <= r3_lane_valid;
    r4_partial <= partial;
  end

  // stage 4: join the groups, fill lanes without a VCG
  logic [63:0] beat_data;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic [7:0] lane_byte;
      lane_byte = '0;
      for (int g = 0; g < GROUPS; g++) begin
        lane_byte = lane_byte | r4_partial[i][g];
      end
      beat_data[8*i +: 8] = r4_lane_valid[i] ? lane_byte : FILL_BYTE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_data_valid <= 1'b0;
      map_data <= '0;
    end else begin
      map_data_valid <= r4_valid;
      map_data <= beat_data;
    end
  end

  assign busy = r2_valid | r3_valid | r4_valid | map_data_valid;

endmodule
