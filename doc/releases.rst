Release history
===============

Every release of the default part up to 1.4 is the commit on which ``make
release``, run in a clean clone, ended ``RELEASE PASS``. The repository keeps no tags.
Each release after 1.0 is held by the sign-off's frozen check to the final
layout of an earlier one, which make rebuilds from that release's commit.
The run records named below keep the sign-off reports, the layouts that led
to each release and the figures before and after.

.. list-table:: Release runs
   :header-rows: 1

   * - Release
     - Commit
     - Sign-off
     - Rate switch with delays
     - Time
     - Run record
   * - 1.6
     - see Release 1.6
     - default part SIGNOFF PASS, 31 passed, antenna, levels and record
       not applicable; derivative SIGNOFF OPEN, 28 passed, power, ir and
       goals open (make signoff-part in the work tree)
     - 12 of 12 runs on each part
     - not run as a release
     - Release 1.6
   * - 1.5
     - 65139a7
     - default part 31 passed, lock, antenna and levels not applicable;
       derivative 27 passed, power, ir, goals and record failed (RELEASE FAIL)
     - 12 of 12 runs on each part
     - 148 minutes, both parts
     - Release 1.5
   * - 1.4
     - c320092
     - 32 passed, antenna and levels not applicable
     - 12 of 12 runs in 1888 s
     - 85 minutes
     - Release 1.4
   * - 1.3
     - cef00bb
     - 32 passed, antenna and levels not applicable
     - 6 of 6 runs in 1047 s
     - 62 minutes
     - Release 1.3
   * - 1.2
     - a155b36
     - 32 passed, antenna and levels not applicable
     - 6 of 6 runs in 996 s
     - 71 minutes
     - Release 1.2
   * - 1.1
     - 69e84d2
     - 32 passed, antenna and levels not applicable
     - 6 of 6 runs in 913 s
     - about 75 minutes
     - Release 1.1
   * - 1.0
     - 94c3a59
     - 31 passed, frozen, antenna and levels not applicable
     - 6 of 6 runs in 845 s
     - not recorded
     - Release 1.0

Every one of these runs also printed ``SCAN SHIFT PASS``, ``RESET X PASS``,
``FLOORPLAN CHECK PASSED`` and ``OWN CHECKS PASS``. The runs of releases
1.0 to 1.3 printed ``14 passed, 0 failed`` as well, and those of releases
1.0 to 1.2 ``RATE SWITCH NETLIST PASS``. Release runs write into
``build/signoff/release``.

The RTL was frozen for release 1.0 and has changed twice since, for release
1.1 (the transmit hold) and for release 1.2 (clock gates, with release 1.1's
power report as the reason). An RTL change needs a reason from a report, a
review or a failing test (specification, RTL freeze and changes).

Release 1.6
-----------

Release 1.6 mends five faults of release 1.5's RTL (design review rows K1 to
K6): a write cut by ``rst_apb_n`` could land a value that the master never
issued, the asynchronous fall of the core-active flag was data in the APB
answer flops, ``tp_tx_data`` and ``pcie_tx_data`` were not zero at a reset
with valid low, and an echo that met the repeat of its request was lost.
Each has a unit test that fails on release 1.5's RTL. The documents gained
the rules of the replay timer, the core reset's clocks, the register
accesses around a reset and the other gaps that a reading of the
specification found.

Both parts were laid out again in release 1.4's footprint. The default part
holds its transport credit counter in a region beside ``tp_tx_credit``, pads
its CRC clouds by two sites and repairs its macro inputs to 5 ps more hold,
and spare groups join the region that their grid point falls in. The frozen
check holds each part's outline, pins, pin order and ports to its earlier
release as before.

Release 1.6 was signed off by ``make signoff-part`` on each part in the
work tree (run record Release 1.6), not by ``make release`` in a clean
clone. The planted fault ``read_data_held_in_core_reset`` is no longer caught
by the locked top-level bench, so the own checks fail on it (it is listed in
``signoff/pending``), and the derivative keeps its three tool rows. The
default part's run ended ``SIGNOFF PASS pta: 31 passed`` and the
derivative's ``SIGNOFF OPEN pta_derivative: 28 passed; open: power, ir,
goals``.

