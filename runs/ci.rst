First CI run
============

We ran ``make ci`` once end to end on the work tree, with 8 cores. Two
sign-off runs of other work were active on the machine, so both sign-off
steps waited for them first. The times below leave that wait out.

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Time (s)
     - Figures
   * - flow
     - pass
     - 33
     - synthesis redone, netlist unchanged, so floorplan and placement were kept
   * - equiv
     - pass
     - 44
     - proof 13 s, the rest is the synthesis run for the stages
   * - signoff-early
     - pass (partial)
     - 266
     - lock, placement, constrained, exceptions and sdc pass
   * - floorplan
     - pass
     - 1
     - FLOORPLAN CHECK 12
   * - floorplan-bad
     - pass
     - 2
     - fails on the flipped fakeram_256x64, as it must
   * - flow-bad
     - pass
     - 4
     - fails on the unmatched constraint, as it must
   * - unit
     - fail
     - 18
     - 16 passed, 8 failed
   * - bench-negative
     - pass
     - 283
     - all three cases fail the bench
   * - signoff-bench
     - fail
     - 239
     - lock, design and bench pass, mutants fail

The steps took 890 s in all. A flow run that redoes synthesis, floorplan and
global placement took 65 s on the same machine, so a clean checkout should
need about 15 minutes, plus the time of the two unit benches that did not
build.

Misses
------

- The apb and tx_port unit benches no longer build. The reset synchronizer
  now instantiates kit cells (INVx1_ASAP7_75t_R, AO22x1_ASAP7_75t_R), and these
  two benches are built without the kit's cell models::

    rtl/pta_reset_sync.sv:27: error: no module, interface, program or primitive is named INVx1_ASAP7_75t_R

- Mutants: 25 of 30 caught over all modules (83.3 %, the bar is 85 %), and 18
  of 20 in control logic (90 %, the bar is 70 %). The survivors are
  ``u_rate_mux.u_g3_clk_mux.test_mode`` stuck at 0,
  ``u_rate_mux.g4_select_meta`` never reset,
  ``u_pcie_reset_sync.rst_n_in`` stuck at 1, ``u_egress.credit_add[1]`` and
  ``u_egress.lock_timer[8]`` stuck at 0, ``fill == 3'd7`` stuck at 1 in
  ``u_ingress.last_in_read``, and ``u_egress.nak_new`` stuck at 1 in
  ``u_egress.nak_seq``.

Equivalence
-----------

The first proofs paired registers by name, since synthesis keeps every
register of the RTL with its polarity. They ended without an answer, because
24 register bits of the RTL have no flip-flop: nothing reads them, so
synthesis drops them (``u_tx.next_number[9:6]``, ``u_tx.sram_beat[30]``,
``u_egress.queue_head[4]``, ``u_apb.reg_addr[1:0]`` and
``u_apb.reg_wdata[31:16]``). We now leave the registers free and give the
synthesis stages as hints. The netlist of the global placement (43,525 cells
besides 3,502 taps) is then proved equal to the RTL in 13 s, with scan_en and
test_mode held at 0 and the scan outputs removed from both sides. With one
AND2 turned into an OR2 (``tests/cases/equiv/changed_gate.sh``) the proof ends
as not equal in 53 s.

An earlier proof with free registers and no hints ended with no answer after
13 minutes, and one with hints was stopped after 7. The reference had been
built from RTL newer than the placed database, so the stages are now written
after the flow's own synthesis and from the same RTL.

.. list-table::
   :header-rows: 1

   * - Registers
     - Reference and netlist
     - Result
     - Time
   * - free, no hints
     - different RTL
     - no answer
     - 13 min
   * - paired by name
     - same RTL
     - no answer, 24 bits without a partner
     - 98 s
   * - free, stages as hints
     - same RTL
     - equal
     - 13 s

Physical targets
----------------

