Frozen outline and spare cells
==============================

The block had to take a metal-only ECO after release and keep its outline
whatever the netlist does, so we froze die and core in the flow settings and
added a spare-cell set after global placement (specification, Floorplan and
Derived sizes and margins). The RTL and constraints did not change, so the
flow ran again from synthesis on the same RTL at 11:27 to 11:46, with
``flow/spares.tcl`` as the hook after global placement (commit 04ffd04).

Sizing the set
--------------

The first grid had a pitch of 17.1 by 16.92 um and its row count was computed
by dividing the core height by the pitch. The quotient came out a hair under
6, so the top row of points was lost, and the floorplan check found a point
of the central APB gap 25.6 um from the nearest group. The grid is now given
by its counts (14 columns, 6 rows) and the pitch follows from the core.

.. list-table::
   :header-rows: 1

   * - Trial
     - Groups
     - Spares
     - Share of placed cells
     - Farthest point from a group
   * - 12 x 5 points (row lost), two inverters a group
     - 44
     - 418
     - 0.95%
     - not measured
   * - 14 x 5 points (row lost), two inverters a group
     - 54
     - 513
     - 1.17%
     - 25.6 um, in the APB gap
   * - 14 x 6 points, two inverters a group
     - 58
     - 551
     - 1.26%
     - 16.6 um
   * - 14 x 6 points, one inverter a group
     - 58
     - 493
     - 1.13% (1.03% of the routed cells)
     - 16.6 um

We kept the last. The first spread check also counted the 10 um channels
between the macros of a pair, which hold soft placement blockages and no
logic, and found a point there 43.4 um from a group. The check now leaves out
the macros with their halo and the blockages.

Layout and sign-off
-------------------

Placement gave 54.6% utilization with setup slack of +87.3 ps at SS and hold
of -4.1 ps at FF before the tree, and the physical targets passed 14 of 14 at
the tree. The layout routed with one track of overflow at the last global
route and no router violation. ``signoff run --only`` with every layout and
logic check (20 checks, out folder ``build/signoff/layout1``) passed all of
them::

  PASS  structure    7 of 7 items passed, 77 s
  PASS  equiv        6 of 6 items passed, 268 s
  PASS  slack        60 of 60 items passed, 987 s
  PASS  rtl          7 of 7 items passed, 1259 s
  PASS  ir           2 of 2 items passed, 1602 s
  PASS  drc          3 of 3 items passed, 1612 s
  figures: ... setup_slack_ns=0.067037 hold_slack_ns=0.004159 ...
  SIGNOFF PARTIAL pta (not signed off): 20 passed; not applicable: antenna

The spare cells need no sign-off entry: structure reports no constant output
or undriven net for them, and equivalence and the RTL match pass with them in
the netlist. The CI equivalence proof of the global placement passed too.

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout of 3e1eb2e
     - Layout of 04ffd04, with spares
   * - Cells in the routed layout
     - 47,168
     - 47,824
   * - Cells and macros
     - 11,522 um2 (55.8%)
     - 11,588 um2 (55.6%)
   * - Setup slack, worst mode and corner
     - +76.2 ps
     - +67.0 ps
   * - Hold slack, worst mode and corner
     - +5.6 ps
     - +4.2 ps
   * - Core insertion, func_g4, SS
     - 252.1 ps
     - 252.8 ps
   * - Core skew
     - 30.7 ps
     - 34.2 ps
   * - IR drop, VDD and VSS
     - 1.72% and 1.73%
     - 1.72% and 1.73%

Setup lost 9 ps and hold 1.4 ps against the layout without spares. Both stay
within the record check's 2% of the period, and the hold margin is thin.

A dry run that was not dry
--------------------------

A ``make -n release`` meant to print the new target ran it instead, because
make runs every recipe line that holds ``$(MAKE)`` even in a dry run. That
started a whole sign-off run with the release bars on the layout of 04ffd04
while the testbench was being edited (out folder ``build/signoff/release``).
It failed on three checks:

- design and bench, on the testbench of that moment (13 runs where sign-off
  takes 12, and scan_clk running with no period in the design file), both
  since fixed;
- faults, with all six planted faults failing in 9 s. The run had inherited
  make's flags with ``n``, so every fault's make command was itself a dry
  run that printed nothing.

The targets that start the sign-off command now clear ``MAKEFLAGS``, ``MFLAGS``
and ``MAKELEVEL`` first. The rest of that run passed at the release bars,
mutants (28 of 30, 18 of 20), coverage (99.4% of lines, 99.7% of branches),
the rebuilt views and the record check among them.
