// Behavioural model of the fakeram_256x128 single-port macro, written from
// its Liberty view and pin list: 256 words of 128 bits, one clock pin (clk),
// a chip enable (ce_in), a write enable (we_in), an 8-bit address (addr_in),
// write data (wd_in) and read data (rd_out), all sampled or launched on the
// rising edge of clk. A read updates rd_out after the edge; a write stores
// wd_in and leaves rd_out unchanged.
module fakeram_256x128 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [127:0] wd_in,
  output reg [127:0] rd_out
);

  reg [127:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      else
        rd_out <= mem[addr_in];
    end
  end

endmodule
