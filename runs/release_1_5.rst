Release 1.5
===========

Release 1.5 adds a derivative part beside the released one. The derivative
holds the replay buffer's 32 flits in two fakeram_256x128 in place of four
fakeram_256x64, so it has six macros and the same bits, and the chip takes it
in release 1.4's outline, pins, pin order and ports. Both parts come from one
RTL and one flow (``PART=default`` or ``PART=derivative``). The default part
stays release 1.4 byte for byte. The derivative is a new layout, closed at
both speed grades to release 1.4's targets.

Default part
------------

With the define ``PTA_REPLAY_2X128`` absent, synthesis of the new RTL gives
release 1.4's netlist byte for byte, and ``make equiv-release-1.4`` proves the
two equal register by register (``EQUIVALENT (exit 0)``; its failing case
with one gate changed ends ``NOT-EQUIVALENT (exit 1)``). A first version that
chose the SRAM instances with a generate block renamed them
(``u_replay/genblk1/u_sram_0``), so the instances are chosen by the define.

``make release-1.4`` rebuilt release 1.4 from c320092 and its routed DEF has
the SHA-256 that release 1.4's release run signed off::

  b7a0210be4330c90c5b0fdbcd63cb49743c908423046952b92325d688774e95c

``make default-def-check`` built the default part at HEAD after every flow
change of this release (the part's views and macro grid, the macro derates,
the scan stitch's borrowed tail, which the default part never takes) and got
the same hash, so release 1.4's sign-off stands for the default part. Its
views gained the 1.0 GHz SDC and Liberty files; its 1.1 GHz views came out
byte for byte as committed.

Derivative layouts
------------------

The arrangement of the two tall SRAMs was chosen from three trials at global
route (run record Derivative floorplan): against the west and east edges of
the core, centred on each half, and back to back at the centre. Only the
edges kept the stored global routes free of overflow (0, 12 and 33 tracks),
with the shortest wiring (377 mm against 434 and 431 mm).

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Setup at SS, 1.1 GHz
     - Hold
     - Result
   * - L1
     - arrangement A as trialled
     - -20.3 ps, ``tp_tx_credit`` to ``u_tx/credit[7]``
     - +12.6 ps
     - SRAM 1 covers the area north of the east-end credit pin, and
       placement put the counter 83 um west of it
   * - L2
     - the eight credit registers held in a region beside the pin
     - +28.2 ps
     - +10.4 ps
     - the four-state reset run found ``scan_out[0]`` unknown: the first
       core chain's strip held no flop that a synchronous reset clears, so it
       ended on ``u_egress/prefetch[1][46]``
   * - L3
     - the scan stitch lets such a strip borrow the nearest reset-cleared flop
       east of it (``u_replay/sram_address[0][1]``)
     - +12.7 ps
     - +12.9 ps
     - every target met; DEF c2135546887b...bdbb4, repeated exactly by a
       second build at 8 threads

The region for the credit registers was first sized to the registers alone,
which left 6 tracks of global-route overflow elsewhere and stopped the route
stage, so it was made 22 by 24 um.

Derivative figures
------------------

.. figure:: ../doc/figures/routed_derivative.png
   :alt: Routed layout of the derivative part

   The derivative's layout L3 (DEF c2135546...), built by ``make gds
   PART=derivative`` with the flow as committed in 9cf8841 and drawn by
   ``make picture-routed PART=derivative``. The two
   256x128 SRAMs stand against the west and east edges, the register files
   along the north edge, and the credit registers' region at the lower
   right, beside ``tp_tx_credit``.

Sign-off slack of L3 (``signoff run signoff/pta_derivative.toml`` with every
check but power, ir and the clock checks, 20:27)::

  PASS  slack        102 of 102 items passed, 1044 s
  PASS  electrical   31 of 31 items passed, 1038 s
  PASS  equiv        6 of 6 items passed, 388 s
  PASS  drc          3 of 3 items passed, 1469 s
  PASS  lvs          7 of 7 items passed, 390 s
  PASS  crossings    18 of 18 items passed, 744 s
  PASS  gatesim      24 of 24 items passed, 1406 s
  PASS  faults       1 of 1 items passed, 283 s

.. list-table:: Worst slack of the derivative (ps), SS / TT / FF
   :header-rows: 1

   * - Mode
     - Setup
     - Hold
   * - func_g4 (1.1 GHz)
     - +12.7 / +106.9 / +154.5
     - +14.8 / +15.9 / +12.9
   * - func_g3 (550 MHz)
     - +112.4 / +215.6 / +270.7
     - +14.8 / +15.9 / +12.9
   * - scan_shift
     - +818.5 / +881.5 / +914.4
     - +16.6 / +15.0 / +12.9
   * - func_g4_1g0 (1.0 GHz)
     - +103.6 / +197.8 / +245.4
     - +14.8 / +15.9 / +12.9
   * - func_g3_1g0 (500 MHz)
     - +203.3 / +306.5 / +361.6
     - +14.8 / +15.9 / +12.9

.. list-table:: Other targets of the derivative on L3
   :header-rows: 1

   * - Target
     - Limit
     - Derivative
     - Default part (release 1.4)
   * - Clock gate enables, func_g4, setup at SS and hold at FF
     - met
     - +178.2 and +99.6 ps at 1.1 GHz, +269.1 and +99.6 ps at 1.0 GHz
     - +191.0 and +95.8 ps at 1.1 GHz
   * - Core skew, clk_pcie skew, clk_apb skew
     - 80 ps each
     - 24.8, 8.8, 2.7 ps
     - 25.2, 9.0, 1.7 ps
   * - Core insertion (func_g4, func_g3), clk_pcie insertion
     - 380 ps, 350 ps
     - 291.4 and 289.1 ps, 247.2 ps
     - 288.0 and 286.3 ps, 242.7 ps
   * - SLVT share
     - 25%
     - 5.2%
     - 6.2%
   * - Hold buffers
     - 3,351
     - 2,179
     - 1,741
   * - Starting utilization
     - 52% within one point
     - 51.8%
     - 51.7%
   * - Global-route overflow before detailed routing
     - 0
     - 0
     - 0
   * - Power on the sign-off workload, 1.0 GHz and 1.1 GHz (scaled)
     - 70.7 mW, 77.8 mW
     - 66.91 mW, 73.52 mW
     - 70.01 mW, 76.90 mW
   * - Power in the full-traffic window, 1.0 GHz and 1.1 GHz
     - given
     - 79.84 mW, 87.74 mW
     - 86.12 mW, 94.63 mW
   * - IR drop VDD, VSS, workload, 1.0 GHz (1.1 GHz bound)
     - 2%
     - 1.03%, 1.01% (1.13%, 1.11%)
     - 1.03%, 1.01% (1.13%, 1.11%)
   * - IR drop VDD, VSS, full traffic, 1.0 GHz (1.1 GHz bound)
     - 2%
     - 1.16%, 1.13% (1.27%, 1.25%)
     - 1.16%, 1.14% (1.28%, 1.26%)

The derivative draws 3.10 mW less than the released part on the workload,
2.59 mW of it in the macros (47.10 against 49.69 mW): the kit's
fakeram_256x128 view gives an access the same energy as a fakeram_256x64's,
and a beat now takes two accesses instead of four, so the figure is an
estimate that favours the derivative. Leakage falls from 1.08 to 0.82 mW.
The IR drop was measured with 8.0 mW in each fakeram_256x128, and the worst
point on both rails is the register file ``u_egress/u_rf_2`` (7.19 mV on
VDD), not an SRAM. At the two SRAMs' supply pins the command's voltage
report (``ir/VDD.voltage.csv`` and ``VSS.voltage.csv`` of the run) gives:

.. list-table:: IR drop at the two fakeram_256x128 (8.0 mW each), 1.0 GHz
   :header-rows: 1

   * - Window
     - ``u_sram_0`` VDD, VSS
     - ``u_sram_1`` VDD, VSS
   * - Sign-off workload
     - 0.44%, 0.41% (3.0, 2.9 mV)
     - 0.46%, 0.43% (3.2, 3.0 mV)
   * - Full traffic
     - 0.51%, 0.48% (3.6, 3.3 mV)
     - 0.54%, 0.50% (3.8, 3.5 mV)

Each SRAM stands at an end of the core with three M5 straps of each net
across its M4 rails, and its own M7 straps and feed points above it. The power and IR figures come from ``make
derivative-power`` (below), not from the derivative's own sign-off.

Power and IR drop of the derivative
-----------------------------------

The derivative's sign-off configuration includes the locked limits, which
set ``power.macro_mw.fakeram_256x64``. The derivative has no fakeram_256x64,
and the command stops both checks before it measures::

  ERROR power        0 of 1 items passed, 420 s
          error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero

Declaring fakeram_256x64 as a macro of the configuration, which the frozen
check needs to read release 1.4's start, did not change this, since the
command asks for an instance in the layout. The two checks and the power goal
stand open in ``signoff/pending`` with reasons that start with ``tool:``.
``make derivative-power`` runs the command's own power and ir checks on a
copy of the derivative's configuration whose copy of the locked limits lacks
that one line (the target fails unless exactly that line is gone), for the
sign-off workload and the full-traffic window::

  derivative_power:
  PASS  power        7 of 7 items passed, 611 s
  PASS  ir           2 of 2 items passed, 828 s
  derivative_full_traffic:
  PASS  power        7 of 7 items passed, 598 s
  PASS  ir           2 of 2 items passed, 812 s
  power 66.91 mW at 1000 ps, 73.52 mW at 909.1 ps (at most 77.8): pass
  IR drop VDD 1.03 % at 1000 ps, at most 1.13 % at 909.1 ps (at most 2): pass
  IR drop VSS 1.01 % at 1000 ps, at most 1.11 % at 909.1 ps (at most 2): pass
  SPEED GRADE POWER PASS
  power 79.84 mW at 1000 ps, 87.74 mW at 909.1 ps
  IR drop VDD 1.16 % at 1000 ps, at most 1.27 % at 909.1 ps (at most 2): pass
  IR drop VSS 1.13 % at 1000 ps, at most 1.25 % at 909.1 ps (at most 2): pass
  SPEED GRADE POWER PASS

Verification of the derivative
------------------------------

- The locked testbench passes unchanged on the derivative's RTL (13 of 13
  tests in the simulator, bench 19 of 19 in the sign-off with a NAK-to-replay
  count of 5) and on its netlists (gatesim 24 of 24).
