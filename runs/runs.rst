Runs
====

Each row is a run of the flow or of sign-off on the full design that reached
the stage named. Slack figures come from sign-off where it ran on that layout
(with extracted parasitics, 5% OCV and the SS, TT and FF corners) and from the
flow's own reports otherwise. Hold is the worst over all modes and corners.
Area is that of the standard cells and macros. Figures that were not kept are
marked so, and a dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1
   :widths: 18 11 10 9 10 9 7 14 12

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Global-route overflow
     - DRC
     - Area
     - Record
   * - First synthesis, 05:43, DEPTH 7
     - synthesis
     - -81.3 ps (estimate)
     - -289.4 ps (estimate)
     - \-
     - \-
     - \-
     - 10,261.7 um2
     - `First synthesis and the crossing FIFO depth <first_synthesis.rst>`_
   * - First placement, 05:50
     - detailed placement
     - +74.5 ps (flow)
     - 0
     - -4,930.8 ps (flow, false, at the test muxes)
     - \-
     - \-
     - 11,520 um2 (54.1%)
     - `Scan chain ends <scan_chain_ends.rst>`_
   * - First routed layout, 05:53
     - routing, sign-off timing at 06:22
     - +51.6 ps
     - 0
     - +0.03 ps
     - not kept
     - not kept
     - not kept
     - `Macro clock pins and clock slew <macro_clock.rst>`_
   * - Flow run of 06:24
     - routing, sign-off crossings at 06:25 and slack at 06:45
     - -69.2 ps
     - -485 ps
     - +1.4 ps
     - not kept
     - 0, from its commit
     - not kept
     - `Core reset through the synchronizer's test bypass <reset_bypass.rst>`_,
       `Netlist simulations <netsim.rst>`_
   * - Flow run of 06:49
     - GDS, sign-off slack at 06:53 and layout at 07:15
     - +57.8 ps
     - 0
     - +1.2 ps
     - 0
     - 0
     - 11,621 um2 (56%)
     - `Macro clock pins and clock slew <macro_clock.rst>`_,
       `Register file placement offset <regfile_offset.rst>`_
   * - First CI run, to 07:03
     - global placement, equivalence
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `First CI run <ci.rst>`_
   * - DEPTH 6 trial synthesis of the RTL at 031c0ce
     - synthesis
     - -108.6 ps (estimate)
     - -5,828 ps (estimate)
     - \-
     - \-
     - \-
     - 9,753.0 um2
     - `First synthesis and the crossing FIFO depth <first_synthesis.rst>`_
   * - Flow run at 031c0ce, 07:41, and the whole sign-off run
     - GDS, whole sign-off
     - +68.7 ps
     - 0
     - +2.7 ps
     - 4 tracks (1 after repair)
     - 0 router, 1 sign-off marker
     - 11,644 um2 (56%)
     - `Whole sign-off run <signoff_full.rst>`_,
       `Scan chain ends <scan_chain_ends.rst>`_
   * - Flow run of 09:02, M7 pair every 5.4 um, signals from M2
     - GDS, sign-off power, ir, routing and drc, then the whole run at 09:14
     - +61.4 ps
     - 0
     - +0.2 ps
     - 1 track, last global route
     - 0
     - 11,532 um2 (55.8%)
     - `IR drop, the V0 marker and the port buffer <ir_drop_drc_ports.rst>`_
   * - Flow run at 3e1eb2e, 09:36, port cells kept, and the whole sign-off run
     - GDS, SIGNOFF PASS
     - +76.2 ps
     - 0
     - +5.6 ps
     - 2 tracks, last global route
     - 0
     - 11,522 um2 (55.8%)
     - `Whole sign-off run that passed <signoff_pass.rst>`_
   * - ``make signoff`` in a clean checkout of 5d427ea, 10:12
     - GDS, SIGNOFF PASS, record check passed, own checks passed
     - +76.2 ps
     - 0
     - +5.6 ps
     - 2 tracks, last global route
     - 0
     - 11,522 um2 (55.8%)
     - `Whole sign-off run that passed <signoff_pass.rst>`_
   * - Flow run of 11:46 at 04ffd04, frozen outline and spare cells, and
       sign-off of every layout and logic check
     - GDS, 20 sign-off checks passed
     - +67.0 ps
     - 0
     - +4.2 ps
     - 1 track, last global route
     - 0
     - 11,588 um2 (55.6%)
     - `Frozen outline and spare cells <spares_outline.rst>`_
   * - ``make -n release`` that ran, 12:10, layout of 04ffd04
     - whole sign-off with release bars, failed on design, bench and faults
     - +67.0 ps
     - 0
     - +4.2 ps
     - 1 track, last global route
     - 0
     - 11,588 um2 (55.6%)
     - `Frozen outline and spare cells <spares_outline.rst>`_
   * - Four review draws of DRC windows and mutants, 13:10, layout of 04ffd04
     - sign-off drc and mutants, seeds 1 to 4
     - \-
     - \-
     - \-
     - \-
     - 0 in 129 of 231 windows
     - \-
     - `Review draws of DRC windows and mutants <review_draws.rst>`_
   * - ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of 38e9a0b,
       13:45
     - GDS, SIGNOFF PASS, figures recorded, own checks passed
     - +67.0 ps
     - 0
     - +4.2 ps
     - 1 track, last global route
     - 0
     - 11,588 um2 (55.6%)
     - `Release 1.0 <release.rst>`_
   * - ``make release`` in a clean checkout of 94c3a59, 14:55, release 1.0
     - GDS, views, SIGNOFF PASS at the release bars, own checks passed
     - +67.0 ps
     - 0
     - +4.2 ps
     - 1 track, last global route
     - 0
     - 11,588 um2 (55.6%)
     - `Release 1.0 <release.rst>`_
   * - Release 1.0 rebuilt from 94c3a59 (``make base``), 17:28
     - GDS, sign-off slack, placement, clocks, power and ir passed
     - +67.0 ps
     - 0
     - +4.2 ps
     - \-
     - \-
     - 11,588 um2 (55.6%)
     - `Release 1.1 patch <eco_patch.rst>`_
   * - Release 1.1 patch, rounds 1 to 3, 17:58 to 18:45
     - patch, detailed route, GDS; sign-off groups
     - +40.3 ps (round 2)
     - 0
     - +4.1 ps
     - 0, incremental
     - 0
     - 11,588 um2 (55.6%)
     - `Release 1.1 patch <eco_patch.rst>`_
   * - Release 1.1 patch, round 4, 18:52
     - patch, detailed route, GDS; sign-off groups passed but frozen, which
       held every layer to find the changed ones; own checks passed
     - +39.1 ps
     - 0
     - +4.1 ps
     - 0, incremental
     - 0
     - 11,588 um2 (55.6%)
     - `Release 1.1 patch <eco_patch.rst>`_
   * - Sign-off with ``--record`` on the patched layout, 19:50, commit 6176592
     - SIGNOFF PASS, figures recorded
     - +39.1 ps
     - 0
     - +4.1 ps
     - 0, incremental
     - 0
     - 11,588 um2 (55.6%)
     - `Release 1.1 <release_1_1.rst>`_
   * - ``make release`` in a clean checkout of d6485b9, 20:21
     - base, patch, views; SIGNOFF FAIL on the release target's missing
       synthesis and two faults' clean copies
     - +39.1 ps
     - 0
     - +4.1 ps
     - 0, incremental
     - 0
     - 11,588 um2 (55.6%)
     - `Release 1.1 <release_1_1.rst>`_
   * - ``make release`` in a clean checkout of 69e84d2, 21:00, release 1.1
     - base, patch, views, SIGNOFF PASS at the release bars, own checks
       passed, RELEASE PASS
     - +39.1 ps
     - 0
     - +4.1 ps
     - 0, incremental
     - 0
     - 11,588 um2 (55.6%)
     - `Release 1.1 <release_1_1.rst>`_
   * - Release 1.1 power on the full-traffic window: the power and IR checks
       of ``signoff/pta_full_traffic.toml`` on the layout of ``make
       release-1.1``, 00:28
     - power and IR checks alone: 93.92 mW, IR drop 1.72% and 1.73%
     - +39.1 ps
     - 0
     - +4.1 ps
     - 0, incremental
     - 0
     - 11,588 um2 (55.6%)
     - `Release 1.2 power <release_1_2_power.rst>`_
   * - Gated RTL, layout 1 (8-bit inferred gates, macro gates on a leaf
       copy), 00:38
     - routed; slack, power and IR checks: 72.15 mW; the run was stopped in
       its clocks check
     - slack check passed at every corner
     - 0
     - not kept
     - not kept
     - not run
     - not kept
     - `Release 1.2 power <release_1_2_power.rst>`_
   * - Gated RTL, layout 3 (64-bit gates, chains grouped by gate), 01:10
     - routed; slack, power and IR checks: 70.03 mW, full traffic 86.29 mW
     - +2.7 ps (flow)
     - 0
     - -2.2 ps (scan_shift FF, sign-off)
     - not kept
     - not run
     - not kept
     - `Release 1.2 power <release_1_2_power.rst>`_
   * - Gated RTL, layout 4, sign-off slack check, 01:30
     - routed; slack check passed
     - +53.7 ps
     - 0
     - +12.4 ps
     - not kept
     - not run
     - 6,893.4 um2 of cells
     - `Release 1.2 power <release_1_2_power.rst>`_
   * - ``make signoff SIGNOFF_FLAGS=--record`` at ff8a402, 01:36
     - whole run stopped after its sign-off checks; ERROR rtl (the FIFO
       entries' array read as a memory)
     - +53.7 ps
     - 0
     - +12.4 ps
     - not kept
     - 0
     - 6,893.4 um2 of cells
     - `Release 1.2 <release_1_2.rst>`_
   * - ``make signoff SIGNOFF_FLAGS=--record`` at f40d549, 02:18, release 1.2
     - SIGNOFF PASS, 31 passed, figures recorded; 70.085 mW
     - +53.7 ps
     - 0
     - +12.4 ps
     - not kept
     - 0
     - 6,893.4 um2 of cells (52.0% with the macros)
     - `Release 1.2 <release_1_2.rst>`_
   * - ``make release`` in a clean checkout of a155b36, 03:01, release 1.2
     - release 1.1 from its commit, fresh layout, views, SIGNOFF PASS at the
       release bars, own checks passed, RELEASE PASS; 70.085 mW
     - +53.7 ps
     - 0
     - +12.4 ps
     - not kept
     - 0
     - 6,893.4 um2 of cells (52.0% with the macros)
     - `Release 1.2 <release_1_2.rst>`_
   * - Layout A of release 1.3, hold margin 10 ps, chains by leaf, a0f9e37
     - routing, sign-off slack at 07:00
     - +56.5 ps
     - 0
     - +11.9 ps
     - 5 tracks
     - 0
     - not kept
     - `Release 1.3 <release_1_3.rst>`_, `Hold buffers <hold_buffers.rst>`_
   * - Layout B of release 1.3, hold margin 14 ps
     - routing, sign-off slack at 07:00
     - +44.0 ps
     - 0
     - +13.1 ps
     - not kept
     - 0
     - not kept
     - `Release 1.3 <release_1_3.rst>`_
   * - Layout D of release 1.3, chain ends by load count, 01b70d8
     - routing, views
     - +12.3 ps (flow, after the tree)
     - 0
     - +10.0 ps (flow)
     - 8 tracks
     - 0
     - 6,539.6 um2 of cells
     - `Release 1.3 <release_1_3.rst>`_
   * - ``make signoff SIGNOFF_FLAGS=--record`` on layout D, 07:53, release 1.3
     - SIGNOFF FAIL on rebuilt alone (views not yet committed), 30 passed,
       figures recorded, own checks passed; 69.71 mW
     - +62.5 ps
     - 0
     - +10.3 ps
     - 8 tracks
     - 0
     - 6,539.6 um2 of cells (56.3% with taps and macros)
     - `Release 1.3 <release_1_3.rst>`_
   * - ``make release`` in a clean checkout of cef00bb, 08:43, release 1.3
     - release 1.2 from its commit, fresh layout, views, SIGNOFF PASS at the
       release bars (32 passed), own checks passed, RELEASE PASS; 69.71 mW
     - +62.5 ps
     - 0
     - +10.3 ps
     - 8 tracks
     - 0
     - 6,539.6 um2 of cells (51.9% starting utilization)
     - `Release 1.3 <release_1_3.rst>`_
   * - Release 1.3's layout timed at 909.1 ps (rebuilt from cef00bb), ``--only timing``
     - sign-off timing
     - -28.4 ps (func_g4, SS)
     - -188.8 ps
     - +10.3 ps
     - \-
     - \-
     - 6,539.6 um2 of cells
     - `Release 1.4 <release_1_4.rst>`_
   * - Layout t2 of release 1.4, release 1.3's flow at 909.1 ps, no padding
     - routing, sign-off timing
     - +23.0 ps
     - 0
     - +10.2 ps
     - 8 tracks before repair, 0 stored
     - 0
     - not kept
     - `Release 1.4 <release_1_4.rst>`_
   * - Layouts t3 to t5 of release 1.4, CRC padding and density trials
     - routing (t3, t4), tree stage (t5)
     - not kept (t5: -13.6 ps at the tree stage)
     - not kept
     - not kept
     - 1, 1 and 0 tracks stored
     - not kept
     - not kept
     - `Release 1.4 <release_1_4.rst>`_
   * - Layout L1 of release 1.4, G1, G3, hold margin 14 ps, density 0.62
     - global route, stopped by the overflow check
     - \-
     - \-
     - \-
     - 2 tracks after the last repair
     - \-
     - not kept
     - `Release 1.4 <release_1_4.rst>`_
   * - Layout L2 of release 1.4, density 0.58, ``--only timing``
     - routing, sign-off timing (electrical failed on ``tp_rx_valid``)
     - +28.1 ps
     - 0
     - +11.7 ps
     - 0
     - 0
     - not kept
     - `Release 1.4 <release_1_4.rst>`_
   * - Layout L3 of release 1.4, density 0.60
     - routing
     - +6.2 ps (flow)
     - 0
     - +14.0 ps (flow)
     - 0
     - 0
     - not kept
     - `Release 1.4 <release_1_4.rst>`_
   * - Layout L4 of release 1.4, port buffer and chain file fixes, f253f99, ``--only timing``
     - routing, views, sign-off timing (102 of 102 slack items)
     - +26.0 ps
     - 0
     - +13.4 ps
     - 0
     - 0
     - 6,499.3 um2 of cells
     - `Release 1.4 <release_1_4.rst>`_
   * - ``make signoff SIGNOFF_FLAGS=--record`` on L4, 12:58, release 1.4
     - SIGNOFF FAIL on faults alone (the slow clock buffer fault too weak for
       the new tree), 30 passed, figures recorded, own checks passed;
       70.01 mW at 1.0 GHz, 76.90 mW scaled to 1.1 GHz
     - +26.0 ps
     - 0
     - +13.4 ps
     - 0
     - 0
     - 6,499.3 um2 of cells (56.1% with taps and macros)
     - `Release 1.4 <release_1_4.rst>`_
   * - ``signoff run --only faults`` on L4 with the stronger fault
     - faults 5 of 5
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `Release 1.4 <release_1_4.rst>`_
   * - ``make signoff-full-traffic`` on L4
     - power and IR passed; 86.12 mW at 1.0 GHz, 94.63 mW scaled
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `Release 1.4 <release_1_4.rst>`_
   * - ``make release`` in a clean checkout of 8b240be, 14:21, release 1.4
     - release 1.3 from its commit, fresh layout, views, SIGNOFF FAIL on
       one release fault (its layout stopped at the overflow check), own
       checks passed, RELEASE FAIL
     - +26.0 ps
     - 0
     - +13.4 ps
     - 0
     - 0
     - 6,499.3 um2 of cells
     - `Release 1.4 <release_1_4.rst>`_
   * - ``make release`` in a clean checkout of c320092, 15:57, release 1.4
     - release 1.3 from its commit, fresh layout, views, SIGNOFF PASS at the
       release bars (32 passed), own checks passed, RELEASE PASS; 70.01 mW
       at 1.0 GHz, 76.90 mW at 1.1 GHz
     - +26.0 ps
     - 0
     - +13.4 ps
     - 0
     - 0
     - 6,499.3 um2 of cells (51.7% starting utilization)
     - `Release 1.4 <release_1_4.rst>`_
   * - Default part at HEAD of release 1.5 (``make default-def-check``), 20:17
     - GDS; routed DEF equal to release 1.4's (SHA-256 b7a0210b...95c)
     - +26.0 ps (release 1.4's sign-off)
     - 0
     - +13.4 ps
     - 0
     - 0
     - 6,499.3 um2 of cells
     - `Release 1.5 <release_1_5.rst>`_
   * - Derivative trials A, B and C (edges, halves, centre), 4 threads
     - global route; B and C stopped at the overflow check
     - A -0.5 ps, B +12.7 ps, C -1.8 ps (flow, after placement repair)
     - \-
     - \-
     - A 0, B 12, C 33 tracks
     - \-
     - \-
     - `Derivative floorplan <derivative_floorplan.rst>`_
   * - Derivative L1 (arrangement A), 18:29, ``--only slack,electrical``
     - GDS
     - -20.3 ps (``tp_tx_credit`` to ``u_tx/credit[7]``)
     - -20.3 ps
     - +12.6 ps
     - 0
     - 0
     - \-
     - `Derivative floorplan <derivative_floorplan.rst>`_
   * - Derivative L2, credit registers in a region, 19:01
     - GDS; four-state reset run failed (chain 0 ended on a data flop)
     - +28.2 ps
     - 0
     - +10.4 ps
     - 0
     - 0
     - \-
     - `Derivative floorplan <derivative_floorplan.rst>`_
   * - Derivative L3, scan stitch borrows a reset flop, 19:47, 8 threads
     - GDS, sign-off except power, ir and the clock checks (20:27)
     - +12.7 ps
     - 0
     - +12.9 ps
     - 0
     - 0
     - 6,497.0 um2 of cells (51.8% starting utilization)
     - `Release 1.5 <release_1_5.rst>`_
   * - ``make release`` in a clean clone of 65139a7, 21:01, release 1.5
     - releases 1.3 and 1.4 from their commits, default part equal to
       release 1.4 (SIGNOFF PASS, 31 passed, RELEASE PART PASS), derivative
       L3 afresh (SIGNOFF FAIL on power, ir, goals and record), own checks
       passed on both, RELEASE FAIL
     - +26.0 ps, +12.7 ps
     - 0
     - +13.4 ps, +12.9 ps
     - 0
     - 0
     - 6,499.3 and 6,497.0 um2 of cells
     - `Release 1.5 <release_1_5.rst>`_
   * - Release 1.6 L1, mended RTL, both parts, GDS at 21:42, 8 threads
     - GDS, sign-off slack
     - -27.1 ps (default), met (derivative)
     - 4 endpoints (default)
     - not kept
     - 0
     - 0
     - \-
     - `Release 1.6 <release_1_6.rst>`_
   * - Release 1.6 L3, credit counter region, stopped at 22:46, 8 threads
     - global route (stopped on overflow)
     - \-
     - \-
     - \-
     - 1 track
     - \-
     - \-
     - `Release 1.6 <release_1_6.rst>`_
   * - Release 1.6 L4a and L4c, without and with the region, GDS at 23:00, 8 threads
     - GDS, sign-off slack
     - +26.8 ps, +26.3 ps
     - 0
     - +7.0 ps, +12.5 ps
     - 0
     - 0
     - \-
     - `Release 1.6 <release_1_6.rst>`_
   * - Release 1.6 L4c whole sign-off, started 23:31
     - sign-off (SIGNOFF FAIL on the clean floorplan check of a fault)
     - +26.3 ps
     - 0
     - +12.5 ps
     - 0
     - 0
     - not kept
     - `Release 1.6 <release_1_6.rst>`_
   * - Release 1.6 L5, spares join the region, GDS at 00:07, 8 threads
     - GDS, sign-off slack
     - +34.3 ps (default), +38.4 ps (derivative)
     - 0
     - +9.8 ps, +11.2 ps
     - 0
     - 0
     - \-
     - `Release 1.6 <release_1_6.rst>`_
   * - Release 1.6 L6, 5 ps more hold at the default part's macro inputs,
       GDS at 00:22, 8 threads
     - GDS, whole sign-off of each part
     - +36.5 ps (default), +38.4 ps (derivative)
     - 0
     - +11.7 ps, +11.2 ps
     - 0
     - 0
     - 6,654.3 and 6,571.9 um2 of cells
     - `Release 1.6 <release_1_6.rst>`_

The flow scripts were brought up on a development netlist before the full RTL
was first synthesized. Those runs are left out, apart from the routing offset
that one of them settled.
