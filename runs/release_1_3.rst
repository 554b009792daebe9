Release 1.3
===========

Release 1.3 is a new layout of release 1.2's RTL in the outline that 52%
starting utilization gives the clock-gated netlist: die 197.10 by 98.55 um
(19,424.2 um2), core 194.94 by 96.39 um, against release 1.2's 207.36 by
103.68 um (21,499.1 um2). Function, registers, ID and clock gates are
release 1.2's, and synthesis gives the same 27,616 cells.

Floorplan and its review
------------------------

The outline was derived from our own synthesis (``build/flow/synth/utilization.txt``:
5,834.6 um2 of cells with the scan flops counted, 3,932.5 um2 of macros,
starting utilization 0.520) before any layout, and the floorplan stage was
run to check macro places, pins and straps. A reviewer who had the
requirements and the specification's floorplan sections, with release 1.2's
layout and reports, then found four faults (design review D1 to D4). Two
changed the floorplan before the first placement:

- Register files 2 and 3 had one M5 strap of a net across their M4 rails. An
  IR run of the macros alone at full-traffic power read 15.6 mV at
  ``u_rf_3``. ``flow/floorplan.tcl`` now moves each register file into the
  window where its rails span two straps of each net, and the floorplan
  check counts them (every register file: 2 VDD and 2 VSS).
- Eight spare groups stood in the macro channels' soft blockages. Spares now
  skip those too: 41 groups, 349 spares.

First placement (15bee1f): 54.3% utilization, 349 spares (1.09% of 31,915
cells), flow setup +65.6 ps, floorplan check passed.

Layouts
-------

Every layout ran the whole flow from that placement to GDS in about 13
minutes at 8 threads. Hold buffers are the cells named ``hold*`` in the
routed DEF, counted by class with ``make hold-buffers`` (run record Hold
buffers).

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Hold buffers
     - Global-route overflow
     - DRC
     - Sign-off setup / hold
   * - A
     - hold margin 10 ps, chains ordered by leaf after the tree (a0f9e37)
     - 2,685
     - 5 tracks on 5 gcell edges
     - 0
     - +56.5 / +11.9 ps (``--only slack``)
   * - B
     - A with a 14 ps margin, in a folder of its own
     - 2,782
     - not kept
     - 0
     - +44.0 / +13.1 ps (``--only slack``)
   * - C
     - chain ends of at most two direct loads (c56f927)
     - 2,685
     - 5
     - 0
     - not run, the same chain ends and buffers as A
   * - D, release 1.3
     - chain ends by the fewest loads through buffers and inverters (01b70d8)
     - 2,357
     - 8 tracks on 8 gcell edges
     - 0
     - +62.5 / +10.3 ps (whole run)

A 14 ps margin bought 1.2 ps of hold for 97 more buffers and 12.5 ps less
setup, so the margin stayed at 10 ps. Layout C came out the same as A: the
register file read flops at the ends of three core chains have one or two
direct loads, an inverter among them that fans out further, and the clk_pcie
chains had no flop of two loads to end on. Layout D counts loads through
buffers and inverters. Its core chains now end on flops of one load, and the
two clk_pcie
chains still end on egress FIFO read selects (64 loads), since those are the
only flops of that domain outside the synchronizers that a synchronous reset
clears (six looked at per chain).

