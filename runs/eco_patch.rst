Release 1.1 patch
=================

Release 1.1 adds the transmit hold (CONTROL.TX_HOLD, STATUS.TX_HELD) and the
ID revision 0x50544102 as a metal-only change on the spare cells of
release 1.0 (Nathdwara-PTA specification, Release 1.1 patch plan). These runs
built the patch in the working tree on 2026-12-20 and judged it with the
sign-off command's checks one group at a time, before the whole runs.

Base
----

``make base`` rebuilt release 1.0 from commit 94c3a59 in
``build/release-1.0``. A second rebuild in a clone of that commit gave a
``6_final.def`` with the same SHA-256, and ``signoff run --only
slack,placement,clocks,power,ir`` on that clone reproduced release 1.0's
run record exactly:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 record
     - Rebuilt base
   * - Setup slack
     - 0.067037 ns
     - 0.067037 ns
   * - Hold slack
     - 0.004159 ns
     - 0.004159 ns
   * - Cell area
     - 7,655.84 um2
     - 7,655.84 um2
   * - Power
     - 90.5565 mW
     - 90.5565 mW
   * - Placed cells
     - 47,824
     - 47,824

Finding the nets
----------------

The new RTL synthesizes to one more register (``u_counters.tx_hold``). The
nets of the base that the patch joins were found by ``make eco-points``,
which simulates the base's routed netlist and release 1.0's RTL from the same
4,096 random register states and lists the nets that agree with each RTL
signal. Every needed signal matched exactly one net or its complement, for
example::

  u_tx.want_replay: 1 equal _24669_ | 1 inverted _13673_
  u_tx.flit_valid: 1 equal _13595_ | 0 inverted
  u_tx.credit_flit: 1 equal _13597_ | 1 inverted _13526_
  u_apb.reg_valid: 1 equal _12387_ | 2 inverted _10072_ net2814

Four rounds
-----------

.. list-table::
   :header-rows: 1

   * - Round
     - Change
     - Result
   * - 1
     - The hold at ``flit_valid``, at the credit test and at the control
       packet's replay input (not at the replay request, which is on the NAK
       path); the wires of every touched net removed
     - Slack, electrical and routing passed. M1 to M7 and V1 to V6 changed. A
       random simulation of the patched netlist against the new RTL's
       netlist then showed the control packet's OR5 reading two bits of the
       replay count directly.
   * - 2
     - Both bits masked at the OR5 (four spares); nets that only gained pins
       keep their wires
     - The sign-off's equiv and rtl checks both failed on
       ``u_tx.replay_left[0..5]``, and the equivalence checker with registers paired by name
       showed the same six points: the next replay count reads the credit
       test's complement (``_13526_``) through ``_62191_``. Setup +40.3 ps.
       M7 changed by three vias.
   * - 3
     - ``_13526_`` masked at ``_62191_`` (one spare); routes of the patch
       kept to M2 to M5
     - equiv, rtl, slack, electrical and routing passed. Of the upper layers
       only M6 and V5 changed, by one via of ``_24004_``, the inverter behind
       the SRAM stage's kind bit, whose net reaches M6.
   * - 4
     - Kind bit 1 taken from its flop's output through a spare inverter
     - M6 to M9 and V5 to V8 unchanged. This is release 1.1's patch.

Round 4 used 29 spares of seven groups and touched 62 nets, 17 of which lost
a pin and were routed anew (the seven groups' tie nets among them); the others kept
their wires and gained a branch. Incremental global routing took 0.4 s and
the detailed route 1.6 s, with no violation in any iteration.

Sign-off groups on round 4
--------------------------

``signoff run --only frozen,slack,electrical,routing,placement,structure,equiv,rtl``::

  PASS  placement    4 of 4 items passed, 65 s
  PASS  structure    7 of 7 items passed, 90 s
  PASS  equiv        6 of 6 items passed, 211 s
  FAIL  frozen       16 of 25 items passed, 249 s
  PASS  electrical   19 of 19 items passed, 348 s
  PASS  slack        60 of 60 items passed, 351 s
  PASS  rtl          7 of 7 items passed, 467 s
  PASS  routing      6 of 6 items passed, 483 s

The frozen check held every layer then, to learn which change. Base layers,
placement, pins, pin order, outline, ports and clock tree showed 0 changes,
and ``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved``
were 0 with ``nets_rerouted`` 63. The layers that changed::

  fail layer/M1: 60 changes    fail layer/V1: 60 changes
  fail layer/M2: 62 changes    fail layer/V2: 60 changes
  fail layer/M3: 61 changes    fail layer/V3: 45 changes
  fail layer/M4: 45 changes    fail layer/V4: 33 changes
  fail layer/M5: 33 changes

These are the ECO's masks: M1 to M5 and V1 to V4, nine in all (M1 by the
landing of the new vias onto the spares' pins). V0, M6 to M9 and V5 to V8 are
held in ``[frozen].layers`` since. The supply straps on M6 and M7 are
therefore on unchanged masks, and the rails and M5 straps share masks with
the patch's wires but kept their shapes (grid and base layers unchanged).

Timing before and after
-----------------------

Worst slack of each mode and corner, in ps, from the same checks on the
rebuilt base and on the patch:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS, TT, FF before
     - Setup SS, TT, FF after
     - Hold SS, TT, FF before
     - Hold SS, TT, FF after
   * - func_g4
     - +67.0, +180.5, +230.2
     - +39.1, +180.4, +230.2
     - +10.7, +11.3, +8.7
     - +10.4, +11.3, +8.7
   * - func_g3
     - +157.4, +278.2, +341.3
     - +157.4, +278.2, +341.3
     - +11.6, +12.0, +8.7
     - +11.4, +12.0, +8.7
   * - scan_shift
     - +819.1, +881.4, +913.7
     - +819.0, +881.4, +913.6
     - +7.9, +7.5, +4.2
     - +8.0, +7.4, +4.1

The patch costs func_g4 at SS 28 ps. Its worst path now runs from
``u_tx/oldest[0]`` through the NAK window sum and the two masked bits of the
replay count (a NAND2xp5 and an INVx2 of group 44) into the control packet's
gate and on to ``u_egress/ack_due`` (+39.1 ps). No path needed a spare buffer,
and nothing was resized.

Equivalence
-----------

``make eco-equiv`` proved, with the equivalence checker:

- the new RTL's synthesized netlist equal to the RTL (mode replace, guided by
  the synthesis stages): EQUIVALENT;
- the patched netlist equal to that netlist, register by register by name
  (mode strict), with the TX_HOLD spare named as the RTL's register and the
  28 unused spare flops, which drive nothing, left out of the compared copy:
  EQUIVALENT.

The same proof with one AND2 of the patched netlist changed to an OR2 ended
NOT-EQUIVALENT (exit 1), as it must (``make eco-equiv-bad``). A direct proof of
the patched netlist against the RTL, with the stages of either synthesis as
hints, ended INCONCLUSIVE after 13 minutes twice, so it was replaced by the
two steps.

What was not done
-----------------

- The patch was routed once per round with one router setting; no
  alternative spare choice was timed against this one.
- The TX_HOLD flop is in no scan chain, and the patch's gates are tested by
  no scan pattern. Release 1.0's chains are unchanged.
- The scan_shift and capture modes see the new gates only through the timing
  checks; the scan shift simulation of the patched netlist passed.