Release 1.5
-----------

Release 1.5 adds the derivative part, which holds the replay buffer in two
fakeram_256x128 in place of four fakeram_256x64 (six macros, the same
bits), beside the released part. Both come from one RTL (the replay unit's
``SRAMS`` parameter, set by the define ``PTA_REPLAY_2X128``) and one flow
(``PART=derivative``). The default part's routed DEF is release 1.4's byte
for byte (SHA-256 b7a0210be4330c90...95c), so release 1.4's sign-off stands
for it, and it was signed off again in the release run. The derivative is a
new layout in release 1.4's outline, pins, pin order and ports, held there
by the frozen check against release 1.4's final layout, which ``make
release-1.4`` rebuilds from c320092.

The release also times scan capture on both parts (integration notes, Scan
capture), writes both parts' views at both speed grades, runs CI on both
parts side by side, and moves the release history out of the README.

The derivative's own sign-off cannot run its power and ir checks, because
the locked limits set a macro power for fakeram_256x64, which it does not
have. Those checks stand open with the power goal, and ``make
derivative-power`` measures in their place (run record Release 1.5).

``make release`` in a clean clone of 65139a7 ended ``RELEASE PART PASS
default`` (``SIGNOFF PASS pta: 31 passed``, lock not applicable in that
clone) and ``RELEASE PART FAIL derivative`` (``SIGNOFF FAIL pta_derivative:
27 passed; failed: power, ir, goals, record``), so ``RELEASE FAIL``. The
derivative's power, ir and goal failures are the open tool rows; its record
failure was the missing row, committed after the clone was made.

Release 1.4
-----------

Release 1.4 is the router's faster part. It is a new layout of release 1.3's
RTL (function, registers, ID 0x50544102 and clock gates unchanged) in
release 1.3's outline, pins, pin order and ports, closed with clk_g4 and
clk_pcie at 1.1 GHz (909.1 ps) and clk_g3 at 550 MHz (1,818.2 ps). clk_apb
and scan_clk stay at 100 MHz. The same layout is signed off at 1.0 GHz as
well. The port budgets stay in nanoseconds and the setup uncertainty at 30
and 60 ps (specification, Speed grade).

The frozen check holds the outline, pins, pin order and ports to release
1.3's final layout, which ``make release-1.3`` rebuilds from commit cef00bb
and checks against the SHA-256 of the DEF that release 1.3 signed off. The
abstract LEF is release 1.3's byte for byte.

The release run of c320092 ended ``SIGNOFF PASS pta: 32 passed``, ``OWN
CHECKS PASS``, ``SPEED GRADE POWER PASS`` and ``RELEASE PASS``, with the
same routed DEF (SHA-256 b7a0210b...) as layout L4, which the working tree
built first at f253f99. A first release run, of 8b240be, failed on one
planted fault whose own layout stopped at the overflow check. That fault
now routes on past an overflow (c320092).

What changed:

- Constraints: every SDC takes the period of clk_g4 and clk_pcie from
  ``PTA_PERIOD_PS`` (909.1 in the Makefile), clk_g3 at twice it, and the
  crossing bounds at one period (Timing constraints). The sign-off
  configuration times the layout in func_g4, func_g3 and scan_shift at
  1.1 GHz and in func_g4_1g0 and func_g3_1g0 at 1.0 GHz. Its goals hold
  power to 70.7 mW at 1.0 GHz, which bounds it by 77.8 mW at 1.1 GHz, and
  hold to +10 ps.
- RTL: none. Placed at 909.1 ps, only the transport credit input failed
  before the placement's repair (4 endpoints, -45.0 ps at SS), and sizing
  closed it. Every other path class kept 50 ps (specification, RTL freeze
  and changes).
- Scan outputs: the stitch no longer follows the reset through the reset
  synchronizers' bypass cells, so the switch-port chains end on a flop of
  one load instead of a 64-load FIFO read select. The worst functional
  clock-to-output arc fell from 621.9 to 551.9 ps at SS, and the worst scan
  output slack in func_g4 at 1.1 GHz is +185.3 ps.
