// Two-port 128x64 register file wrapper on one clock, read data one cycle after the read.
module pta_rf_128x64 (
  input  logic        clk,
  input  logic        write,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        read,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (write),
    .ren_in    (read),
    .waddr_in  (waddr),
    .raddr_in  (raddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rdata)
  );

endmodule
