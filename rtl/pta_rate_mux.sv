// Glitch-free core clock mux between clk_g4 and clk_g3, with scan_clk in test mode.
module pta_rate_mux (
  input  logic clk_g4,
  input  logic clk_g3,
  input  logic scan_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic sel_gen4,
  output logic clk_core
);

  // Each side opens its gate only after it sees the other side's enable low, and
  // the gate latch changes only while its clock is low, so both gated clocks carry
  // whole pulses and never overlap. Reset is asynchronous because it must bring
  // clk_g4 up while no core clock may run.

  // GEN4 SIDE
  logic g4_register_clk;
  logic g4_select_meta;
  logic g4_select_sync;
  logic g4_other_meta;
  logic g4_other_sync;
  logic g4_enable;
  logic g4_gated_clk;

  // GEN3 SIDE
  logic g3_register_clk;
  logic g3_select_meta;
  logic g3_select_sync;
  logic g3_other_meta;
  logic g3_other_sync;
  logic g3_enable;
  logic g3_gated_clk;

  logic scan_gated_clk;

  pta_clk_test_mux u_g4_clk_mux (
    .clk_func  (clk_g4),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (g4_register_clk)
  );

  always_ff @(posedge g4_register_clk or negedge rst_n) begin
    if (!rst_n) begin
      g4_select_meta <= 1'b1;
      g4_select_sync <= 1'b1;
    end else begin
      g4_select_meta <= sel_gen4;
      g4_select_sync <= g4_select_meta;
    end
  end

  // Not reset, so that in reset clk_g4 opens only after clk_g3's gate is seen shut.
  // Setting this enable at once would merge the last clk_g3 pulse with a clk_g4 pulse.
  always_ff @(posedge g4_register_clk) begin
    g4_other_meta <= g3_enable;
    g4_other_sync <= g4_other_meta;
    g4_enable     <= g4_select_sync & ~g4_other_sync;
  end

  pta_icg u_g4_icg (
    .clk         (clk_g4),
    .enable      (g4_enable & ~test_mode),
    .test_enable (1'b0),
    .gated_clk   (g4_gated_clk)
  );

  pta_clk_test_mux u_g3_clk_mux (
    .clk_func  (clk_g3),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (g3_register_clk)
  );

  always_ff @(posedge g3_register_clk or negedge rst_n) begin
    if (!rst_n) begin
      g3_select_meta <= 1'b1;
      g3_select_sync <= 1'b1;
      g3_other_meta  <= 1'b1;
      g3_other_sync  <= 1'b1;
      g3_enable      <= 1'b0;
    end else begin
      g3_select_meta <= sel_gen4;
      g3_select_sync <= g3_select_meta;
      g3_other_meta  <= g4_enable;
      g3_other_sync  <= g3_other_meta;
      g3_enable      <= ~g3_select_sync & ~g3_other_sync;
    end
  end

  pta_icg u_g3_icg (
    .clk         (clk_g3),
    .enable      (g3_enable & ~test_mode),
    .test_enable (1'b0),
    .gated_clk   (g3_gated_clk)
  );

  // SCAN SIDE
  pta_icg u_scan_icg (
    .clk         (scan_clk),
    .enable      (test_mode),
    .test_enable (1'b0),
    .gated_clk   (scan_gated_clk)
  );

  OR3x1_ASAP7_75t_R u_or (
    .A (g4_gated_clk),
    .B (g3_gated_clk),
    .C (scan_gated_clk),
    .Y (clk_core)
  );

endmodule