- Flow (review G1 to G4):

  - the constraints are read once after the tree, as sign-off reads them
    (APB input hold buffers 531 to 62);
  - the macro clock gates are placed by measured arrival (core skew 70.3 to
    25.2 ps);
  - hold is repaired to 14 ps;
  - the CRC clouds are padded and placed at 0.58 density, and the route
    stage stops unless the stored global routes have no overflow (0 in
    release 1.4);
  - an input whose buffer the placement folded gets one again;
  - a tree stage run again starts from the stitched chain order.

- Checks (G5 and new): ``make equiv-bad``, the hold buffer count against
  3,351 with its case, the overflow check's case and the speed grade power
  cases run in the own checks. The gate enable check has a no-gate case, and
  the rate switch netlist runs at both speed grades.

The sign-off measures power and IR drop at 1.0 GHz only, at the typical
corner, because the locked testbench's switch port runs at 1.0 GHz. The 1.1 GHz
figures take every net to toggle as often per cycle, so the dynamic power,
the macros' fixed figures included, grows by 1.1 and leakage (1.08 mW) does
not, and the static drops grow by at most 1.1 (``make speed-grade-power``,
specification, Power at the faster speed grade).

.. list-table:: Release 1.4 power and IR drop
   :header-rows: 1

   * - Window
     - Power at 1.0 GHz
     - Power at 1.1 GHz
     - IR drop VDD, VSS at 1.0 GHz
     - IR drop VDD, VSS at 1.1 GHz
   * - Sign-off workload
     - 70.01 mW (goal 70.7)
     - 76.90 mW (goal 77.8)
     - 1.03%, 1.01%
     - at most 1.13%, 1.11%
   * - Full-traffic window
     - 86.12 mW
     - 94.63 mW
     - 1.16%, 1.14%
     - at most 1.28%, 1.26%

The worst point of every drop is the east register file
(``u_egress/u_rf_3``). Release 1.3 drew 69.71 and 85.76 mW at 1.0 GHz. The
reports of both windows are in ``runs/power``. The worst slack of every
mode and corner at both clocks is in the README's targets table and in the
run record Release 1.4.

.. list-table:: Release 1.3 and release 1.4
   :header-rows: 1

   * - Figure
     - Release 1.3 (1.0 GHz)
     - Release 1.4 (1.1 GHz)
   * - Worst setup and hold
     - +62.5 ps, +10.3 ps
     - +26.0 ps, +13.4 ps (+116.9 ps, +13.4 ps at 1.0 GHz)
   * - Hold buffers
     - 2,357 (531 on the APB inputs)
     - 1,741 (62 on the APB inputs)
   * - SLVT share
     - 4.1% of 35,803 cells
     - 6.2% of 35,426 cells
   * - Core skew and insertion delay (SS)
     - 70.3 ps, 309.6 ps
     - 25.2 ps, 288.0 ps (func_g4), 286.3 ps (func_g3)
   * - clk_pcie skew and insertion delay (SS)
     - 8.8 ps, 245.1 ps
     - 9.0 ps, 242.7 ps
   * - Starting utilization
     - 51.9%
     - 51.7%
   * - Global-route overflow before detailed routing
     - 8 tracks
     - 0
   * - Shortest rate switch pulse, mux output and gated macro pins
     - 474 and 465 ps at SS (1.0 GHz)
     - 429 and 421 ps at SS at 1.1 GHz (floor 409 ps); 475 and 467 ps at SS
       at 1.0 GHz
   * - Placed standard cells
     - 35,803
     - 35,426

At release 1.4, ``make release``, ``signoff``, ``own-checks`` and ``views``
built a fresh layout of the current RTL at ``PTA_PERIOD_PS`` = 909.1
(``make gds``, variant ``base``), with release 1.3 rebuilt by ``make
release-1.3`` as the frozen check's start. The items left open at release
1.4 are the README's Open items.

Release 1.3
-----------

