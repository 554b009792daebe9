Release 1.0
===========

Release 1.0 is the layout with the frozen outline and the spare cells (run
record Frozen outline and spare cells), with the hand-off views, the
test-mode run and the checks aimed at the mutant survivors. Two runs from
clean checkouts judged it. Each clone stood beside the project's other
checkouts with an empty build folder, and each rebuilt the layout from
synthesis to GDS and the views before the sign-off command ran.

Whole sign-off with the record
------------------------------

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of 38e9a0b
(13:45 to 14:55) rebuilt the layout and the views, ran the whole sign-off
and wrote its figures into ``runs/signoff.csv``, then ran the project's own
checks::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      12 of 12 items passed, 53 s
  PASS  slack        60 of 60 items passed, 651 s
  PASS  mutants      2 of 2 items passed, 1744 s
  PASS  faults       5 of 5 items passed, 177 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS pta: 30 passed; not applicable: frozen, antenna, levels, record
  SCAN SHIFT PASS
  RESET X PASS
  RATE SWITCH NETLIST PASS
  RATE SWITCH SDF PASS 6 of 6 runs in 997 s
  14 passed, 0 failed
  FLOORPLAN CHECK PASSED
  OWN CHECKS PASS

Its figures equal those of the layout built in the working tree at 11:46
(setup +67.0 ps, hold +4.2 ps, 7,655.8 um2 of cells, 90.6 mW), so the clean
checkout reproduced that layout. The default mutant draw caught 28 of 30 and
18 of 20, with the four survivors that the run record Review draws argues.
Lines and branches were 99.4% and 99.7% covered. The five planted faults of a
plain run each made their check fail with the text they name.

The release run
---------------

``make release`` in a clean clone of 94c3a59 (14:55 to 15:58) rebuilt the
layout and the views, ran the sign-off command with ``--release``, which runs
every check, the fault planted only at a release too, and fails on any open
item, then ran the project's own checks. The view checks passed 18 of 18
before the sign-off run. It ended::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      12 of 12 items passed, 58 s
  PASS  design       14 of 14 items passed, 103 s
  PASS  equiv        6 of 6 items passed, 267 s
  PASS  slack        60 of 60 items passed, 584 s
  PASS  bench        19 of 19 items passed, 943 s
  PASS  coverage     3 of 3 items passed, 1668 s
  PASS  ir           2 of 2 items passed, 1746 s
  PASS  gatesim      24 of 24 items passed, 1773 s
  PASS  drc          3 of 3 items passed, 1789 s
  PASS  mutants      2 of 2 items passed, 1971 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  faults       6 of 6 items passed, 320 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS pta: 31 passed; not applicable: frozen, antenna, levels
  SCAN SHIFT PASS
  RESET X PASS
  RATE SWITCH NETLIST PASS
  RATE SWITCH SDF PASS 6 of 6 runs in 845 s
  14 passed, 0 failed
  FLOORPLAN CHECK PASSED
  OWN CHECKS PASS
  RELEASE PASS

The record check held the rebuilt layout to the figures of the run above
within its 2%, the lock check compared the locked limits, and the rebuilt
check held the committed views to the ones just built. All six planted faults
made their check fail with the text they name, the rate mux fault through a
whole layout of the patched RTL among them. The clone's work tree was clean
after the run, so the generated feed points and views equal the committed
ones.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run
   * - Setup slack, worst (func_g4, SS)
     - +67.0 ps
   * - Hold slack, worst (scan_shift, FF)
     - +4.2 ps
   * - Cells, routed
     - 47,824, of which 493 spares
   * - Cells and macros
     - 11,588 um2 (55.6%)
   * - Power, workload at TT
     - 90.6 mW
   * - IR drop, VDD and VSS
     - 1.72% and 1.73%
   * - Mutants, all and control
     - 28 of 30, 18 of 20
   * - Lines and branches covered
     - 99.4%, 99.7%
   * - DRC, judged markers in the 47 windows of the draw
     - 0
   * - Shortest core clock phase with delays, SS and FF
     - 475 ps, 487 ps

The release commit is tagged ``v1.0``.

What stays open
---------------

Nothing stands in ``signoff/pending``. These are known and listed, not
signed off by any check:

- The SRAM and register file views are typical only, so every timing, power
  and IR figure that involves them is an estimate.
- The DRC deck has run on 129 of the die's 231 windows over five draws, with
  no judged marker. The other windows were checked only for V0.M1.AUX.3.
- Bit 15 of the EG_SEQ_ERR counter stuck at 0 survives every bench run,
  because it needs 32,769 events (run record Review draws).
- The hold slack of scan shift at FF is +4.2 ps, the thinnest margin of the
  layout, and inside a block the chip's flat timing may read hold a few ps
  worse.
- The two copies have not been placed, routed or timed together, and no ECO
  has been run on the spare cells.
