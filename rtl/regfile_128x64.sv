// fakeregfile_128x64 wrapper
module regfile_128x64 (
  input  logic        scan_en,
  input  logic        wclk,
  input  logic        we,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic        re,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  logic write_enable;
  logic read_enable;

  // block both ports during scan shift
  assign write_enable = we & ~scan_en;
  assign read_enable = re & ~scan_en;

  fakeregfile_128x64 u_macro (
    .wclk     (wclk),
    .wen_in   (write_enable),
    .waddr_in (waddr),
    .wdata_in (wdata),
    .wmask_in ({64{1'b1}}),
    .rclk     (rclk),
    .ren_in   (read_enable),
    .raddr_in (raddr),
    .rdata_out(rdata)
  );

endmodule
