Hold buffers by cause
=====================

Release 1.2's routed layout holds 7,114 hold buffers, against 3,351 in release
1.1. The next layout keeps the netlist and gets a smaller outline, and it
should hold no more than release 1.1's count with hold at +10 ps or better in
every mode and corner. We sorted the buffers by the endpoint that each buffer
chain drives and tried fixes at the clock tree stage alone.

Method
------

``scripts/hold_buffers.tcl`` finds the cells named ``hold*`` and follows each
one through buffers and inverters to its endpoints. An endpoint is classed by
its worst hold path at FF under ``constraints/flow.sdc``, which are the
constraints the repair works to:

- scan inputs along a chain (SI, launched by a flop of the same clock)
- functional paths within one clock (D pins)
- macro inputs
- input ports (the path starts at a port, scan_in included)
- output ports
- other (clock gate enables, crossings, resets)

For a sample of each class the script also finds where launch and capture
clock paths part (same leaf buffer, same clock gate, above the gates) and
splits the needed delay into the nominal skew after that point, the 5% derate
on both parted paths, the library hold time and the uncertainty. Timing of a
routed database reads its SPEF, a placed one is estimated from placement. On
a DEF whose hold buffers were renamed (``tests/cases/hold_buffers``) the count
reports zero and exits 2, and on a missing database it exits 1. Both were run
through ``make hold-buffers-bad``.

Each trial copied release 1.2's placed database (``3_place.odb``, scan chain
file and synthesis results) into a folder of its own, made the stamps of the
earlier stages current and ran ``make cts`` with ``FLOW_BUILD`` pointing
there, 4 threads each, from an export of commit d3d7492 (its flow files are
those of a155b36, which built release 1.2). The CTS stage is deterministic
here: trial t0 repeats release 1.2's 5,900 buffers exactly.

Classes before
--------------

.. list-table:: Hold buffers / endpoints per class
   :header-rows: 1

   * - Database
     - Scan chain
     - Functional
     - Macro inputs
     - Input ports
     - Output ports
     - Other
     - Total
   * - Release 1.1, ``eco/6_final.def``, estimated
     - 1,848 / 1,852
     - 260 / 39
     - 827 / 542
     - 172 / 136
     - 10 / 10
     - 234 / 847
     - 3,351
   * - Release 1.2, ``6_final.odb`` with SPEF
     - 3,745 / 3,854
     - 258 / 274
     - 1,186 / 551
     - 1,482 / 2,080
     - 118 / 225
     - 325 / 1,154
     - 7,114
   * - Release 1.2, ``4_cts.odb``, estimated
     - 3,416 / 3,537
     - 123 / 171
     - 922 / 521
     - 1,144 / 2,046
     - 68 / 172
     - 302 / 1,102
     - 5,975

The sampled split (100 endpoints a class, means in ps, release 1.2 routed):

.. code-block:: text

   class      timed  leaf  gate above other parted  skew derate  hold uncert buffers
   scan_chain   100     5     0    95     0  146.8   8.4    7.3   8.6   10.0    27.6
   functional   100     0     0   100     0  194.5  54.1    9.7   6.7   10.0    22.5
   macro_input  100     0     0   100     0  157.2  18.0    7.9  50.0   10.0    42.8

Release 1.1 shows the same pattern for the chains with 100.5 ps of parted
clock path and 5.0 ps of derate.

Causes
------

Scan chains. Shift paths are a QN wired to the next SI, about 36 ps of
clock-to-output at FF. Only 5 of 100 sampled pairs share a leaf buffer,
because the chains follow location and the tree clusters by its own rules, so
launch and capture part about 150 ps above the flops and the derate adds 7 ps.
A pair on one leaf meets +10 ps with no buffer, but many pairs sit between
+10 and +20 ps, and the flow's 20 ps margin buffered them all. Raising the
margin from 10 to 20 ps is most of the growth from release 1.1.