Release 1.3 is a new layout of release 1.2's RTL (function, registers, ID
0x50544102 and clock gates unchanged) in the outline that the
specification's 52% starting utilization and 2:1 aspect give the gated
netlist. Every port stays on its edge and in release 1.2's order, and the
outline and the pin places change by design. The frozen check holds the
ports and the pin order to release 1.2's final layout, which ``make
release-1.2`` rebuilds from commit a155b36 and checks against the SHA-256 of
the DEF that release 1.2 signed off. The release run of cef00bb ended
``SIGNOFF PASS``, ``OWN CHECKS PASS`` and ``RELEASE PASS``, on the layout
that the working tree at 01b70d8 built first with the same DEF SHA-256.

What changed:

- Floorplan (specification, Floorplan and Derived sizes and margins): die
  197.10 by 98.55 um, core 194.94 by 96.39 um on 357 rows, derived from our
  own synthesis. The south edge holds its 1,037 pins at 188 nm. Each
  register file stands where its M4 rails span two M5 straps of each net,
  and spares keep out of the macro channels (design review D2, D3). The
  floorplan check and the physical targets hold the new outline, the
  utilization floor is 51% again and the spares' share at most 1.5%.
- Hold buffers (run record Hold buffers by cause): the flow's hold margin is
  10 ps, what sign-off asks, and the scan chains are ordered again by clock
  leaf and gate once the tree is built. Each chain ends on the
  reset-cleared flop with the fewest loads.
- Checks: the failing-case scripts count a catch only when the bench was
  built, ran to its end and failed on its own check, and each is seen to
  report a broken build as not caught (``make negative-scripts-bad``). New
  reports are the clock gates' enable slack (``make gate-enable-slack``),
  hold buffers by class (``make hold-buffers``) and the macro clock edges in
  scan shift (in ``make netsim``).
- CI keeps what the requirements list for it and adds coverage. The unit
  benches, the assertion runs and the bench's failing cases moved to ``make
  own-checks``, which ``make signoff`` and ``make release`` run beside the
  sign-off command. A clean clone of 1c5a6ae ran ``.ci/run`` with an empty
  HOME in 15 minutes 9 seconds, ``7 passed, 0 failed``, on an otherwise idle
  machine. A clone of 01b70d8 took 15 minutes 19 seconds beside a layout.

.. list-table:: Release 1.2 and release 1.3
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
   * - Routed cell area
     - 6,893.4 um2
     - 6,539.6 um2
   * - Starting utilization
     - 46.8%
     - 51.9%
   * - Hold buffers
     - 7,114
     - 2,357
   * - Placed standard cells
     - 40,113
     - 35,803
   * - Power, sign-off workload
     - 70.09 mW
     - 69.71 mW
   * - Power, full-traffic window
     - 86.36 mW
     - 85.76 mW
   * - IR drop at full traffic, VDD and VSS
     - 1.72%, 1.74%
     - 1.16%, 1.14%
   * - Worst setup and hold
     - +53.7 ps, +12.4 ps
     - +62.5 ps, +10.3 ps
   * - Core skew and insertion delay
     - 48.5 ps, 303.5 ps
     - 70.3 ps, 309.6 ps

Open at release 1.3 (release 1.4 took up G1 to G5 and the scan outputs):

- The worst hold slack was +10.3 ps at FF, on the shift path
  ``u_tx/count[1]`` to ``u_tx/count[3]``, 0.3 ps over the goal. The flow
  repaired to exactly +10 ps, so the margin rested on the flow's figure
  running below sign-off's.
- Core skew rose to 70.3 ps of the 80 ps allowed. The clock of
  ``u_replay/u_sram_2`` arrived 42 ps before its launch registers at SS,
  because its gate hung on a net high in the tree. The macro gates' level
  was not chosen from measured arrivals.
- The APB inputs carried about 17 hold buffers each (531 in all), because
  the flow kept the constraints' port delays from before the tree beside
  the new ones. Removing them made the repair pad every FIFO entry instead,
  so they stayed.
- The scan outputs' clock-to-output stayed about 620 ps at SS, because the
  two switch-port chains could end only on 64-load FIFO read selects
  (integration notes, Scan output timing).
