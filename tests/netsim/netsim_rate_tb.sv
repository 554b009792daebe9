// Rate switch run of the top-level testbench on the netlist, with pulse monitors on the core clock and the gated macro clocks.
module netsim_rate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // The bench and its scoreboard run unchanged, with the netlist as dut
  pta_tb bench ();

  // CLOCKS
  // The bench runs clk_g3 and clk_pcie at fixed periods, so all three core
  // side clocks are forced from here: clk_g4 and clk_pcie at +period_ns and
  // clk_g3 at twice it, with the bench's offsets. Each edge is placed at its
  // exact time and rounded to the 1 ps step, so that a period such as
  // 0.9091 ns holds on average and every phase is within 0.5 ps of half of it.
  real     period = clock_period();
  realtime min_pulse = 0.9 * clock_period() / 2.0;   // 0.9 of clk_g4's half period
  logic    clk_g4 = 1'b0;
  logic    clk_g3 = 1'b0;
  logic    clk_pcie = 1'b0;

  function automatic real clock_period();
    real value = 0.0;
    void'($value$plusargs("period_ns=%f", value));
    return value;
  endfunction

  task automatic drive_clock(ref logic clock, input realtime first, input realtime half);
    for (longint index = 0; 1; index++) begin
      #(first + index * half - $realtime);
      clock = ~clock;
    end
  endtask

  initial begin
    if (period <= 0.0)
      $fatal(1, "no clock period, +period_ns must be given");
    $display("CLOCKS period_ps %0.2f clk_g3_period_ps %0.2f pulse_floor_ps %0.3f",
             period * 1000.0, 2.0 * period * 1000.0, min_pulse * 1000.0);
    force bench.clk_g4 = clk_g4;
    force bench.clk_g3 = clk_g3;
    force bench.clk_pcie = clk_pcie;
    fork
      drive_clock(clk_g4, period / 2.0, period / 2.0);
      drive_clock(clk_g3, 0.13 + period, period);
      drive_clock(clk_pcie, period / 2.0, period / 2.0);
    join_none
  end

  // The mux output net has no name after synthesis, so the monitor taps the
  // output pin of the OR3 that ends the rate mux.
  wire clk_core = bench.dut.\u_rate_mux/u_or .Y;

  // PULSE MONITOR
  // Armed on the first rising edge after rst_core_n is released. Every later
  // edge closes a high or low phase, which must last min_pulse or more.
  bit      armed = 1'b0;
  logic    last_level = 1'bx;
  realtime last_edge = 0.0;
  realtime shortest_high = 1.0e9;
  realtime shortest_low = 1.0e9;
  realtime longest_high = 0.0;
  int      high_phases = 0;
  int      low_phases = 0;
  int      short_phases = 0;
  int      unknown_edges = 0;

  always @(clk_core) begin
    realtime width = $realtime - last_edge;
    if (!armed) begin
      armed = bench.rst_core_n === 1'b1 && last_level === 1'b0 && clk_core === 1'b1;
    end else if ($isunknown(clk_core)) begin
      if (unknown_edges < 5)
        $display("clk_core unknown at %t", $realtime);
      unknown_edges++;
    end else if (last_level === 1'b1 && clk_core === 1'b0) begin
      high_phases++;
      shortest_high = width < shortest_high ? width : shortest_high;
      longest_high = width > longest_high ? width : longest_high;
      if (width < min_pulse) begin
        if (short_phases < 5)
          $display("clk_core high for %0.3f ns, ending at %t", width, $realtime);
        short_phases++;
      end
    end else if (last_level === 1'b0 && clk_core === 1'b1) begin
      low_phases++;
      shortest_low = width < shortest_low ? width : shortest_low;
      if (width < min_pulse) begin
        if (short_phases < 5)
          $display("clk_core low for %0.3f ns, ending at %t", width, $realtime);
        short_phases++;
      end
    end
    last_level = clk_core;
    last_edge = $realtime;
  end

  // SWITCHES SEEN
  int to_gen3 = 0;
  int to_gen4 = 0;

  always @(bench.tp_rate_gen4) begin
    if (armed && bench.tp_rate_gen4 === 1'b0)
      to_gen3++;
    if (armed && bench.tp_rate_gen4 === 1'b1)
      to_gen4++;
  end

  // GATED MACRO CLOCKS
  // Every macro clock pin, each behind its own clock gate: twelve on the
  // released part, ten on the derivative (PTA_REPLAY_2X128) with its two
  // replay SRAMs. A gate that opens or shuts in the wrong phase, or across a
  // rate change, would cut a pulse here while the core clock stays clean.
`ifdef PTA_REPLAY_2X128
  localparam int MACRO_PINS = 10;

  wire [MACRO_PINS-1:0] macro_clocks = {
    bench.dut.\u_replay/u_sram_0/u_macro .clk,  bench.dut.\u_replay/u_sram_1/u_macro .clk,
`else
  localparam int MACRO_PINS = 12;

  wire [MACRO_PINS-1:0] macro_clocks = {
    bench.dut.\u_replay/u_sram_0/u_macro .clk,  bench.dut.\u_replay/u_sram_1/u_macro .clk,
    bench.dut.\u_replay/u_sram_2/u_macro .clk,  bench.dut.\u_replay/u_sram_3/u_macro .clk,
`endif
    bench.dut.\u_egress/u_rf_0/u_macro .wclk,   bench.dut.\u_egress/u_rf_0/u_macro .rclk,
    bench.dut.\u_egress/u_rf_1/u_macro .wclk,   bench.dut.\u_egress/u_rf_1/u_macro .rclk,
    bench.dut.\u_egress/u_rf_2/u_macro .wclk,   bench.dut.\u_egress/u_rf_2/u_macro .rclk,
    bench.dut.\u_egress/u_rf_3/u_macro .wclk,   bench.dut.\u_egress/u_rf_3/u_macro .rclk
  };

  realtime macro_last_edge [MACRO_PINS];
  logic    macro_last_level [MACRO_PINS];
  realtime macro_shortest_high = 1.0e9;
  realtime macro_shortest_low = 1.0e9;
  int      macro_high_phases = 0;
  int      macro_short_phases = 0;
  int      macro_unknown_edges = 0;

  for (genvar i = 0; i < MACRO_PINS; i++) begin : g_macro_clock
    initial begin
      macro_last_edge[i] = 0.0;
      macro_last_level[i] = 1'bx;
    end

    always @(macro_clocks[i]) begin
      realtime width = $realtime - macro_last_edge[i];
      if (armed) begin
        if ($isunknown(macro_clocks[i])) begin
          if (macro_unknown_edges < 5)
            $display("macro clock %0d unknown at %t", i, $realtime);
          macro_unknown_edges++;
        end else if (macro_last_level[i] === 1'b1 && macro_clocks[i] === 1'b0) begin
          macro_high_phases++;
          macro_shortest_high = width < macro_shortest_high ? width : macro_shortest_high;
          if (width < min_pulse) begin
            if (macro_short_phases < 5)
              $display("macro clock %0d high for %0.3f ns, ending at %t", i, width, $realtime);
            macro_short_phases++;
          end
        end else if (macro_last_level[i] === 1'b0 && macro_clocks[i] === 1'b1) begin
          macro_shortest_low = width < macro_shortest_low ? width : macro_shortest_low;
          if (width < min_pulse) begin
            if (macro_short_phases < 5)
              $display("macro clock %0d low for %0.3f ns, ending at %t", i, width, $realtime);
            macro_short_phases++;
          end
        end
      end
      macro_last_level[i] = macro_clocks[i];
      macro_last_edge[i] = $realtime;
    end
  end

  final begin
    $display("PULSES high %0d low %0d shortest_high_ps %0.0f shortest_low_ps %0.0f longest_high_ps %0.0f short %0d unknown %0d",
             high_phases, low_phases, shortest_high * 1000.0, shortest_low * 1000.0, longest_high * 1000.0,
             short_phases, unknown_edges);
    $display("MACRO_PULSES high %0d shortest_high_ps %0.0f shortest_low_ps %0.0f short %0d unknown %0d",
             macro_high_phases, macro_shortest_high * 1000.0, macro_shortest_low * 1000.0,
             macro_short_phases, macro_unknown_edges);
    $display("SWITCHES to_gen3 %0d to_gen4 %0d", to_gen3, to_gen4);
    if (period > 0.0 && armed && high_phases > 0 && short_phases == 0 && unknown_edges == 0 && to_gen3 >= 40 && to_gen4 >= 40
        && macro_high_phases > 0 && macro_short_phases == 0 && macro_unknown_edges == 0)
      $display("NETSIM PULSE PASS");
    else
      $display("NETSIM PULSE FAIL");
  end

endmodule
