// Root clock mux
module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // ASAP7 has no MUX2, so the mux is an AO22 with an inverted select
  INVx2_ASAP7_75t_L u_inv (
    .A(select),
    .Y(select_n)
  );

  AO22x2_ASAP7_75t_L u_ao22 (
    .A1(clk0),
    .A2(select_n),
    .B1(clk1),
    .B2(select),
    .Y (clk_out)
  );

endmodule