``make physical-targets`` is not part of CI, since it needs the clock tree.
On the flow's current databases every figure passes. The skew is the spread
of the late arrivals at each domain's sinks, and the insertion delay the
latest of them, with the mode's derates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - After CTS
     - Routed, with SPEF
   * - Core insertion delay, func_g4 and func_g3
     - 380 ps
     - 265.0 and 263.7 ps
     - 248.4 and 247.7 ps
   * - Core skew (8,033 sinks)
     - 80 ps
     - 31.6 ps
     - 27.3 ps
   * - clk_pcie insertion delay
     - 350 ps
     - 202.4 ps
     - 192.7 ps
   * - clk_pcie skew (2,164 sinks)
     - 80 ps
     - 5.9 ps
     - 7.0 ps
   * - clk_apb skew (41 sinks)
     - 80 ps
     - 1.4 ps
     - 2.5 ps
   * - SLVT share of cells
     - 25 %
     - 5.1 %
     - 5.0 %
   * - Starting utilization
     - 52 %
     - 52.0 %
     - 52.0 %
   * - Outline width to height
     - 2.0
     - 2.000
     - 2.000

With ``PHYSICAL_SKEW_PS=1`` (``tests/cases/physical_targets/tight_skew.env``)
the script fails the core and clk_pcie skew in both modes, as it must.

Run on the signed-off layout
----------------------------

``make ci`` ran again at 09:59 on the commits of the signed-off layout. It
rebuilt the flow to global placement from its own stamps and ended
``8 passed, 1 failed``: lock, design, bench and mutants (26 of 30 and 17 of
20), the unit benches, equivalence, the early sign-off run and every failing
case passed, and the floorplan check failed::

  FAIL: chain 8: the scan input of u_ingress_fifo/g_slice[2].entry[6][52]$_DFFE_PP_ is not on the net before it
  FAIL: MIN_ROUTING_LAYER is M2, the plan has M1

The scan net ran through a CKINVDC inverter, a buffer and an inverter, which
the check did not follow, and the check still held the lowest routing layer to
M1. After the check was corrected (commit cdbe093) both ``make
ci-step-floorplan`` and ``make ci-step-floorplan-bad`` ran again on the same
global placement: the first passes and the second fails on the flipped macro,
as it must. The whole ``make ci`` was not run again after that commit.

Two parts side by side
----------------------

The last CI run before this change, in a clean clone of b199e3a beside the
record run, took 32 minutes 19 seconds. Release 1.4's record says that the
sign-off wait missed the record run. The step logs of that run show
otherwise::

  default signoff-early: waited 460 s for another sign-off run
  default signoff-bench: waited 0 s for another sign-off run

The record run's log ended at 13:58:37 and the early step's wait ended 28 s
later, at its next poll, so the wait saw that run. The record put the 460 s
down to the bench step. The early step's own 838 s then ran beside a
``--only faults`` run and other work.

We still found a fault in the wait. A sign-off run shows in the process table
as the sign-off's Python with the command after it::

  6092 /opt/eda/bin/python3 -I -B -c import sys; ... sys.exit(main()) /opt/signoff run signoff/pta.toml --only lock,design --out build/ci-probe

The old pattern ``[/]opt/signoff run`` matches every run, partial or whole.
CI's steps therefore waited for other engineers' ``--only`` runs (one probe
of the old wait held for 200 s while partial runs of other work went on, a
``--only crossings`` run of the derivative among them), and with two parts
the two early runs would have waited for each other. Only whole runs are limited to one at a time, so the wait now
skips lines with ``--only`` or ``--early``. The bracket still keeps the
pattern off the shell that runs it. We checked it on the work tree:

.. list-table::
   :header-rows: 1

   * - Runs on the machine
     - Wait
   * - none
     - ``waited 0 s for a whole sign-off run``
   * - two partial runs (``--only power,ir`` of the derivative, ``--only lock,design``)
     - ``waited 0 s``
   * - a whole run (``signoff run signoff/pta.toml -j 1``, stopped after 45 s)
     - ``waited 60 s``, ended at the first poll after the run stopped

CI now runs both parts. Each part builds in its own folder (``build`` or
``build/derivative``) and runs the flow through global placement with its
checks, equivalence, the early sign-off run and the floorplan check. The
default part also runs the two failing cases and lock, design, bench,
mutants and coverage. The derivative runs lock, design and bench. The steps
run in three lanes within the 8 cores:

