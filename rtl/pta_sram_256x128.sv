// Single-port 256x128 SRAM wrapper with read data one cycle after the read,
// the derivative part's replay memory. As in the 256x64 wrapper, the macro's
// clock passes a clock gate that the unit opens for the cycles of an access
// only; this gate clocks 128 bits of every word.
module pta_sram_256x128 (
  input  logic         clk,
  input  logic         clock_enable,   // opens the gate for the coming edge
  input  logic         read,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic macro_clk;

  // The test enable stays low, since the macro is on no scan chain. In shift
  // the gate still follows the access registers, which hold shift data.
  pta_icg u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (1'b0),
    .gated_clk   (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (read | write),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  // One port, so a read and a write in one cycle would lose one of them
  read_write_collision : assert property (@(posedge clk) (read && write) !== 1'b1);

  // The gate is open at an edge exactly when that edge makes an access
  gate_open_for_access : assert property (@(posedge clk) clock_enable === (read | write));

endmodule
