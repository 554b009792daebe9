Scan chain ends
===============

In functional operation each ``scan_out`` shows the QN of its chain's last
flop. The four-state reset check of the netlist simulations (``make
netsim-reset``) asks every control and scan output to be known after each
reset is released.

Failure
-------

On the placed and routed netlists of 06:21 and 06:24 the check failed on four
scan outputs, while no control output was ever unknown (Netlist simulations,
Unknown outputs after reset). Four chains ended on registers that idle inputs
leave unknown:

.. list-table::
   :header-rows: 1

   * - Output
     - Last flop
     - Unknown
   * - ``scan_out[5]``
     - ``u_egress/rf_raddr[3][3]``
     - in every sample
   * - ``scan_out[6]``
     - ``u_egress/rf_waddr[3][4]``
     - in every sample
   * - ``scan_out[2]``
     - ``u_apb/reg_addr[9]``
     - until the first APB access (276 samples)
   * - ``scan_out[3]``
     - ``u_apb/answer_data[13]``
     - until the first APB access (286 samples)

The hold buffer addresses are loaded every cycle from registers with no reset,
and the APB registers only on the first access. The miss stood in the pending
list as ``netsim_reset_x``.

Fix
---

The stitcher already kept a synchronizer's first stage off the end of a chain.
Commit 4ecfe8b also moves a flop that reset clears to the end. Synthesis names
do not show which flops have a synchronous reset, so 9f96f6d finds them by
following the reset synchronizers' outputs through gates to the flops they
reach. In each chain the last such flop that takes nothing from another domain
becomes the end. On the current netlist 1,343 flops qualify. The APB chain has
none outside its synchronizer first stages and keeps its old end
(``u_apb/u_acknowledge_sync/sync_out``), which the stitch log states.

The same commit removed a false hold of about -4.9 ns from the flow's own view.
test_mode is left free in the flow's constraints, so the timer inferred clock
gating checks at the static test muxes. These checks are now disabled there
(031c0ce uses the timer's own command for it).

.. list-table::
   :header-rows: 1

   * - Netlist
     - Samples
     - Unknown outputs
     - Scan shift
     - Verdict
   * - placed and routed, 06:21 and 06:24
     - 43,963
     - 4 of 19
     - pass, ten chains
     - ``FAIL``
   * - routed at 031c0ce (07:41)
     - 43,963
     - none
     - pass, ten chains
     - ``RESET X PASS``

From the run on the routed netlist at 031c0ce::

  SETTLE_WORST 0.0 ns of 100.0 ns allowed
  SAMPLES 43963 of 19 outputs, 20 APB accesses, tp_rate_gen4 0
  RESET X PASS
  SCAN SHIFT PASS

The same run passed the rate switch netlist run (80 switches, shortest phase
500 ps, no flit lost, repeated or reordered).

Not checked
-----------

- The broken netlists of ``make netsim-negative`` were not run again on the
  new chains.
- The reset check runs without cell delays.
