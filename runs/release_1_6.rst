Release 1.6
===========

Release 1.6 mends five faults of release 1.5's RTL and lays both parts out
again in release 1.4's footprint. The faults are rows K1 to K5 of the design
review, and K6 is a hazard that the mend of K2 opened. Every fault has a unit
test that fails on release 1.5's RTL and passes on release 1.6's. The
documents were brought up to date in the same release, with the rules of the
replay timer, the core reset's clocks and the register accesses around a
reset.

RTL and tests
-------------

- APB slave (K1, K2, K6). The access is held in clk_apb flops that
  ``rst_apb_n`` does not clear, the core-active flag passes a two-flop
  synchronizer before the answer logic, and the core waits for the APB
  side's view of its reset before it serves a request. The APB unit bench
  cuts writes with ``rst_apb_n`` in 250 ps steps over two core periods
  (72 wrong values on the old RTL, for example ``write of ab9f over 0384 cut
  N ps after the request (variant 0) left 00000000``), resets the core 300
  and 20 ps before an answer edge, and covers both reset cases of the lag.
  Without the core-side wait the mend fails 34 times, without the two-edge
  rule 6 times.
- Transmit path (K3, K5). ``tp_tx_data`` loads only a beat that leaves, and
  an echo that meets the repeat of its request ends the wait. On the old
  RTL the transmit bench saw 21 cycles of data with valid low and took flit
  r 14 cycles late after an echo 2 cycles ahead of the repeat. The replay
  path stays fully covered (lines 316 of 316, branches 163 of 163) on both
  replay organizations.
- Switch-port stage (K4). The port bench saw 46 to 50 cycles of data with
  ``pcie_tx_valid`` low on the old RTL, none after the mend.

The planted fault ``read_data_held_in_core_reset`` (``apb_prdata`` cleared
while the core runs and held in a core reset) is no longer caught by the
locked top-level bench. Its ``apb`` test and ten other tests (errors,
resets, workload, gen3, replay, rate_switch, backpressure, resync,
test_mode, nak_latency) all end ``BENCH PASS`` on the patched RTL. The
bench reads 1 ns after a core reset starts, the flag now reaches the answer
logic two clk_apb edges later, and the planted logic clears the read data
in those edges, so the read returns zero. The APB unit bench catches it
(8 errors in the simulator, 9 in Verilator). The case stays in and fails
the own checks' bench cases, and it is listed in ``signoff/pending``.

Layouts
-------

Every layout ran at 8 threads, except L2b at 6, and the sign-off's slack
check (``signoff run --only slack``) judged each routed one.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Result
   * - L1
     - first layout of the mended RTL; the bound on the held APB flops
       written on the flops
     - default part: setup -27.1 ps at SS in func_g4, tp_tx_credit to
       ``u_tx/credit[7]``, 4 endpoints; the placed timing showed -189.3 ps
       on ``u_apb/reg_addr[8]``; derivative met every corner
   * - L2
     - the bound written on the copies' D pins
     - placed timing of the held paths as constrained; tp_tx_credit -0.4 ps
       without a region, absent from the sign-off's setup report with it (L2b)
   * - L3
     - final RTL, credit counter region
     - 1 track of global-route overflow at (114.6, 27.4) um in the ingress
       CRC cloud; stopped before detailed routing
   * - L4a
     - final RTL, no region
     - setup +26.8 ps, hold +7.0 ps at FF in scan_shift, under the +10 ps
       goal
   * - L4c
     - final RTL, region, two sites of CRC padding (default part only)
     - no overflow, placed at +63.0 ps (L4a +29.9 ps), setup +26.3 ps, hold
       +12.5 ps; chosen

L1's placed timing showed why the flow had missed the credit path. The
scan swap after the floorplan replaces every flop, and the exception written
on the held flops was dropped with the flops it named (``STA-3294 ...
is dropped``), so placement repaired a false clk_apb to clk_g3 path of
-189.3 ps. The bound on the copies' D pins survives the swap, as the pin
bounds of the synchronizers do. The counter that tp_tx_credit feeds
had also landed 130 um west of its pin. The derivative has held it in a
region beside the pin since release 1.5, and the default part now does the
same.

The derivative's DEF did not change with the default part's floorplan and
padding (SHA-256 5d535e80..., built three times), and L4c built again in
the work tree gave its trial's DEF (38c758db...).

L4c's first whole sign-off (``make signoff-part SIGNOFF_FLAGS=--record``)
ended ``SIGNOFF FAIL pta: 30 passed; failed: faults``. Every check of the
layout passed (setup +26.3 ps, hold +12.5 ps, power 69.94 mW, IR drop 1.03%
and 1.01%, the same four mutant survivors as release 1.5), but the planted
fault ``pin_off_edge`` ran its command on a clean copy first, and that
floorplan check failed::

  FAIL: the point (194.1, 2.1) of the standard-cell area lies 22.4 um from
  the nearest spare group, over 20 um

