// Reset synchronizer with asynchronous assertion and release on the second clock edge.
module pta_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic sync_meta;
  logic sync_out;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync_meta <= 1'b0;
      sync_out  <= 1'b0;
    end else begin
      sync_meta <= 1'b1;
      sync_out  <= sync_meta;
    end
  end

  // Scan drives the reset straight from the pin. The bypass is built from kit
  // cells because synthesis otherwise folds a consensus term into one complex
  // gate, and the raw reset then reaches the registers past the synchronizer.
  logic func_mode;

  INVx1_ASAP7_75t_R u_inv (
    .A (test_mode),
    .Y (func_mode)
  );

  AO22x1_ASAP7_75t_R u_cell (
    .A1 (sync_out),
    .A2 (func_mode),
    .B1 (rst_n_in),
    .B2 (test_mode),
    .Y  (rst_n_out)
  );

endmodule
