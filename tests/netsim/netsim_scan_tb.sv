// Shift test of every scan chain of the stitched netlist.
module netsim_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // CHAIN_LENGTH, CHAIN_INVERTED and CHAIN_COUNT come from the chain file
  `include "chains.svh"

  // MACRO_CLOCK_COUNT, MACRO_CLOCK_NAME and macro_clocks come from the netlist
  `include "macro_clocks.svh"

  logic       scan_clk = 1'b0;
  logic [9:0] scan_in  = '0;
  wire  [9:0] scan_out;

  pta dut (
    .clk_g4        (1'b0),
    .clk_g3        (1'b0),
    .clk_pcie      (1'b0),
    .clk_apb       (1'b0),
    .scan_clk      (scan_clk),
    .rst_core_n    (1'b1),
    .rst_pcie_n    (1'b1),
    .rst_apb_n     (1'b1),
    .rate_sel      (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .pcie_rx_valid (1'b0),
    .pcie_rx_ready (),
    .pcie_rx_sof   (1'b0),
    .pcie_rx_data  ('0),
    .pcie_tx_valid (),
    .pcie_tx_ready (1'b0),
    .pcie_tx_sof   (),
    .pcie_tx_data  (),
    .tp_tx_valid   (),
    .tp_tx_sop     (),
    .tp_tx_data    (),
    .tp_tx_credit  (1'b0),
    .tp_rx_valid   (1'b0),
    .tp_rx_sop     (1'b0),
    .tp_rx_data    ('0),
    .tp_rx_credit  (),
    .tp_rate_gen4  (),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     ('0),
    .apb_pwdata    ('0),
    .apb_pstrb     ('0),
    .apb_pprot     ('0),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   ()
  );

  // MACRO CLOCK EDGES
  // A change from 0 to 1 is an edge. A change from 0 to X or Z is counted
  // apart as unknown, since the access registers that open the gates are
  // unknown until the first load of the chains ends.
  bit   loaded = 1'b0;                       // every chain filled once
  int   macro_edges [MACRO_CLOCK_COUNT];
  int   macro_loaded_edges [MACRO_CLOCK_COUNT];
  int   macro_unknown [MACRO_CLOCK_COUNT];
  int   macro_undriven [MACRO_CLOCK_COUNT];        // samples at Z
  int   macro_late_unknown [MACRO_CLOCK_COUNT];    // samples at X once loaded
  logic macro_level [MACRO_CLOCK_COUNT];

  for (genvar i = 0; i < MACRO_CLOCK_COUNT; i++) begin : g_macro_clock
    initial begin
      macro_edges[i] = 0;
      macro_loaded_edges[i] = 0;
      macro_unknown[i] = 0;
      macro_undriven[i] = 0;
      macro_late_unknown[i] = 0;
      macro_level[i] = 1'bx;
    end

    always @(macro_clocks[i]) begin
      if (macro_level[i] === 1'b0 && macro_clocks[i] === 1'b1) begin
        macro_edges[i]++;
        macro_loaded_edges[i] += loaded;
      end else if (macro_level[i] === 1'b0 && $isunknown(macro_clocks[i]))
        macro_unknown[i]++;
      macro_level[i] = macro_clocks[i];
    end
  end

  // PATTERN
  // The bit shifted in at edge k of chain c: zeros until the chain is full,
  // one walking one, then alternating bits, then a scrambled tail.
  function automatic bit pattern(int chain, int k);
    int length = CHAIN_LENGTH[chain];
    int unsigned mixed;
    if (k <= 2 * length + 20)
      return k == length + 5 + chain;
    if (k <= 3 * length + 40)
      return k[0];
    mixed = (k * 32'd2654435761) ^ (chain * 32'd40503);
    return mixed[17] ^ mixed[9];
  endfunction

  // SHIFT AND COMPARE
  // Just before edge k, scan_out shows the bit that went in at edge k - length.
  initial begin
    int longest = 0;
    int total;
    int checked [CHAIN_COUNT];
    int wrong [CHAIN_COUNT];
    int unknown [CHAIN_COUNT];
    int arrival [CHAIN_COUNT];
    int failures = 0;
    int macro_failures = 0;
    int macro_total = 0;
    int macro_loaded_total = 0;

    for (int c = 0; c < CHAIN_COUNT; c++) begin
      longest = CHAIN_LENGTH[c] > longest ? CHAIN_LENGTH[c] : longest;
      checked[c] = 0;
      wrong[c] = 0;
      unknown[c] = 0;
      arrival[c] = -1;
    end
    total = 3 * longest + 240;

    for (int k = 1; k <= total + 1; k++) begin
      for (int c = 0; c < CHAIN_COUNT; c++) begin
        int length = CHAIN_LENGTH[c];
        logic expected;
        if (k <= length)
          continue;
        expected = pattern(c, k - length) ^ CHAIN_INVERTED[c];
        checked[c]++;
        if ($isunknown(scan_out[c])) begin
          if (unknown[c] == 0)
            $display("scan_out[%0d] unknown before edge %0d", c, k);
          unknown[c]++;
        end else if (scan_out[c] !== expected) begin
          if (wrong[c] < 3)
            $display("scan_out[%0d] is %b before edge %0d, expected %b", c, scan_out[c], k, expected);
          wrong[c]++;
        end
        if (arrival[c] < 0 && k <= 2 * length + 20 && scan_out[c] === !CHAIN_INVERTED[c])
          arrival[c] = k - (length + 5 + c);
      end
      if (k > total)
        break;
      for (int c = 0; c < CHAIN_COUNT; c++)
        scan_in[c] = pattern(c, k);
      loaded = k > longest;
      #4 sample_macro_clocks();
      #1 scan_clk = 1'b1;
      #1 sample_macro_clocks();
      #4 scan_clk = 1'b0;
    end

    for (int c = 0; c < CHAIN_COUNT; c++) begin
      bit good = wrong[c] == 0 && unknown[c] == 0 && arrival[c] == CHAIN_LENGTH[c];
      $display("CHAIN %0d length %0d inverted %0d walking_one_edges %0d checked %0d wrong %0d unknown %0d %s",
               c, CHAIN_LENGTH[c], CHAIN_INVERTED[c], arrival[c], checked[c], wrong[c], unknown[c],
               good ? "ok" : "FAIL");
      failures += !good;
    end
    $display("SHIFT_EDGES %0d", total);
    if (failures == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL: %0d chains", failures);

    // Macro clock counts
    for (int i = 0; i < MACRO_CLOCK_COUNT; i++) begin
      bit good = macro_undriven[i] == 0 && macro_late_unknown[i] == 0;
      $display("MACRO_CLOCK %s edges %0d unknown %0d shift_cycles %0d loaded_edges %0d loaded_cycles %0d %s",
               MACRO_CLOCK_NAME[i], macro_edges[i], macro_unknown[i], total,
               macro_loaded_edges[i], total - longest, good ? "ok" : "FAIL");
      if (macro_undriven[i] > 0)
        $display("MACRO_CLOCK %s not driven: Z in %0d samples", MACRO_CLOCK_NAME[i], macro_undriven[i]);
      if (macro_late_unknown[i] > 0)
        $display("MACRO_CLOCK %s unknown in %0d samples after the first load",
                 MACRO_CLOCK_NAME[i], macro_late_unknown[i]);
      macro_total += macro_edges[i];
      macro_loaded_total += macro_loaded_edges[i];
      macro_failures += !good;
    end
    $display("MACRO_CLOCK_TOTAL pins %0d edges %0d shift_cycles %0d loaded_edges %0d loaded_cycles %0d",
             MACRO_CLOCK_COUNT, macro_total, total, macro_loaded_total, total - longest);
    if (macro_failures == 0)
      $display("MACRO CLOCK COUNT PASS");
    else
      $display("MACRO CLOCK COUNT FAIL: %0d pins", macro_failures);
    $finish;
  end

  // A pin at Z is never driven. X is expected only while the chains are
  // still filling from their unknown start.
  task automatic sample_macro_clocks();
    for (int i = 0; i < MACRO_CLOCK_COUNT; i++) begin
      if (macro_clocks[i] === 1'bz)
        macro_undriven[i]++;
      else if (loaded && $isunknown(macro_clocks[i]))
        macro_late_unknown[i]++;
    end
  endtask

endmodule
