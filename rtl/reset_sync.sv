// Reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_n_out
);

  logic stage1;

  // The raw pin is data, not an asynchronous reset, because no ASAP7 scan
  // flop has one. Assertion therefore takes two edges of clk as well.
  always_ff @(posedge clk) begin
    stage1 <= rst_pin_n;
    rst_n_out <= stage1;
  end

endmodule
