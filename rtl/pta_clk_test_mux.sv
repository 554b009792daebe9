// Static clock mux that hands a functional clock over to the scan clock.
module pta_clk_test_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  logic func_mode;

  // test_mode never toggles while either clock runs, so a plain AND-OR is glitch-free
  INVx1_ASAP7_75t_R u_inv (
    .A (test_mode),
    .Y (func_mode)
  );

  AO22x1_ASAP7_75t_R u_cell (
    .A1 (clk_func),
    .A2 (func_mode),
    .B1 (clk_test),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
