Release 1.1
===========

Release 1.1 is release 1.0's routed database with the metal-only patch of the
transmit hold (run record Release 1.1 patch), its hand-off views, the bench's
hold tests and the proofs of the patch. Two runs judged it.

Whole sign-off with the record
------------------------------

The sign-off command with ``--record`` ran on the patched layout in the
working tree at commit 6176592 (19:50 to 20:20), after ``make
power-sources`` had left ``signoff/power_sources.toml`` unchanged. It wrote its
figures into ``runs/signoff.csv``::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      12 of 12 items passed, 73 s
  PASS  frozen       16 of 16 items passed, 225 s
  PASS  slack        60 of 60 items passed, 482 s
  PASS  bench        19 of 19 items passed, 540 s
  PASS  equiv        6 of 6 items passed, 948 s
  PASS  rtl          7 of 7 items passed, 1073 s
  PASS  coverage     3 of 3 items passed, 1400 s
  PASS  gatesim      24 of 24 items passed, 1407 s
  PASS  ir           2 of 2 items passed, 1432 s
  PASS  mutants      2 of 2 items passed, 1610 s
  PASS  faults       5 of 5 items passed, 134 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS pta: 31 passed; not applicable: antenna, levels, record

- The frozen check held base layers, placement, pins, pin order, outline,
  ports, clock tree and the layers V0, M6 to M9 and V5 to V8: 16 of 16, with
  ``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` 0
  and ``nets_rerouted`` 63.
- The bench ran its 12 runs with the hold phases on the RTL, and the gate
  simulation ran all 12 on the synthesized and on the patched netlist from
  three random starts and from all ones.
- The default mutant draw caught 28 of 30 and 18 of 20. The four survivors are
  those of release 1.0's default draw, argued in the run record Review draws
  (the Gen3 side's test-mode mux, ``g4_select_meta`` never reset,
  ``fill == 3'd7`` and ``nak_new`` in ``nak_seq``). No mutant of the hold's
  RTL survived.
- Lines and branches were 99.4% and 99.7% covered.
- Power is 88.4 mW, against 90.6 mW for release 1.0. The workload is not the
  same: the Gen4 workload now runs 30.5 us with the hold phases, against
  12.5 us, so the figures differ by their activity, not by the patch.

The project's own checks had run on the same layout at 19:05 (``make
own-checks``), and the patch's proofs and stops separately (``make
eco-equiv``, ``eco-equiv-bad``, ``eco-bad``), all passing:

- scan shift through all ten chains and no unknown control output after
  each reset, on the patched netlist;
- the rate switch run without delays and with SS and FF delays over three
  seeds: shortest phase 475 ps at SS and 487 ps at FF, 40 switches each way,
  no flit lost, repeated or reordered;
- the physical targets, 14 of 14, with the same clock figures as release 1.0
  (core insertion 252.8 ps, skew 34.2 ps, clk_pcie insertion 197.1 ps);
- the floorplan and spare check: 29 spares used, 464 left;
- the view checks, 18 of 18, run on the layout tool.

First release run
-----------------

``make release`` in a clean clone of d6485b9 (20:21 to 20:58) rebuilt
release 1.0's database from its commit, the patch and the views (18 of 18
view checks), then ran the sign-off command with ``--release``. It ended::

  ERROR size         0 of 1 items passed, 0 s
  ERROR equiv        0 of 1 items passed, 77 s
  ERROR gatesim      12 of 13 items passed, 1579 s
  ERROR faults       4 of 6 items passed, 117 s
  FAIL  record       20 of 21 items passed, 0 s
  SIGNOFF FAIL pta (not signed off): 27 passed; failed: gatesim, size, equiv, faults, record

Every other check passed, frozen, slack, bench, rtl, coverage, mutants, drc
and ir among them, with the figures of the recorded run. The failures came
from the release target, not from the layout:

- ``files.synth``, the synthesized netlist of the current RTL, was never
  built, because a clean release builds only the base and the patch. size,
  equiv and the synthesized half of gatesim could not run, and the record
  missed ``synth_cells``. The working tree had that netlist from earlier
  work, so the recorded run did not show it.
- The fault ``pin_off_edge`` runs the floorplan check in a clean copy, whose
  report folder of the fresh flow did not exist.
- The release-only fault ``rate_mux_open_layout`` times a fresh layout, which
  the clean copy never built, so its command failed without the fault too.

Commit 69e84d2 makes ``signoff`` and ``release`` synthesize the current RTL
first, makes the check's report folder, and has the layout fault's command
build its fresh layout in both copies. The own checks of that run were
stopped, as the second run repeats them.

The release run
---------------

``make release`` in a clean clone of 69e84d2 (21:00 to 22:13) rebuilt
release 1.0's database from its commit, synthesized the current RTL, ran the
patch and wrote the views (18 of 18 view checks), then ran the sign-off
command with ``--release``, which runs every check and the fault planted only
at a release, and fails on any open item. The patched DEF of the clone has
the same SHA-256 as the working tree's, and so has its rebuilt base. It
ended::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      12 of 12 items passed, 85 s
  PASS  size         2 of 2 items passed, 96 s
  PASS  frozen       16 of 16 items passed, 237 s
  PASS  slack        60 of 60 items passed, 545 s
  PASS  equiv        6 of 6 items passed, 1115 s
  PASS  bench        19 of 19 items passed, 1383 s
  PASS  coverage     3 of 3 items passed, 1645 s
  PASS  ir           2 of 2 items passed, 1686 s
  PASS  drc          3 of 3 items passed, 1741 s
  PASS  gatesim      24 of 24 items passed, 1750 s
  PASS  rtl          7 of 7 items passed, 1797 s
  PASS  mutants      2 of 2 items passed, 1972 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  faults       6 of 6 items passed, 588 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS pta: 32 passed; not applicable: antenna, levels
  SCAN SHIFT PASS
  RESET X PASS
  RATE SWITCH NETLIST PASS
  RATE SWITCH SDF PASS 6 of 6 runs in 913 s
  14 passed, 0 failed
  ok: 29 spares used, 464 left
  FLOORPLAN CHECK PASSED
  eco equivalence: PASS
  the patch's equivalence failed on the changed gate, as it must
  the patch stage stopped on case missing_net, as it must
  the patch stage stopped on case used_spare, as it must
  OWN CHECKS PASS
  RELEASE PASS

The six planted faults each made their check fail with the text they name,
the release-only one through two fresh layouts of its own. The record check
held the run's figures to the recorded ones above. The clone's work tree was
clean after the run.
