package pta_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import pta_ref_pkg::*;

  // RESULTS
  int errors = 0;
  int error_limit = 30;

  function automatic void fail(string message);
    errors++;
    if (errors <= error_limit)
      $display("ERROR %0t: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE %0t: %s", $realtime, message);
  endfunction

  // PORT TIMING
  // Models drive the adapter's inputs +drive_ps after their clock's pin edge
  // and read its outputs +sample_ps after it, 100 ps and the drive time by
  // default. A delay-annotated netlist needs the drive after the clock
  // insertion and hold, and the sample after the outputs settle.
  function automatic real drive_delay();
    int ps = 100;
    void'($value$plusargs("drive_ps=%d", ps));
    return ps / 1000.0;
  endfunction

  function automatic real sample_delay();
    int ps;
    if (!$value$plusargs("sample_ps=%d", ps))
      return drive_delay();
    return ps / 1000.0 > drive_delay() ? ps / 1000.0 : drive_delay();
  endfunction

  // FLITS AS SENT
  // Ingress flits are logged by the switch-port source, egress flits by the far
  // end. Scoreboards look flits up by the index in bytes 0 to 3.
  localparam bit [7:0] INGRESS_STREAM = 8'h1A;
  localparam bit [7:0] EGRESS_STREAM  = 8'hE9;

  flit_t    ingress_log[int];
  bit [9:0] ingress_seq[int];
  bit       ingress_bad[int];

  flit_t    egress_log[int];
  bit       egress_bad[int];

endpackage
