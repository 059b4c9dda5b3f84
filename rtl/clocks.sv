// Clock roots, regional gates and reset synchronizers
module clocks (
  input  logic clk_line,
  input  logic clk_fab,
  input  logic clk_cfg,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic rst_line_n,
  input  logic rst_fab_n,
  input  logic rst_cfg_n,
  input  logic wake_ingress,
  input  logic wake_queue,
  input  logic wake_encap,
  input  logic wake_dist,
  output logic line_root,
  output logic fab_root,
  output logic cfg_root,
  output logic gclk_ingress,
  output logic gclk_queue,
  output logic gclk_encap,
  output logic gclk_dist,
  output logic en_ingress,
  output logic en_queue,
  output logic en_encap,
  output logic en_dist,
  output logic line_rst_n,
  output logic fab_rst_n,
  output logic cfg_rst_n,
  output logic fab_rst_in_line_n,
  output logic line_rst_in_fab_n
);

  logic ingress_in_reset;
  logic line_in_reset;

  // root muxes
  clock_mux u_line_mux (
    .clk0   (clk_line),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk_out(line_root)
  );

  clock_mux u_fab_mux (
    .clk0   (clk_fab),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk_out(fab_root)
  );

  clock_mux u_cfg_mux (
    .clk0   (clk_cfg),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk_out(cfg_root)
  );

  // reset synchronizers
  reset_sync u_line_rst (
    .clk      (line_root),
    .rst_pin_n(rst_line_n),
    .rst_n_out(line_rst_n)
  );

  reset_sync u_fab_rst (
    .clk      (fab_root),
    .rst_pin_n(rst_fab_n),
    .rst_n_out(fab_rst_n)
  );

  reset_sync u_cfg_rst (
    .clk      (cfg_root),
    .rst_pin_n(rst_cfg_n),
    .rst_n_out(cfg_rst_n)
  );

  reset_sync u_fab_rst_in_line (
    .clk      (line_root),
    .rst_pin_n(rst_fab_n),
    .rst_n_out(fab_rst_in_line_n)
  );

  reset_sync u_line_rst_in_fab (
    .clk      (fab_root),
    .rst_pin_n(rst_line_n),
    .rst_n_out(line_rst_in_fab_n)
  );

  // regions in reset keep their gates open
  assign line_in_reset = ~line_rst_n;
  assign ingress_in_reset = ~(line_rst_n & fab_rst_in_line_n);

  // ingress line side, region 1
  always_ff @(posedge line_root) begin
    en_ingress <= wake_ingress | ingress_in_reset;
  end

  clock_gate u_gate_ingress (
    .clk    (line_root),
    .enable (en_ingress),
    .scan_en(scan_en),
    .gclk   (gclk_ingress)
  );

  // queue and scheduler, region 2
  always_ff @(posedge line_root) begin
    en_queue <= wake_queue | line_in_reset;
  end

  clock_gate u_gate_queue (
    .clk    (line_root),
    .enable (en_queue),
    .scan_en(scan_en),
    .gclk   (gclk_queue)
  );

  // encapsulator, region 3
  always_ff @(posedge line_root) begin
    en_encap <= wake_encap | line_in_reset;
  end

  clock_gate u_gate_encap (
    .clk    (line_root),
    .enable (en_encap),
    .scan_en(scan_en),
    .gclk   (gclk_encap)
  );

  // distributor, region 4
  always_ff @(posedge line_root) begin
    en_dist <= wake_dist | line_in_reset;
  end

  clock_gate u_gate_dist (
    .clk    (line_root),
    .enable (en_dist),
    .scan_en(scan_en),
    .gclk   (gclk_dist)
  );

endmodule