- each part's flow (3 threads) and then its early run (``-j 3``), which is
  the longest chain
- every other step one after another on 2 cores, the derivative's bench
  first and the default part's bench last

The steps after the flow take its placement with ``-o`` on the stage stamps,
so that steps running at once never rewrite the same stage keys.

Where the time goes
-------------------

The early run is the long step. It times five modes at three corners, then
audits the SDC of each mode at SS, and its own scheduler ran two to four of
these jobs at once. On the default part at ``-j 4`` the 15 timing jobs took
7 minutes 16 seconds alone and the five audits about 5 minutes each. The
bench step's mutants take most of its time (374 of 377 s at ``-j 8``).

.. list-table:: Step times (s)
   :header-rows: 1

   * - Step
     - b199e3a, serial, beside the record run
     - Alone, 8 cores
     - Both parts in lanes, default
     - Both parts in lanes, derivative
   * - flow
     - 126
     - 81
     - 125
     - 129
   * - equiv
     - 81
     - not measured
     - 86
     - 80
   * - signoff-early
     - 1,298 (460 of them waiting)
     - not measured (timing jobs 436 at ``-j 4``)
     - 1,517
     - 1,516
   * - floorplan
     - 2
     - not measured
     - 2
     - 2
   * - floorplan-bad
     - 5
     - not measured
     - 6
     - not run
   * - flow-bad
     - 6
     - not measured
     - 7
     - not run
   * - signoff-bench
     - 416
     - 377
     - 823
     - 139
   * - CI
     - 32 min 19 s
     -
     - 27 min 29 s
     -

CI alone, from a clean copy of 372f57b with the work tree's changes, an empty
HOME and a fresh build folder, ran ``.ci/run`` in 27 minutes 29 seconds, with
``12 passed, 0 failed``. Other engineers' layouts and partial
sign-off runs went on beside it, so the times are not those of an idle
machine.

CI alone, on an idle machine
----------------------------

After the release run, ``.ci/run`` ran once more in a clean clone of
b9b0973 (``git clone`` of the repository, an empty HOME, a fresh build
folder) with nothing else on the machine: ``12 passed, 0 failed in 1320 s``,
22 minutes in all with the package step.

.. list-table:: Step times alone (s)
   :header-rows: 1

   * - Step
     - Default part
     - Derivative
   * - flow
     - 76
     - 77
   * - equiv
     - 63
     - 67
   * - signoff-early
     - 1,244
     - 1,233
   * - floorplan, floorplan-bad, flow-bad
     - 1, 5, 6
     - 1, not run
   * - signoff-bench
     - 746
     - 83

The early runs still set CI's length, about two minutes over the aim.

Not run or open
---------------

- The alone figures of equivalence, the floorplan checks and the early
  run's audits were lost.
  ``make -n ci`` (and later ``make -p -n -q ci-all``) ran the steps for real
  in the work tree, because each step's make starts without the caller's
  flags, and those runs went on beside the serial measurement from 19:00 and
  beside the first run in lanes from 19:40. Both were discarded. The second
  one also wrote CI's own sign-off folders and the flow checks' DEF in
  ``build/`` and ``build/derivative/`` of the work tree.
- The first run with both parts, with make free to pick the order, started
  the two early runs 2 minutes 40 seconds after the flows ended, behind
  equivalence and the floorplan checks. The lanes fix that order.
- CI alone still misses the 20 minute aim. Each early run took 25 minutes
  at ``-j 3`` (it took 14 at ``-j 8`` in b199e3a's run), and it waits on the
  flow, so the chain of flow and early run sets CI's time. The first run
  with both parts used 112 core-minutes of user time, so on 8 cores CI can't
  go under 14 minutes without dropping a check. More cores for the early
  runs (and fewer for the default part's bench, which ended 4 minutes before
  them) were not tried.
- The derivative runs no mutants or coverage, and neither floorplan check
  failing case is run on it.
