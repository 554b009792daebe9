Macro clock pins and clock slew
===============================

The tree builder would put the twelve macro clock pins on a tree of their own,
clocked well ahead of the registers, so ``flow/cts_setup.tcl`` takes them off
their nets before the tree is built. In the first version of
``flow/cts_repair.tcl`` each pin was then joined to the leaf net of its former
clock whose driver stood nearest, so that the macro was clocked with the
registers around it.

Failure
-------

The first routed layout (flow run of 05:53, on the first synthesis) passed
setup and hold in all three modes at every corner in a timing-only sign-off
run at 06:22, and failed the clocks check on slew at the typical corner::

  fail   slew/func_g4/TT: 126.68 ps (at most 60), u_egress/rf_waddr[0][0]$_DFF_P_/CLK; 134 of 10178 pins over

The same line came for func_g3 and scan_shift. The 134 pins are the register
clock pins of the leaves that took a macro's clock pins, whose load slowed the
leaf buffer's edges. The flow's own view after the tree showed the cost too:
5,957 hold buffers in the repair after the tree, and 7.05 ps of setup slack.

Fix
---

Commit 2f20e24 gives each macro a leaf buffer of its own after the tree is
built: a copy of the nearest leaf buffer of its former clock, fed from the
same net and placed at the macro's clock pin. The register leaves keep their
load, and the macro is still clocked with the registers near it. The miss had
stood in the pending list as ``pta:clocks:slew/*`` and was removed in 4ecfe8b
when sign-off reported that nothing failed under it any more.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst clock slew, TT
     - Pins over 60 ps
     - Hold buffers after the tree
     - Flow setup slack after the tree
   * - flow run of 05:53, sign-off timing run 06:22
     - 126.7 ps
     - 134
     - 5,957
     - +7.1 ps
   * - flow run of 06:24, from the fix's commit
     - not run
     - not run
     - 3,259
     - +43 ps
   * - flow run of 06:49, sign-off layout run 07:15
     - 34.2 ps
     - 0
     - 2,676
     - +17.6 ps
   * - flow run at 031c0ce (07:41), whole sign-off run
     - 34.5 ps
     - 0
     - 2,589
     - +54.3 ps

The sign-off layout run of 07:15 failed its clocks check only on the pending
row itself::

  fail   pending/slew/*: nothing fails under the pending row pta:clocks:slew/*: remove the row

Not checked
-----------

- The figures of the 06:24 run are those of the fix's commit. Its logs were
  overwritten by later flow runs.
- The hold buffer count after the tree moves with every netlist, so the drop
  from 5,957 cannot be credited to this fix alone after 06:24.