- Power margin was 1.0 mW under 70.7 mW. The macros' power and timing rest
  on their typical-only views, so power, IR drop and macro paths are
  estimates.
- The equivalence check's failing case (``make equiv-bad``) changed the
  first AND2 of the netlist, which on the gated netlist feeds 8,189 compare
  points, and the proof ended undecided (exit 2, budget used up at 762 s).
  The case now changes an AND2 that drives one flop alone and ends
  NOT-EQUIVALENT on release 1.3's placed netlist. At release 1.3 it ran
  outside CI and the own checks.
- Capture mode was not timed, and the two copies had not been placed,
  routed or timed together.

Release 1.2
-----------

Release 1.2 is a new layout of every layer, of release 1.1's function,
registers and ID (0x50544102), in release 1.1's footprint, for lower power.
The router's budget asked each adapter for 20% less. The chip's floorplan,
pin plan and views take it without change. The outline, pins, pin order and
ports are held to release 1.1's final layout by the frozen check, with
release 1.1 rebuilt from its commit by ``make release-1.1``, and the
abstract LEF is byte for byte release 1.1's.

What changed:

- RTL (specification, RTL freeze and changes): a kit clock gate in front of
  each of the twelve macro clock pins, opened only in the cycles of an
  access, and a gate for each entry of each slice of both crossing FIFOs
  (56). Synthesis turns every other enable of 8 bits or more into gates of
  up to 64 bits each (58). The macros' own enables and every register are
  unchanged.
- Layout: the macro gates are sized to ICGx5 SLVT and hang one level above
  the nearest register leaf. The scan stitch puts the flops behind one gate
  in a row and opens every inferred gate with scan_en. Hold is repaired to
  20 ps in the flow, with no hold delay on the tester's inputs, for
  sign-off's +10 ps. The TX_HOLD register, a spare flop in release 1.1, is
  an ordinary scan flop in chain 2. The 493 spares are placed afresh and
  unused.
- Tests: the unit benches check that each macro clock pin pulses at exactly
  the edges that access it and each FIFO entry at exactly its load edges,
  with seven failing cases. RTL assertions tie each macro access to an open
  gate, and the rate switch run watches the twelve gated macro clock pins
  too. The locked bench passes unchanged.
- Sign-off: goals hold power on the sign-off workload to 70.7 mW and hold to
  +10 ps.

The power below is in mW at the typical corner, from the sign-off command's
power check on the sign-off workload (the Gen4 workload run) and on its
full-traffic window (1,056 to 8,952 ns, both directions at one flit per 8
core cycles, ``make signoff-full-traffic``). The macro figure holds the
specification's fixed 26.0 mW for the eight macros.

.. list-table:: Power of release 1.1 and release 1.2
   :header-rows: 1

   * - Component
     - Workload, 1.1
     - Workload, 1.2
     - Full traffic, 1.1
     - Full traffic, 1.2
   * - Total
     - 88.42
     - 70.09 (-20.7%)
     - 93.92
     - 86.36 (-8.1%)
   * - Internal
     - 50.39
     - 34.48
     - 52.45
     - 47.55
   * - Switching
     - 10.93
     - 8.52
     - 14.37
     - 11.74
   * - Leakage
     - 1.10
     - 1.08
     - 1.10
     - 1.08
   * - Clock tree
     - 5.36
     - 3.65
     - 5.36
     - 4.11
   * - Sequential
     - 14.65
     - 8.49
     - 15.89
     - 10.63
   * - Combinational
     - 8.94
     - 8.23
     - 13.19
     - 12.09
   * - Macro
     - 59.46
     - 49.72
     - 59.49
     - 59.53

By unit, the figures come from each run's power per instance (``make
power-report``). Cells that synthesis and repair named anew go to the unit
whose registers they feed, and the macros' fixed 26.0 mW is left out.