Macro inputs. The register files and SRAMs ask 50 ps of hold at every input.
Measured at FF in func_g4 on t0's database, eleven of the twelve macro clock
pins were clocked 6 to 24 ps after the mean clock of the registers that launch
their inputs (the twelfth 3 ps ahead), because each gate hangs one level above
a register leaf and adds its own delay.

Input ports. 1,792 of the 2,080 endpoints are ``pcie_rx_data`` bits at the
ingress FIFO entries, which sit behind the entry gates new in release 1.2.
An input delay counts from a reference pin and shares no clock path with the
capture flop, so the derate applies to the whole insertion delay. The APB
inputs carry 10 to 18 buffers each, far more than they need (see below).

Functional paths and outputs are small classes at either margin.

Trials
------

.. list-table:: Clock tree stage on release 1.2's placed database (buffers / endpoints, estimated)
   :header-rows: 1

   * - Trial
     - Change
     - Scan chain
     - Macro inputs
     - Input ports
     - Total
     - Setup / hold in the CTS log (ps)
   * - t0
     - none (margin 20)
     - 3,416 / 3,537
     - 922 / 521
     - 1,144 / 2,046
     - 5,975
     - +15.39 / +20.00
   * - t1
     - margin 10
     - 159 / 168
     - 911 / 518
     - 844 / 1,506
     - 2,048
     - +15.38 / +10.00
   * - t4
     - chains by leaf
     - 2,215 / 2,278
     - 867 / 501
     - 1,141 / 2,047
     - 4,634
     - +32.62 / +20.00
   * - t5
     - macro gates two levels up
     - 3,412 / 3,543
     - 448 / 244
     - 1,073 / 1,934
     - 5,504
     - +11.99 / +20.00
   * - t2
     - stale port delays removed
     - 3,518 / 3,535
     - 919 / 520
     - 1,705 / 2,090
     - 6,464
     - +2.36 / +19.99
   * - t6, t11
     - margin 10, chains by leaf
     - 4 / 4
     - 826 / 493
     - 841 / 1,506
     - 1,837
     - +21.26 / +10.00
   * - t7
     - t6 and macro gates two levels up
     - 27 / 25
     - 411 / 214
     - 838 / 1,182
     - 1,446
     - +3.81 / +9.98
   * - t8
     - t7 at margin 16
     - 57 / 53
     - 405 / 216
     - 965 / 1,702
     - 1,847
     - +31.07 / +15.99
   * - t9
     - t7 and stale port delays removed
     - 27 / 25
     - 415 / 216
     - 1,294 / 2,082
     - 1,874
     - +6.56 / +10.01
   * - t10
     - t6 and stale port delays removed
     - 4 / 4
     - 816 / 495
     - 1,328 / 2,083
     - 2,305
     - +31.28 / +10.02

Totals include 8 buffers from placement. t3 (chains by leaf with the stale
delays removed, margin 20) gave 5,065. t11 is the proposal run from a tree with
the changed files, and it repeats t6 exactly.

Each trial's ``4_cts.odb`` was also timed as sign-off times, one corner and
one mode at a time, with placement parasitics:

.. list-table:: Worst hold slack at FF by mode (ps)
   :header-rows: 1

   * - Trial
     - func_g4
     - func_g3
     - scan_shift
   * - t0
     - +20.00
     - +20.00
     - +20.00
   * - t1
     - +10.00
     - +10.00
     - +10.00
   * - t6 / t11
     - +10.07
     - +10.07
     - +10.07
   * - t7
     - +5.17
     - +5.75
     - +10.60
   * - t9
     - +10.19
     - +10.19
     - +10.19

t11 read +15.90, +16.68 and +10.72 at TT and +18.75, +19.73 and +16.96 at SS
(func_g4, func_g3, scan_shift), and func_g4 setup at SS was +21.27 ps.

Fixes
-----

Hold margin. ``HOLD_SLACK_MARGIN`` goes from 20 to 10 ps, sign-off's own
figure. Scan-chain buffers fell from 3,416 to 159 and the total from 5,975 to
2,048, while the per-mode check at FF still read +10.00.

