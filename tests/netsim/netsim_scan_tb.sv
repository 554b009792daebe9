// Shift test of every scan chain of the stitched netlist.
module netsim_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // CHAIN_LENGTH, CHAIN_INVERTED and CHAIN_COUNT come from the chain file
  `include "chains.svh"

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
      #5 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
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
    $finish;
  end

endmodule
