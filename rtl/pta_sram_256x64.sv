// Single-port 256x64 SRAM wrapper with read data one cycle after the read.
module pta_sram_256x64 (
  input  logic        clk,
  input  logic        read,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (read | write),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  // One port, so a read and a write in one cycle would lose one of them
  read_write_collision : assert property (@(posedge clk) (read && write) !== 1'b1);

endmodule