The global router left a small overflow in every layout (5 to 8 tracks), and
detailed routing ended with no violation each time, so no layout was held
back for it.

Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` on layout D (07:53 to 08:41) ran the
sign-off command beside the own checks::

  FAIL  rebuilt      0 of 12 items passed, 32 s
          fail views/pta.lef: differs from build/views/pta.lef
  PASS  frozen       2 of 2 items passed, 229 s
  PASS  slack        60 of 60 items passed, 608 s
  PASS  power        7 of 7 items passed, 894 s
  PASS  ir           2 of 2 items passed, 1446 s
  PASS  drc          3 of 3 items passed, 1654 s
  PASS  clocks       27 of 27 items passed, 2274 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  faults       5 of 5 items passed, 237 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL pta (not signed off): 30 passed; failed: rebuilt; not applicable: antenna, levels, record

The committed views were still release 1.2's. They were written from layout
D and committed in e6cea20 (18 of 18 view checks), and the figures in
cef00bb. The own checks of that run all passed, among them ``bench cases
PASS: 33 caught``, ``SCAN SHIFT PASS``, ``RESET X PASS`` and ``RATE SWITCH
NETLIST PASS``.

.. list-table:: Worst slack per mode (ps; SS, TT, FF)
   :header-rows: 1

   * - Mode
     - Setup
     - Hold
   * - func_g4
     - +62.5, +160.1, +212.1
     - +28.6, +17.0, +10.3
   * - func_g3
     - +157.5, +277.3, +340.2
     - +28.6, +17.0, +10.3
   * - scan_shift
     - +840.1, +894.8, +923.6
     - +22.6, +17.0, +10.3

The worst hold at FF is the shift path ``u_tx/count[1]`` to
``u_tx/count[3]/SI``, 0.3 ps over the goal's +10 ps.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Die
     - 207.36 x 103.68 um, 21,499.1 um2
     - 197.10 x 98.55 um, 19,424.2 um2 (-9.7%)
   * - Core
     - 205.20 x 101.52 um, 20,831.9 um2
     - 194.94 x 96.39 um, 18,790.3 um2
   * - Starting utilization (physical targets)
     - 46.8%
     - 51.9%
   * - Routed cell area (sign-off placement)
     - 6,893.4 um2
     - 6,539.6 um2
   * - Utilization after routing (floorplan check, cells, taps and macros)
     - not kept
     - 56.3%
   * - Hold buffers
     - 7,114
     - 2,357
   * - Placed standard cells (sign-off ``placed_cells``)
     - 40,113
     - 35,803
   * - Power, sign-off workload
     - 70.09 mW
     - 69.71 mW
   * - IR drop, workload, VDD and VSS
     - 1.53%, 1.54%
     - 1.03%, 1.01%
   * - Core insertion delay and skew (SS)
     - 303.5 ps, 48.5 ps
     - 309.6 ps, 70.3 ps
   * - clk_pcie insertion delay and skew (SS)
     - 237.0 ps, 7.6 ps
     - 245.1 ps, 8.8 ps
   * - SLVT share (physical targets)
     - 3.2%
     - 4.1% of 35,803 cells

Core skew rose from 48.5 to 70.3 ps. The earliest core sink is the clock of
``u_replay/u_sram_2``, 42 ps ahead of its launch registers at SS, whose gate
hangs one level above the nearest register leaf. It stays under the 80 ps
target, and its cause was not worked on in this release.

Full-traffic window
-------------------

``make signoff-full-traffic`` ran the sign-off's power and IR checks on the
full-traffic window (1,056 to 8,952 ns of the Gen4 workload run) of layout
D::

  PASS  power        7 of 7 items passed, 437 s
  PASS  ir           2 of 2 items passed, 637 s
  figures: power_mw=85.757

.. list-table::
   :header-rows: 1

   * - Window
     - Power, release 1.2
     - Power, release 1.3
     - IR drop VDD, VSS, release 1.2
     - IR drop VDD, VSS, release 1.3
   * - Sign-off workload
     - 70.09 mW
     - 69.71 mW
     - 1.53%, 1.54%
     - 1.03%, 1.01%
   * - Full traffic
     - 86.36 mW
     - 85.76 mW
     - 1.72%, 1.74%
     - 1.16%, 1.14%

The worst point is ``u_egress/u_rf_3`` in both windows (8.13 mV on VDD at
full traffic). The power reports of both windows are in ``runs/power``.

The release run
---------------

``make release`` in a clean clone of cef00bb (08:43 to 09:45, 3,722 s, out
folder ``build/signoff/release``) synthesized the RTL, laid it out afresh,
wrote the views, rebuilt release 1.2 from a155b36 (its DEF matched the
signed-off SHA-256), and ran the sign-off command with ``--release`` beside
the own checks. The clone's routed DEF has the same SHA-256 as the working
tree's (d290ffed...), and its work tree was clean after the run. It ended::

  PASS  rebuilt      12 of 12 items passed, 98 s
  PASS  frozen       2 of 2 items passed, 243 s
  PASS  slack        60 of 60 items passed, 647 s
  PASS  power        7 of 7 items passed, 1222 s
  PASS  ir           2 of 2 items passed, 1650 s
  PASS  drc          3 of 3 items passed, 1658 s
  PASS  clocks       27 of 27 items passed, 1913 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  faults       6 of 6 items passed, 556 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS pta: 32 passed; not applicable: antenna, levels
  bench cases PASS: 33 caught
  SCAN SHIFT PASS
  RESET X PASS
  RATE SWITCH SDF PASS 6 of 6 runs in 1047 s
  NEGATIVE SCRIPTS BAD PASS
  14 passed, 0 failed
  FLOORPLAN CHECK PASSED
  OWN CHECKS PASS
  RELEASE PASS

The commits after cef00bb change documents and records, the tools'
README and the equivalence check's failing case (``make equiv-bad``), which
neither run uses.

CI
--

``.ci/run`` in a clean clone of 01b70d8, with an empty HOME, while layout D
ran beside it::

  PASS flow             113 s
  PASS equiv             69 s
  PASS signoff-early    355 s
  PASS floorplan          1 s
  PASS floorplan-bad      5 s
  PASS flow-bad           5 s
  PASS signoff-bench    367 s
  7 passed, 0 failed
  real	15m19.466s

``.ci/run`` in a clean clone of 1c5a6ae, the release records' commit, on an
otherwise idle machine::

  PASS flow              90 s
  PASS equiv             62 s
  PASS signoff-early    356 s
  PASS floorplan          1 s
  PASS floorplan-bad      5 s
  PASS flow-bad           5 s
  PASS signoff-bench    385 s
  7 passed, 0 failed
  real	15m8.746s

Not run or open
---------------

- The stale port delays in the flow's constraints after the tree still pad
  the APB inputs (531 hold buffers on 31 endpoints).
- The macro gates' level was not chosen from measured arrivals.
