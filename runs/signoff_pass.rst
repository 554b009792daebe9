Whole sign-off run that passed
==============================

The flow run at commit 3e1eb2e (M7 supply pair every 5.4 um, signals from M2,
the cells on port nets kept through repair) was signed off whole with
``signoff run signoff/pta.toml -j 8 --record --out build/signoff/pta``, the
command that ``make signoff`` runs. It took 21 minutes on 8 cores and ended::

  PASS  lvs          7 of 7 items passed, 176 s
  PASS  equiv        6 of 6 items passed, 205 s
  PASS  crossings    14 of 14 items passed, 234 s
  PASS  electrical   19 of 19 items passed, 518 s
  PASS  slack        60 of 60 items passed, 519 s
  PASS  gatesim      24 of 24 items passed, 886 s
  PASS  drc          3 of 3 items passed, 899 s
  PASS  ir           2 of 2 items passed, 900 s
  PASS  mutants      2 of 2 items passed, 1032 s
  PASS  clocks       27 of 27 items passed, 1200 s
  SIGNOFF PASS pta: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check is not applicable in a run that writes the record, so the
figures went into ``runs/signoff.csv``, which later runs are held to.

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout of 031c0ce (``build/signoff-full``)
     - Layout of 3e1eb2e (``build/signoff/pta``)
   * - Verdict
     - FAIL, 25 passed (crossings, ir, drc, record failed)
     - PASS, 28 passed
   * - Setup slack, worst mode and corner
     - +68.7 ps
     - +76.2 ps (func_g4, SS)
   * - Hold slack, worst mode and corner
     - +2.7 ps
     - +5.6 ps (scan_shift, SS)
   * - IR drop, VDD and VSS
     - 3.14%, not judged
     - 1.72%, 1.73%
   * - DRC markers beyond the stock ones
     - 1 (V0.M1.AUX.3)
     - 0
   * - Power, workload at TT
     - 91.7 mW
     - 91.6 mW
   * - Cell area, wire length
     - 7,609 um2, 329,260 um
     - 7,589 um2, 329,720 um

The project's own checks ran on the same layout: ``make netsim
NETSIM_STAGE=route`` (scan shift, the four-state reset check and the rate
switch run all pass) and ``make physical-targets`` on the routed database with
its SPEF (13 passed, 0 failed: core insertion 252.1 ps, core skew 30.7 ps,
clk_pcie insertion 189.6 ps, SLVT 4.7%, utilization 52.0%, outline 2.000).
The deck's V0.M1.AUX.3 rule, run alone over the whole GDS, found nothing.

What was not checked: the deck ran on its sample of 47 windows, the
SRAM-based figures rest on typical-only views, and the rate switch run has no
cell delays (``signoff/pending``).

Rebuilt from a clean checkout
-----------------------------

``make signoff`` then ran in a fresh clone of commit 5d427ea, with an empty
build folder: the flow from synthesis to GDS (about 6 minutes), the whole
sign-off run, the netlist simulations on the routed netlist, the rate switch
run with slow-corner delays and the physical targets. It ended::

  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS pta: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  RATE SWITCH SDF PASS
  13 passed, 0 failed

The record check compares the figures with ``runs/signoff.csv``, so the
rebuilt layout reproduced the signed-off one. The lock check is not
applicable in a checkout that has no locked limits beside it.