- The replay unit bench runs both organizations with its new checks (write
  against replay read, NAK latency at six window positions, ACK at the
  32-flit limit, the gate of each SRAM, core reset in mid-replay): lines 316
  of 316 and branches 158 of 158 on each, as in release 1.4, and 13 of 13
  mutant cases caught. The sign-off's mutants and coverage on the
  derivative: 28 of 30 and 18 of 20 in control logic, lines 99.38% and
  branches 99.71%, the same as release 1.4's, with the same four survivors.
- Equivalence of RTL and netlist: synthesized, placed and routed netlists of
  the derivative ``EQUIVALENT``; the sign-off's equiv 6 of 6 and rtl 7 of 7.
- Crossings 18 of 18, the four-state reset run ``RESET X PASS``, scan shift
  through all ten chains with ten macro clock pins ``SCAN SHIFT PASS``.
- Scan capture on L3 at SS and FF: no endpoint misses, worst hold between
  domains +20.6 ps and inside a domain +13.7 ps at FF (run record Scan
  capture).
- The rate switch netlist run on L3 with SS and FF delays, three seeds, 40
  switches each way under traffic, at both periods (``RATE SWITCH SDF PASS
  12 of 12 runs``): shortest phase at the mux output 429 ps at SS and
  442 ps at FF at 909.1 ps (floor 409 ps), 475 and 488 ps at 1,000 ps
  (floor 450 ps); at the gated macro clock pins 424 and 436 ps, and 470 and
  482 ps; no flit lost, repeated or reordered.
