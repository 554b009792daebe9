Whole sign-off run
==================

The first run of every sign-off check on one routed layout started at 07:41 on
the flow run of the same minute, with 8 threads, into ``build/signoff-full``.
The layout, netlist, constraints and sign-off configuration are those of
commit 031c0ce. The testbench is that of 760d60a, which changed only the
testbench. The run took 26 minutes and ended::

  SIGNOFF FAIL pta (not signed off): 25 passed; failed: crossings, ir, drc, record;
  not applicable: frozen, antenna, rebuilt, levels, faults

Timing closes in all three modes at every corner, on one netlist, one layout
and one clock tree, with extracted parasitics and 5% OCV. Four checks fail, and
only the IR drop is a miss of the design itself.

Results
-------

.. list-table:: Worst slack (ns)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func_g4
     - 0.069
     - 0.175
     - 0.222
     - 0.012
     - 0.011
     - 0.009
   * - func_g3
     - 0.140
     - 0.281
     - 0.349
     - 0.012
     - 0.012
     - 0.009
   * - scan_shift
     - 0.830
     - 0.889
     - 0.919
     - 0.003
     - 0.007
     - 0.008

No endpoint misses, so TNS is zero in every mode and corner. The worst setup
path is ``u_egress/rx_ack_seq[2]`` to ``u_tx/replay_number[8]`` in func_g4 at
SS. Paths through the SRAMs rest on their typical-only views and are
estimates.

.. list-table:: Other checks
   :header-rows: 1

   * - Check
     - Verdict
     - Figures
   * - bench, goals
     - pass
     - 12 of 12 runs; 8.0 cycles a flit each way in Gen4, Gen3 and at two
       clock phases, NAK to replay 5 cycles
   * - gatesim
     - pass
     - all 12 runs on the synthesized and the final netlist, from three seeds
       and from all ones
   * - coverage, mutants
     - pass
     - lines 99.4%, branches 99.4%; 26 of 30 mutants caught (17 of 20 in
       control logic)
   * - equiv, rtl
     - pass
     - final netlist equal to the synthesized one; 50 of 32,148 compare points
       against the RTL rest on random cycles
   * - clocks
     - pass
     - worst clock slew 34.5 ps (limit 60 ps), port register skew within
       limits in every mode
   * - electrical, parasitics, corners, sdc, constrained, exceptions
     - pass
     - 64,901 timed endpoints, 63 exceptions, each with a reason
   * - placement, macros, grid, routing, lvs
     - pass
     - no net above M7, 0 router violations, 0 opens and shorts
   * - power
     - pass
     - 91.7 mW on the Gen4 workload at TT, 59.5 mW of it in the macros
       (estimate)
   * - crossings
     - fail
     - every crossing listed; the only failure is a pending row with nothing
       left under it
   * - ir
     - fail
     - VDD 3.14% (22 mV) at ``u_egress/u_rf_3``, limit 2%; VSS not judged
   * - drc
     - fail
     - 1 marker of V0.M1.AUX.3 at (75.57, 14.72) um
   * - record
     - error
     - no recorded run for ``pta``

The failing lines::

  fail pending/reset/rst_core_n: nothing fails under the pending row pta:crossings:reset/rst_core_n: remove the row
  fail drop/VDD: 3.1437 % (at most 2), 22 mV at u_egress/u_rf_3/u_macro (202.028, 85.92)
  error drop/VSS: power.sources: ['M7', 208.28, 18] lies on no wire of VSS
  fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the
       direction perpendicular to the M1 length' at (75.57, 14.72) in pta; stock blocks have none
  error run: runs/signoff.csv has no row for pta: run once with --record, and commit it

Diagnosis
---------

- Crossings. The reset bypass fix (8327280) holds: ``reset/rst_core_n`` now
  passes with 14 crossings, all through the synchronizers. The pending row for
  the 808 crossings has nothing left under it and must be removed.
- IR drop on VDD. The worst point is on the east register file of the north
  band (``u_egress/u_rf_3``, 197.8 to 206.2 um), east of the last VDD feed
  column at x = 198.44 um. The drop rests on the macros' stated power (4 mW
  and 2.5 mW) and is an estimate, but it exceeds the 2% target by more than
  half.
- IR drop on VSS. The sign-off configuration lists a column of VSS feed points
  at x = 208.28 um, beyond the die (207.36 um wide), so the check could not
  run. That column must go from the VSS sources.
- DRC. One via marker in the standard cell area, in a rule that stock blocks
  do not break. The deck ran on 47 of the die's 231 windows, so other windows
  were not checked.
- Record. The run was not made with ``--record``, so no recorded row exists.

Not run or not checked
----------------------

- The antenna check does not apply to the kit, and LVS traced metal to cell
  pins only, since the kit has no LVS deck.
- The DRC deck ran on a sample of windows.
- Power and IR drop use a zero-delay workload, so glitch power is left out.
- The project's own checks of ``make signoff`` ran apart from this run on the
  same database: the netlist simulations passed (Scan chain ends) and the
  physical targets passed 13 of 13 (core insertion 242.5 ps, skew 27.3 ps).
