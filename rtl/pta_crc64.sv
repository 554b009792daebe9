// Pipelined CRC-64 (ECMA-182 generator) over 256-bit beats with a verdict three cycles after the last beat.
module pta_crc64 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [255:0] in_data,
  output logic         out_valid,
  output logic         out_ok
);

  localparam logic [63:0] POLY = 64'h42F0_E1EB_A9EA_3693;

  // MATRICES
  // A remainder bit or data bit reaches the end of a beat as the generator
  // advanced by a number of zero bits, so one table of 256 powers gives both
  // the state term and the data term.
  function automatic logic [63:0] advance(input logic [63:0] remainder);
    return {remainder[62:0], 1'b0} ^ (remainder[63] ? POLY : 64'd0);
  endfunction

  function automatic logic [255:0][63:0] powers();
    logic [255:0][63:0] table_out;
    table_out[0] = POLY;
    for (int n = 1; n < 256; n++)
      table_out[n] = advance(table_out[n-1]);
    return table_out;
  endfunction

  localparam logic [255:0][63:0] POWER = powers();

  // Remainder bit i leaves the register after 64 - i shifts, then 192 + i more follow
  function automatic logic [63:0] state_term(input logic [63:0] remainder);
    logic [63:0] term;
    term = '0;
    for (int i = 0; i < 64; i++)
      if (remainder[i])
        term = term ^ POWER[192 + i];
    return term;
  endfunction

  // Bit q of byte b is message bit 8b + 7 - q of the beat
  function automatic logic [63:0] slice_term(input int slice, input logic [63:0] data);
    logic [63:0] term;
    term = '0;
    for (int n = 0; n < 64; n++)
      if (data[n])
        term = term ^ POWER[248 - 8 * (8 * slice + n / 8) + n % 8];
    return term;
  endfunction

  localparam logic [63:0] FIRST_TERM = state_term(64'hFFFF_FFFF_FFFF_FFFF);

  // SLICE STAGE
  logic [63:0] partial [4];
  logic        slice_valid;
  logic        slice_first;
  logic        slice_last;

  // The start value's term rides in slice 0, which keeps it out of the loop
  always_ff @(posedge clk)
    partial[0] <= slice_term(0, in_data[63:0]) ^ (in_first ? FIRST_TERM : 64'd0);

  for (genvar s = 1; s < 4; s++) begin : g_slice
    always_ff @(posedge clk)
      partial[s] <= slice_term(s, in_data[64*s +: 64]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_valid <= 1'b0;
      slice_first <= 1'b0;
      slice_last  <= 1'b0;
    end else begin
      slice_valid <= in_valid;
      slice_first <= in_first;
      slice_last  <= in_last;
    end
  end

  // REMAINDER STAGE
  logic [63:0] remainder;
  logic        remainder_last;

  always_ff @(posedge clk) begin
    if (slice_valid)
      remainder <= (slice_first ? 64'd0 : state_term(remainder))
                   ^ partial[0] ^ partial[1] ^ partial[2] ^ partial[3];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      remainder_last <= 1'b0;
    else
      remainder_last <= slice_valid & slice_last;
  end

  // VERDICT
  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= remainder_last;
  end

  always_ff @(posedge clk)
    out_ok <= (remainder == 64'd0);

endmodule