.. list-table:: Power by unit, release 1.1 and release 1.2
   :header-rows: 1

   * - Unit
     - Workload, 1.1
     - Workload, 1.2
     - Full traffic, 1.1
     - Full traffic, 1.2
   * - Hold register files (4 macros)
     - 22.18
     - 18.63
     - 22.21
     - 22.25
   * - Replay SRAMs (4 macros)
     - 11.28
     - 5.09
     - 11.28
     - 11.28
   * - Egress
     - 7.57
     - 6.96
     - 8.29
     - 7.76
   * - Ingress
     - 5.96
     - 3.68
     - 8.46
     - 6.37
   * - Clock tree
     - 5.34
     - 3.41
     - 5.34
     - 3.80
   * - Egress crossing FIFO
     - 3.62
     - 1.42
     - 3.83
     - 1.62
   * - Ingress crossing FIFO
     - 2.63
     - 0.96
     - 3.16
     - 1.59
   * - PCIe transmit port
     - 1.02
     - 1.00
     - 1.17
     - 1.15
   * - Ports (buffers to and from the pins)
     - 0.94
     - 0.98
     - 1.60
     - 1.74
   * - Transmit
     - 0.71
     - 0.73
     - 1.00
     - 1.02
   * - Replay buffer logic
     - 0.70
     - 0.81
     - 1.12
     - 1.38
   * - APB and counters
     - 0.36
     - 0.32
     - 0.36
     - 0.32
   * - Rate mux and control, reset synchronizers, spares
     - 0.09
     - 0.08
     - 0.09
     - 0.08

The macros save most on the workload, where an SRAM is accessed in 42.5% of
cycles and a register file in 83%. In the full-traffic window every macro is
accessed in nearly every cycle, so only the registers and the tree save
there. The full reports are in ``runs/power``. The plan's Power section
gives the bound of ideal gating (25.7 mW on the sign-off workload) and the
measures, and the run record Release 1.2 power gives each layout that led to
this one.

The release run of a155b36 rebuilt release 1.1 from its commit as the frozen
check's start, laid out the RTL afresh, wrote the views and ended ``RELEASE
PASS``. The release's figures come from that layout and run, or from the
recorded run on the same layout (run record Release 1.2). The commits after
a155b36 change documents, the power report's pricing of an ideal macro gate
(01a99de) and the CI floorplan check's bound on the spares' share of the
cells at global placement (d84fa4e). None touches the layout or a check of
the release run.

At release 1.2, ``make release``, ``signoff``, ``own-checks`` and ``views``
built a fresh layout of the current RTL (``make gds``, variant ``base``),
with release 1.1 rebuilt by ``make release-1.1`` as the frozen check's
start. ``make eco`` still applied the release 1.1 patch to release 1.0's
database.

Open at release 1.2:

