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
  // the state term and the data term. Matrices are stored by columns.
  typedef logic [63:0][63:0] matrix_t;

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

  function automatic logic [63:0] times(input matrix_t columns, input logic [63:0] vector);
    logic [63:0] product;
    product = '0;
    for (int i = 0; i < 64; i++)
      if (vector[i])
        product = product ^ columns[i];
    return product;
  endfunction

  function automatic matrix_t transpose(input matrix_t columns);
    matrix_t rows;
    for (int i = 0; i < 64; i++)
      for (int j = 0; j < 64; j++)
        rows[i][j] = columns[j][i];
    return rows;
  endfunction

  // Gauss-Jordan elimination, which finds a pivot in every column of an invertible matrix
  function automatic logic invertible(input matrix_t columns);
    matrix_t rows;
    logic    found;
    logic [63:0] swap;
    rows = transpose(columns);
    for (int c = 0; c < 64; c++) begin
      found = 1'b0;
      for (int r = c; r < 64; r++)
        if (!found && rows[r][c]) begin
          found   = 1'b1;
          swap    = rows[r];
          rows[r] = rows[c];
          rows[c] = swap;
        end
      if (!found)
        return 1'b0;
      for (int r = 0; r < 64; r++)
        if (r != c && rows[r][c])
          rows[r] = rows[r] ^ rows[c];
    end
    return 1'b1;
  endfunction

  // The same elimination applied to the identity, for a matrix known to be invertible
  function automatic matrix_t inverse(input matrix_t columns);
    matrix_t rows;
    matrix_t result;
    logic    found;
    logic [63:0] swap;
    rows = transpose(columns);
    for (int i = 0; i < 64; i++)
      result[i] = 64'd1 << i;
    for (int c = 0; c < 64; c++) begin
      found = 1'b0;
      for (int r = c; r < 64; r++)
        if (!found && rows[r][c]) begin
          found     = 1'b1;
          swap      = rows[r];
          rows[r]   = rows[c];
          rows[c]   = swap;
          swap      = result[r];
          result[r] = result[c];
          result[c] = swap;
        end
      for (int r = 0; r < 64; r++)
        if (r != c && rows[r][c]) begin
          rows[r]   = rows[r] ^ rows[c];
          result[r] = result[r] ^ result[c];
        end
    end
    return transpose(result);
  endfunction

  // STATE BASIS
  // The remainder is kept in a basis in which the state matrix is block
  // companion, so each remainder bit depends on at most two of the previous
  // ones and the loop is a few XOR levels deep. The generator has the factor
  // x + 1 twice, so the state matrix has a minimal polynomial m of degree 63
  // and no cyclic vector: the basis is the Krylov sequence of bit 0 (63
  // vectors) and an eigenvector h(B)u outside it, where m = (x + 1) h. The
  // remainder is zero exactly when its image is, so the verdict needs no
  // conversion back.
  function automatic matrix_t basis();
    matrix_t     columns;
    logic [63:0] relation;
    logic [63:0] quotient;
    logic [63:0] seed;
    logic        done;
    columns[0] = 64'd1;
    for (int k = 1; k < 63; k++)
      columns[k] = state_term(columns[k-1]);

    // Any column that completes a basis gives the relation of the sequence
    done = 1'b0;
    for (int j = 0; j < 64; j++)
      if (!done) begin
        columns[63] = 64'd1 << j;
        done = invertible(columns);
      end
    relation = times(inverse(columns), state_term(columns[62]));

    // m(x) = x^63 + sum of relation[k] x^k, divided by x + 1
    quotient[63] = 1'b0;
    quotient[62] = 1'b1;
    for (int k = 62; k >= 1; k--)
      quotient[k-1] = relation[k] ^ quotient[k];

    done = 1'b0;
    for (int u = 0; u < 64; u++)
      if (!done) begin
        seed = 64'd0;
        for (int k = 62; k >= 0; k--)
          seed = state_term(seed) ^ (quotient[k] ? 64'd1 << u : 64'd0);
        columns[63] = seed;
        done = invertible(columns);
      end
    return columns;
  endfunction

  localparam matrix_t BASIS    = basis();
  localparam matrix_t TO_BASIS = inverse(BASIS);

  // The image of the last Krylov vector under the state matrix
  localparam logic [63:0] COMPANION = times(TO_BASIS, state_term(BASIS[62]));

  function automatic logic [63:0] state_step(input logic [63:0] image);
    return {image[63], image[61:0], 1'b0} ^ (image[62] ? {1'b0, COMPANION[62:0]} : 64'd0);
  endfunction

  // Bit q of byte b is message bit 8b + 7 - q of the beat
  function automatic logic [255:0][63:0] data_columns();
    logic [255:0][63:0] columns;
    for (int n = 0; n < 256; n++)
      columns[n] = times(TO_BASIS, POWER[248 - 8 * (n / 8) + n % 8]);
    return columns;
  endfunction

  localparam logic [255:0][63:0] DATA_COLUMN = data_columns();

  function automatic logic [63:0] slice_term(input int slice, input logic [63:0] data);
    logic [63:0] term;
    term = '0;
    for (int n = 0; n < 64; n++)
      if (data[n])
        term = term ^ DATA_COLUMN[64 * slice + n];
    return term;
  endfunction

  localparam logic [63:0] FIRST_TERM = times(TO_BASIS, state_term(64'hFFFF_FFFF_FFFF_FFFF));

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
      remainder <= (slice_first ? 64'd0 : state_step(remainder))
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
