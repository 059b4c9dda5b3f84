// x^43+1 payload scrambler with one state per VCG
module encap_scrambler
#(
  parameter int NUM_VCG = 16
) (
  input  logic             clk,
  input  logic             rst_n,

  // compacted payload-area bytes of one word
  input  logic             valid,
  input  logic [NUM_VCG-1:0] select,
  input  logic [63:0]      bytes_in,
  input  logic [3:0]       count,

  // clear a flushed VCG
  input  logic             clear,
  input  logic [4:0]       clear_vcg,

  output logic [63:0]      bytes_out
);

  // state bit 0 is the oldest output bit, bit 42 the newest
  logic [NUM_VCG-1:0][42:0] state;
  logic [42:0]              current;
  logic [63:0]              serial_in;
  logic [63:0]              serial_out;
  logic [42:0]              next_state;

  always_comb begin
    current = '0;
    for (int v = 0; v < NUM_VCG; v++) begin
      current = current | (state[v] & {43{select[v]}});
    end
  end

  // bits in line order, most significant bit of each byte first
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      for (int t = 0; t < 8; t++) begin
        serial_in[8*j+t] = bytes_in[8*j+7-t];
      end
    end
    for (int n = 0; n < 64; n++) begin
      if (n < 43) begin
        serial_out[n] = serial_in[n] ^ current[n];
      end else begin
        serial_out[n] = serial_in[n] ^ serial_out[n-43];
      end
    end
    for (int j = 0; j < 8; j++) begin
      for (int t = 0; t < 8; t++) begin
        bytes_out[8*j+7-t] = serial_out[8*j+t];
      end
    end
  end

  // keep the last 43 bits sent after count bytes
  always_comb begin
    logic [106:0] history;
    history = {serial_out, current};
    next_state = current;
    for (int m = 0; m <= 8; m++) begin
      if (count == 4'(m)) begin
        next_state = history[8*m +: 43];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= '0;
    end else begin
      for (int v = 0; v < NUM_VCG; v++) begin
        if (clear && (clear_vcg == 5'(v))) begin
          state[v] <= '0;
        end else if (valid && select[v]) begin
          state[v] <= next_state;
        end
      end
    end
  end

endmodule
