Core reset through the synchronizer's test bypass
=================================================

Each reset synchronizer has a test bypass, so that scan drives the reset
straight from its pin. In the RTL it was written as ``test_mode ? rst_n_in :
sync_out``. Synthesis built the bypass of ``u_core_reset_sync`` as one OA222
with the consensus term ``rst_n_in & sync_out`` folded in. The raw
``rst_core_n`` then had a path past the synchronizer to every register that the
synchronized reset clears, also with test_mode low.

Failure
-------

The crossings check of the routed layout of 06:24 failed only on this reset,
at 808 registers, while the structure check passed::

  fail   reset/rst_core_n: rst_core_n to u_apb.acknowledge: stage 1 of 2
         (u_apb.acknowledge) must feed one flip-flop of its own clock and
         nothing else, ... and 805 more

A slack run of sign-off at 06:45 on a routed layout that still had the old
bypass failed setup in both functional modes on the same reset::

  fail setup/func_g4/SS: -0.069227 ns (at least 0), rst_core_n to
       u_counters/count[4][9]$_DFFE_PP_/D; 28 of 21011 endpoints miss, by 0.485 ns in all

Its electrical check also found ``pcie_tx_ready`` meeting logic with no
buffer, because timing repair had removed the buffer that placement put on the
port. That miss was fixed apart, by keeping port buffers through repair
(0420ead).

Fix
---

Commit 8327280 builds the bypass from two kit cells, an INVx1 on test_mode and
an AO22x1, as the clock test mux already was. Synthesis keeps kit cells as
they are, so the raw reset reaches only the bypass leg of the AO22. All twelve
testbench runs passed on the changed RTL. The kit cells in the RTL made the
APB and switch-port unit benches need the kit's cell models, which they were
given in 47da46e.

.. list-table::
   :header-rows: 1

   * - Run
     - Bypass
     - Crossings of rst_core_n past the synchronizer
     - Setup slack, SS
     - Hold slack
   * - routed layout of 06:24, crossings run 06:25, slack run 06:45
     - RTL mux, one OA222
     - 808
     - -69.2 ps, 28 endpoints, TNS -485 ps
     - +1.4 ps
   * - routed layout of 06:49, slack run 06:53
     - INVx1 and AO22x1
     - not run
     - +57.8 ps
     - +1.2 ps
   * - routed layout at 031c0ce, whole sign-off run
     - INVx1 and AO22x1
     - 0 (14 crossings, all through the synchronizers)
     - +68.7 ps
     - +2.7 ps

Not checked
-----------

The crossings check was not run on the layout of 06:49. The whole sign-off
run at 031c0ce passes ``reset/rst_core_n`` and fails only because the pending
row ``pta:crossings:reset/rst_core_n`` has nothing left under it, so the row
must be removed from the pending list.