Chains by leaf. A new hook, ``flow/scan_reorder.tcl``, runs in
``flow/cts_repair.tcl`` after the macro gates are hung and before repair. It
orders each chain again within its own flops, keeps its last flop, groups the
flops by leaf buffer and the leaves by the clock gate above them, and rewrites
``scan_chains.txt``. Leaf changes along the chains fell from 2,765 to 811, and
a walk of the shift nets of t6 matched the rewritten file for all 10,215
flops. At margin 10 the scan class fell from 159 to 4. The legalized HPWL rose
from 273.8 to 285.4 mm (4.2%), which the router must absorb.

Not proposed:

- Macro gates two levels up halved the macro-input buffers (826 to 411), but
  five of the twelve macro clocks still arrived after their launching
  registers (up to 25 ps, measured on t9), setup after the tree read +3.81 ps
  (t7), and without the port
  delay change below the functional modes read +5.17 ps at FF on
  ``tp_rx_data`` into ``u_egress/in_data``. A level chosen from the measured
  arrivals is the next trial.
- Stale port delays. After the tree, ``flow/cts_repair.tcl`` reads the
  constraints again, and the placed constraints' port delays, counted from
  the ideal edge, stay beside the new ones (``apb_pwdata[9]`` read -275.29 ps
  at the start of repair). Removing them with ``unset_input_delay`` and
  ``unset_output_delay`` is correct, but it raised the count by 430 to 490 in
  every pairing (t2, t3, t9, t10). The buffers on the worst paths suggest that
  the repair then pads each FIFO entry (3,457 buffers on 1,792 ``pcie_rx_data``
  paths in t9, against 958 on 957 in t7) where the old delays had made it pad
  the port. It should come together with hold padding at those ports.

Release 1.3 layouts
-------------------

Both fixes went into the flow (a0f9e37) and the first layouts in release
1.3's outline were routed with them. Layout B repeated layout A at a 14 ps
margin in a folder of its own. Layout D adds the chain ends of 01b70d8,
which moved three core chains' ends onto flops of one load.

.. list-table:: Hold buffers per class in release 1.3's routed layouts (buffers / endpoints, with SPEF)
   :header-rows: 1

   * - Class
     - Release 1.2
     - Layout A (margin 10)
     - Layout D (margin 10, release 1.3)
   * - Scan chain
     - 3,745 / 3,854
     - 30 / 30
     - 38 / 38
   * - Functional
     - 258 / 274
     - 95 / 118
     - 81 / 98
   * - Macro inputs
     - 1,186 / 551
     - 1,056 / 529
     - 858 / 445
   * - Input ports
     - 1,482 / 2,080
     - 1,331 / 2,089
     - 1,209 / 1,966
   * - Output ports
     - 118 / 225
     - 0
     - 5 / 5
   * - Other
     - 325 / 1,154
     - 173
     - 166 / 202
   * - Total
     - 7,114
     - 2,685
     - 2,357

By stage, layout D's buffers came from placement (2), the tree stage (97,
2 and 1,737) and the global-route repair (622). Layout B, at 14 ps, had
2,782. The sign-off command's slack check (``--only slack``) read the worst
hold at +11.9 ps on layout A and +13.1 ps on layout B, both at FF on
``u_egress/u_rf_3/u_macro/raddr_in[3]``, and the worst setup at +56.5 and
+44.0 ps, so 10 ps stands as the margin. The sign-off figures of layout D
are in run record Release 1.3.

The input port class is now the largest. On layout D, 531 hold buffers lie
on the paths of the 31 APB input endpoints (about 17 each), which the repair
times from the ideal edge because of the stale port delays described above,
and 1,681 on the 1,678 ``pcie_rx_data`` paths into the ingress FIFO entries.
That class is left as it is in release 1.3.

Not run
-------

No trial was routed, and all slacks in the trial tables come from placement
parasitics. The macro gate level chosen from measured arrivals was not
tried. The stale port delays were not removed from the flow.