- ``make own-checks PART=derivative`` on L3 ended ``OWN CHECKS PASS``,
  among them the physical targets above, ``hold buffers 2179, at most
  3351``, ``FLOORPLAN CHECK PASSED``, ``lef-pins`` (1,156 signal pins equal
  to release 1.4's) and the failing cases of each check.

Release run
-----------

``make release FLOW_THREADS=8 CI_CORES=10`` ran in a clean clone of 65139a7
under ``/var/cache`` from 21:01. It rebuilt release 1.3 and release 1.4 from
their commits (both DEFs equal to their signed-off hashes), built the default
part and held its DEF to release 1.4's (``OK``), laid out the derivative
afresh (DEF c2135546..., the same as L3), wrote both parts' views and ran the
sign-off command with the release bars on each part, one after the other,
beside its own checks. No lock folder lies beside that clone, so both runs
give lock as not applicable; ``signoff run --only lock`` in the work tree at
084fb19 passed on both configurations (3 of 3 and 2 of 2).

Default part::

  PASS  frozen       4 of 4 items passed, 368 s
  PASS  power        7 of 7 items passed, 1455 s
  PASS  slack        102 of 102 items passed, 1468 s
  PASS  ir           2 of 2 items passed, 1664 s
  PASS  clocks       49 of 49 items passed, 3300 s
  PASS  faults       6 of 6 items passed, 690 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS pta: 31 passed; not applicable: lock, antenna, levels
  power 70.01 mW at 1000 ps, 76.90 mW at 909.1 ps (at most 77.8): pass
  IR drop VDD 1.03 % at 1000 ps, at most 1.13 % at 909.1 ps (at most 2): pass
  IR drop VSS 1.01 % at 1000 ps, at most 1.11 % at 909.1 ps (at most 2): pass
  SPEED GRADE POWER PASS
  RELEASE PART PASS default

Its own checks ended ``OWN CHECKS PASS``, with ``equivalence of pta.v and
pta.v: exit 0, EQUIVALENT`` (the default part's synthesized netlist against
release 1.4's) and its failing case ``NOT-EQUIVALENT (exit 1)``.

Derivative part::

  PASS  frozen       4 of 4 items passed, 290 s
  PASS  rebuilt      20 of 20 items passed, 189 s
  PASS  slack        102 of 102 items passed, 807 s
  ERROR power        0 of 1 items passed, 1528 s
          error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero [open: tool: ...]
  ERROR ir           0 of 1 items passed, 1528 s
  PASS  clocks       49 of 49 items passed, 2548 s
  ERROR goals        8 of 9 items passed, 0 s
          error power_mw: this run measured no figure power_mw; ...
  PASS  faults       1 of 1 items passed, 259 s
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for pta_derivative: run once with --record, and commit it
  SIGNOFF FAIL pta_derivative (not signed off): 27 passed; failed: power, ir, goals, record; not applicable: lock, antenna, levels
  OWN CHECKS PASS
  derivative_power: PASS power 7 of 7, PASS ir 2 of 2
  derivative_full_traffic: PASS power 7 of 7, PASS ir 2 of 2
  power 66.91 mW at 1000 ps, 73.52 mW at 909.1 ps (at most 77.8): pass
  IR drop VDD 1.03 % at 1000 ps, at most 1.13 % at 909.1 ps (at most 2): pass
  IR drop VSS 1.01 % at 1000 ps, at most 1.11 % at 909.1 ps (at most 2): pass
  SPEED GRADE POWER PASS
  RELEASE PART FAIL derivative
  RELEASE FAIL

The run took 2 h 27 min 51 s. Both parts' own checks passed, among them the
rate switch with delays (12 of 12 runs on each part, the same shortest
phases as in the work tree to within 1 ps), scan capture, the abstract pins,
the floorplan check and the hold buffer counts (1,741 and 2,179).

Every other check of the derivative passed (placement, grid, size,
structure, design, equiv, lvs, crossings, macros, rtl, parasitics,
electrical, corners, coverage, routing, bench, gatesim, drc, mutants,
constrained, exceptions and sdc). Power, ir and the power goal fail only on
the open rows whose reasons start with ``tool:``; the release bars take an
open row as a failure. The record check failed because runs/signoff.csv at
65139a7 had no row for the derivative. Its rows were written by a run with
``--record`` of its own (bench, size, placement, routing, slack, constrained
and exceptions on L3, 22:24) and committed in 084fb19, after the clone was
made.

So the default part is released as release 1.4's layout, signed off again at
the release bars, and the derivative is laid out and checked to every target
but stays open on the three rows that the sign-off command cannot run for it
(README, Open). A release run at a later commit would pass the derivative's
record check, but not its power rows while the locked limits name
fakeram_256x64.