- Starting utilization was 46.8% of the frozen core, against the
  requirements' 52%. Release 1.2 had to keep release 1.1's footprint, and
  its gates removed the enable multiplexers (1,069 um2 of the scan
  netlist's 6,903.8 um2), so the requirement could not be met without
  adding logic, which nothing asked for (design review P3). The physical
  targets held the figure to at most 53%, and the CI floorplan check's
  floor moved from 51% to 46%. Release 1.3 took this up with a new outline.
- Release 1.2's release run counted 27,616 standard cells in the
  synthesized netlist (``synth_cells``), 27,604 of them with buffers and
  ties aside (the size check's ``logic_cells``), and 40,113 placed standard
  cells in the routed layout, taps and fill aside (the placement check's
  ``placed_cells``), 7,114 of them hold buffers and 493 spares. The figure
  of 39,771 given in the README before came from no run that we can name,
  and the 5,900 hold buffers were those of the clock-tree stage alone. The
  requirements planned about 50,000.
- Power margin was 0.6 mW (0.9%) under the target. The SRAM and register
  file power rests on their typical-only Liberty, so the figure is an
  estimate.
- In the full-traffic window every macro is accessed in nearly every cycle,
  so the gates save little there.
- In scan shift the macro gates follow the shifted access registers, so the
  macros are clocked in shift. No netlist run counted those edges (design
  review P4). Release 1.3 added the count to ``make netsim``.
- Capture mode was not timed, and the two copies had not been placed,
  routed or timed together.
- The worst hold slack was +12.4 ps, at the SRAM address inputs at FF,
  whose hold time rests on the typical-only view.
- CI (``make ci``) in a clean clone of d84fa4e gave 10 passed, 0 failed in
  44 minutes, 26 of them in the bench's failing cases. A clean clone of
  853f1e9 had failed its floorplan step on the spares' share of the cells
  at global placement (1.56% against 1.5%), mended in d84fa4e. That run was
  stopped after its sixth step.

Release 1.1
-----------

Release 1.1 adds a transmit hold at chip integration's request. CONTROL
(0x044) bit 0, TX_HOLD, stops the adapter's flit output at a packet boundary
without a reset, and STATUS bit 20, TX_HELD, tells when the last flit beat
has left. The ID reads 0x50544102 (Nathdwara-PTA interface, section Transmit
hold). The change is metal-only, made on release 1.0's routed database:

- 29 spare cells of seven groups are used, among them the flop of group 56
  for TX_HOLD, and 464 are left. No cell was added, removed, moved or
  resized.
- The masks of M1 to M5 and V1 to V4 change. V0, M6 to M9 and V5 to V8 are
  held unchanged by the frozen check, with the base layers, placement,
  pins, pin order, outline, ports and clock tree.
- The patched netlist is proved equal to the new RTL twice, by the
  sign-off's equiv and rtl checks and by the equivalence checker in two
  steps (``make eco-equiv``).

.. list-table:: Release 1.0 and release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup slack, func_g4 at SS, TT, FF
     - +67.0, +180.5, +230.2 ps
     - +39.1, +180.4, +230.2 ps
   * - Setup slack, func_g3 and scan_shift at SS
     - +157.4, +819.1 ps
     - +157.4, +819.0 ps
   * - Worst hold slack (scan_shift at FF)
     - +4.2 ps
     - +4.1 ps
   * - Power on the sign-off workload
     - 90.6 mW
     - 88.4 mW, on a workload that now also runs the hold phases
   * - Static IR drop, VDD and VSS
     - 1.72%, 1.73%
     - 1.72%, 1.73%

The worst setup path of release 1.1 runs from the NAK window sum through two
of the patch's gates into the control packet's start (run record Release 1.1
patch). The release run of 69e84d2 rebuilt release 1.0's database, the patch
and the views, and printed ``eco equivalence: PASS`` besides the lines of
every release run. The release's figures come from that layout and run (run
record Release 1.1). The commits after 69e84d2 change only documents.

While release 1.1 was current, ``make release``, ``signoff``,
``own-checks`` and ``views`` took the patch on release 1.0's database. At
commit 69e84d2 they still do, and ``make release-1.1`` rebuilds that layout.

Open at release 1.1, besides the items of release 1.0:

- The bench cannot see TX_HELD low while a flit packet is still in progress,
  because a packet drains before the next APB access reaches the core. It
  checks that no flit beat follows a read that shows TX_HELD.
- The TX_HOLD flop is in no scan chain, and the patch's 28 gates are reached
  by no scan pattern. Release 1.2 made it an ordinary scan flop.
- The re-route sequence of the integration notes, which holds both adapters,
  is not simulated, and the protocol model with holds leaves out core
  resets.
- The direct proof of the patched netlist against the RTL gave no answer in
  13 minutes. It is replaced by the two steps above.
- CI (``make ci``) took about 43 minutes, 27 of them in the bench's failing
  cases. A clean clone of ae2da34 gave 10 passed, 0 failed. An earlier run,
  on cd5182d, had failed its floorplan step on a Makefile path, fixed in
  28a825f.

Release 1.0
-----------

Release 1.0 is commit 94c3a59. Its release run rebuilt the layout to GDS and
the hand-off views, ran the sign-off command with its release bars and then
the project's own checks, and ended ``RELEASE PASS``. Its base layers went
to masks. ``make base`` rebuilds its routed database from that commit in
``build/release-1.0``, and the rebuild gave the same DEF and the same
recorded figures (run record Release 1.1 patch).

The scan netlist of release 1.0 has 6,903.8 um2 of standard cells and the
eight macros 3,932.5 um2, 10,836.3 um2 in all. At 52% utilization and a 2:1
outline that gives a core of 205.20 x 101.52 um and a die of
207.36 x 103.68 um (21,499 um2). Die and core stood as frozen figures in
``flow/config.mk`` until release 1.3's outline, and the floorplan check, the
physical targets and the locked limits held every layout to them.

Closed at release 1.0:

- every check of the sign-off command, at the release bars: the testbench
  on RTL and on both netlists, coverage, mutants, equivalence, RTL match,
  structure, crossings, timing of all three modes at SS, TT and FF with
  extracted parasitics and 5% OCV, port budgets, clocks, electrical limits,
  placement, grid, routing, power and IR drop, DRC, LVS, the locked limits
  and outline goal, the rebuilt views, the planted faults and the record;
- the project's own checks: scan shift through all ten chains, no control
  output unknown after any reset, the rate switch run on the routed netlist
  without delays and with SS and FF delays over three seeds, the physical
  targets and the floorplan, scan, spare-cell and layer check;
- ``signoff/pending`` was empty.

Open at release 1.0, with the reason and figure:

- Timing, power and IR figures that involve the SRAMs are estimates, because
  their views are typical only (IR drop 1.72% and 1.73% against 2%).
- The DRC deck samples windows. Five draws covered 129 of the die's 231
  windows with no judged marker.
- Mutants that no bench check kills are argued one by one in the run record
  Review draws of DRC windows and mutants. One of them is a fault that a
  port could show: bit 15 of the EG_SEQ_ERR counter stuck at 0, which needs
  32,769 events, longer than any bench run, and stays untested.
- Scan shift hold at FF was +4.2 ps, the thinnest margin of the layout.
- The two copies had not been placed, routed or timed together.

Report and check targets
------------------------

These targets report on a layout or run a single check and its failing
case. The main build, test and sign-off targets are in the README.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make power-report``, ``full-traffic-window``,
       ``signoff-full-traffic``
     - a sign-off run's power by unit, macro and register bank with the bound
       of ideal gating; the Gen4 workload's full-traffic window, written into
       ``signoff/pta_full_traffic.toml``; the sign-off's power and IR checks
       on that window
   * - ``make speed-grade-power``, ``speed-grade-power-full-traffic``,
       ``speed-grade-power-bad``
     - a sign-off run's power (measured at 1.0 GHz) and IR drop scaled to
       1.1 GHz and held to 77.8 mW and 2%; its failing cases
   * - ``make path-classes``
     - the setup endpoints within 50 ps of failing at SS after global
       placement and after its repair, sorted by path class, per functional
       mode
   * - ``make grt-overflow-bad``
     - the overflow check on release 1.3's global routes, where it must fail
   * - ``make clock-arrivals``
     - earliest, mean and latest clock arrival of each tree in every mode at
       SS and FF, through the clock gates, for the integration notes
   * - ``make gate-enable-slack``, ``hold-buffers``
     - the clock gates' worst enable setup and hold slack per mode at SS and
       FF (at ``PTA_PERIOD_PS``); the hold buffers of a database sorted by
       class of endpoint, held to at most 3,351
   * - ``make physical-targets``
     - insertion delay, skew, SLVT share, starting utilization and frozen
       outline of a database after the clock tree
   * - ``make check-floorplan``
     - the placed design and the flow settings against the floorplan, pin,
       scan, spare-cell and layer plan
   * - ``make netsim-rate-sdf-all``, ``netsim-rate-sdf-grades``
     - the rate switch run on the routed netlist with SDF delays at SS and FF
       over seeds 1 to 3, at ``NETSIM_PERIOD_PS`` or at each speed grade's
       period (``netsim-rate-sdf`` runs one corner and seed)
   * - ``make eco-points``, ``eco-equiv``, ``eco-equiv-bad``, ``eco-bad``
     - the nets that the release 1.1 patch joins, found by simulation; the
       patch proved equal to the new RTL; the same proof on a changed gate,
       which must fail; the patch stage on a missing net and on a used
       spare, where it must stop