The spare group whose grid point falls in the credit counter's region had
been moved out of it by detailed placement, which keeps every non-member
out of a region. Spare groups now join the region that their point falls in
(L5). That moved both parts: the derivative, whose region holds a grid point
too, passed its check before only by its spacing (17.4 um now). L5's
sign-off slack check gave the default part setup +34.3 ps and hold +9.8 ps
at FF, on ``u_egress/rf_raddr[3][2]`` into the address of register file 3,
under the +10 ps goal, and the derivative +38.4 and +11.2 ps. Sign-off has
read hold at macro inputs up to 4.6 ps worse than the flow's repair since
release 1.4, so the default part's macro clock pins take 5 ps more hold
uncertainty in the repair after the tree (L6, ``MACRO_HOLD_MARGIN``). The
derivative keeps none and its DEF stayed e114cd33....

.. list-table::
   :header-rows: 1

   * - Layout
     - Default part DEF
     - Setup, hold (sign-off)
     - Floorplan check
   * - L4c
     - 38c758db...
     - +26.3 ps, +12.5 ps
     - spares 22.4 um from a point
   * - L5
     - 1883046d...
     - +34.3 ps, +9.8 ps
     - passed (15.1 um)
   * - L6
     - 0b435d62...
     - +36.5 ps, +11.7 ps
     - passed (15.1 um)

Sign-off
--------

Default part, whole run on L6 (``make signoff-part SIGNOFF_FLAGS=--record``,
DEF 0b435d62...)::

  SIGNOFF PASS pta: 31 passed; not applicable: antenna, levels, record
  power 70.17 mW at 1000 ps, 77.08 mW at 909.1 ps (at most 77.8): pass
  IR drop VDD 1.03 % at 1000 ps, at most 1.13 % at 909.1 ps (at most 2): pass
  SPEED GRADE POWER PASS

The faults check planted all five of its faults, crossings passed 19 of 19
items with the new entries, exceptions and constrained passed, and the
mutant draw left the same four survivors as release 1.5. The own checks
passed every step but the bench cases (32 caught, 1 not caught, the case
above): unit benches 59 of 59, rate switch with delays 12 of 12 runs, scan
shift, reset X, physical targets (core skew 34.0 ps, insertion 291.5 ps),
floorplan check, 2,600 hold buffers, gate enables (+178.0 ps setup at SS,
+96.9 ps hold at FF) and scan capture (hold between domains +14.6 ps at
FF). The full-traffic window (``make signoff-full-traffic``) drew 86.41 mW
with IR drop 1.16% and 1.14%.

.. list-table:: Default part, release 1.5 (release 1.4's layout) and 1.6
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - Setup at SS, func_g4 at 909.1 ps
     - +26.0 ps
     - +36.5 ps
   * - Hold, worst mode and corner
     - +13.4 ps
     - +11.7 ps
   * - Power at 1.0 GHz, full traffic
     - 70.01 mW, 86.12 mW
     - 70.17 mW, 86.41 mW
   * - Synthesized cells, placed cells
     - 27,402, 35,426
     - 27,891, 36,469
   * - Hold buffers, SLVT share
     - 1,741, 6.2%
     - 2,600, 5.5%
   * - Core skew, insertion delay (func_g4)
     - 25.2 ps, 288.0 ps
     - 34.0 ps, 291.5 ps

Derivative, first whole run on its layout before the spares change (``make
signoff-part PART=derivative``, DEF 5d535e80...)::

  SIGNOFF FAIL pta_derivative (not signed off): 27 passed; failed: rebuilt,
  record; open: power, ir, goals; not applicable: antenna, levels

``rebuilt`` failed because the views were committed after that run, and
``record`` on the exceptions' counts (67 against 63 recorded, 7,578 excepted
endpoints against 7,570), which the new bounds raise. The three open rows are
the command's stop on the locked macro power of fakeram_256x64, tried again
with signoff 1.6d and unchanged. The stand-in power and IR runs passed.
Crossings passed 19 of 19 items with the new entries, exceptions and
constrained passed, and frozen held outline, pins, pin order and ports to
release 1.4.

Own checks of the derivative: every step passed except the bench cases (32
caught, 1 not caught, the case above).

Derivative, whole run on L6 (``make signoff-part PART=derivative
SIGNOFF_FLAGS=--record``, DEF e114cd33...)::

  SIGNOFF OPEN pta_derivative (not signed off): 28 passed; open: power, ir,
  goals; not applicable: antenna, levels, record

Setup +38.4 ps and hold +11.2 ps at 909.1 ps, 27,792 synthesized cells. The
stand-in power and IR runs (``make derivative-power``) measured 67.08 mW
(73.71 mW scaled to 1.1 GHz) and 1.03% and 1.01% of drop, and 80.11 mW,
1.16% and 1.14% on the full-traffic window. The own checks passed every step
but the bench cases (32 caught, 1 not caught): rate switch with delays 12 of
12 runs, core skew 24.9 ps, core insertion 298.2 ps, 1,851 hold buffers,
spares within 17.4 um of every point.

Not run: ``make release`` in a clean clone, and CI on the last commit.
