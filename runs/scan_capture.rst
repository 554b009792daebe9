Scan capture timing
===================

In a capture cycle (``test_mode`` 1, ``scan_en`` 0) scan_clk clocks the
core, switch-port and APB trees and the rate mux's own synchronizers in the
same pulse, so the paths between those domains, asynchronous in the
functional modes, become timed paths. Until now only shift had been timed.
We wrote the capture constraints (``constraints/scan_capture.sdc``) and a
check that times them on a part's routed database with its SPEF, one corner
a session, and splits the worst setup and hold by the trees that clock the
two ends of each path.

Runs
----

``make capture-timing`` ran on the default part's routed database of
release 1.4 (DEF SHA-256 b7a0210b...), and ``make capture-timing
PART=derivative`` on the derivative's first routed database (DEF SHA-256
4c5e7db3...). Both parts passed at both corners. The default part's worst
paths at FF:

::

  capture FF inside a domain    hold        13.7        0  u_egress_fifo/g_slice[1].g_slot[0].entry[6]$_DFF_P_/QN -> u_egress_fifo/g_slice[1].g_slot[1].entry[8]$_DFF_P_/SI
  capture FF between domains    hold        20.0        0  u_egress_fifo/g_slice[0].g_slot[0].entry[16]$_DFF_P_/QN -> u_pcie_tx_port/pcie_tx_data[16]$_DFFE_PP_/D
  capture FF to and from ports  hold        15.0        0  pcie_rx_data[130] -> u_ingress_fifo/g_slice[2].g_slot[4].entry[2]$_DFF_P_/D

.. list-table:: Worst slack in capture (ps)
   :header-rows: 1

   * - Part, corner
     - Inside a domain, setup
     - Inside a domain, hold
     - Between domains, setup
     - Between domains, hold
     - Ports, setup
     - Ports, hold
   * - Default, SS
     - +8,867.9
     - +36.4
     - +8,849.5
     - +59.1
     - +799.0
     - +22.6
   * - Default, FF
     - +9,243.0
     - +13.7
     - +9,266.0
     - +20.0
     - +909.4
     - +15.0
   * - Derivative, SS
     - +8,827.2
     - +31.6
     - +8,833.5
     - +57.8
     - +803.0
     - +16.1
   * - Derivative, FF
     - +9,233.7
     - +13.2
     - +9,261.4
     - +20.1
     - +909.7
     - +12.7
   * - Derivative L3, SS
     - +8,852.3
     - +35.5
     - +8,855.1
     - +59.5
     - +811.0
     - +18.8
   * - Derivative L3, FF
     - +9,227.2
     - +13.7
     - +9,273.8
     - +20.6
     - +911.2
     - +15.1

No endpoint misses at either corner. Setup is far from binding at 100 MHz.

Worst paths
-----------

On the default part the worst hold path between domains at FF runs from an egress FIFO entry,
written on the core tree, through the read mux into the switch-port output
register. The core tree clocks the entry at 137.7 ps and the switch-port
tree clocks the output register at 180.4 ps, so 42.7 ps of skew between
the two trees is taken from 76.5 ps of data delay, with 10 ps of
uncertainty, 6.2 ps of hold time and 2.5 ps of common-path credit, which
only the scan_clk port buffer gives. The crossings at FF, worst path of each
pair of trees:

.. list-table::
   :header-rows: 1

   * - From, to
     - Default, hold (ps)
     - Derivative, hold (ps)
   * - core to switch-port side
     - +20.0 (egress FIFO entry to ``u_pcie_tx_port/pcie_tx_data[16]``)
     - +24.1 (``u_egress_fifo/wr_pointer[5]`` to its synchronizer)
   * - core to APB
     - +20.2 (``u_apb/acknowledge`` to its synchronizer)
     - +24.8 (the same path)
   * - switch-port side to core
     - +41.3 (``u_egress_fifo/rd_pointer[3]`` to its synchronizer)
     - +27.1 (``u_ingress_fifo/wr_pointer[1]`` to its synchronizer)
   * - APB to core
     - +36.4 (``u_apb/request`` to its synchronizer)
     - +30.7 (the same path)
   * - core to the rate mux sides
     - +50.7 (``u_rate_ctrl/sel_gen4`` to ``g4_select_meta``)
     - +76.1
   * - between the rate mux sides
     - +20.7 (``u_rate_mux/g4_enable`` to ``g3_other_meta``)
     - +20.1 (the same path)

On the derivative the worst path between domains is inside the rate mux,
between its two sides' synchronizers, which are in no chain.

The worst hold inside a domain is a shift path into an SI pin. The scan
flop's SI hold check does not depend on SE, so the capture check times it
too, and shift also covers it. The worst port path is a PCIe data input
into an ingress FIFO entry, against the tester's 30 ps minimum delay.

Why hold is met
---------------

The flow's constraints define scan_clk with test_mode and scan_en free and
bound the crossings only when they are launched by a functional clock. The
same paths launched by scan_clk are therefore ordinary paths in the flow,
and its hold repair (margin 14 ps) already covers them. Timed with the
flow's constraints in the same session, the worst crossing at FF is the
same path at +19.1 ps. The capture check confirms this on extracted
parasitics with the mode's case analysis. The derivative is laid out with
the same constraints, so its flow needs no change for capture either, and
no flop of either part is masked for timing. The margin rests on that
repair: a flow SDC that bounded the crossings for scan_clk too, or held
test_mode, would leave these paths unrepaired.

X sources
---------

The check also counts what a capture pulse takes from state that no chain
loads, over timed paths:

::

  xsource FF 10215 scan flops, 43 flops outside the chains, 8 macros
  xsource FF scan flops of core that capture macro read data: 1024
  xsource FF scan flops that capture from flops outside the chains: 35

The 1,024 flops are ``u_egress/prefetch`` (768) and ``u_tx/tp_tx_data``
(256), which the pattern generator must mask when their value depends on a
macro. The 35 are APB flops behind ``u_apb/u_core_active_sync``, which
holds 1 in test (Integration notes, Scan capture). The derivative gives the
same 1,024 and 35 with 10,193 scan flops, 47 flops outside the chains and
6 macros.

Failing cases
-------------

``make capture-timing-bad`` ran the check at SS on three bad inputs, and
each failed with its own line:

::

  missing_database: FAIL input build/no_such_layout/6_final.odb is missing or empty
  no_clock: FAIL the constraints create no clock
  hold_margin: FAIL SS: hold between domains misses by 30.9 ps on 20 endpoints

Not checked
-----------

- The derivative rows above come from its first routed database. Its
  final layout L3 was timed again by the derivative's own checks (``make
  own-checks PART=derivative``), rows "Derivative L3": no endpoint misses,
  worst hold between domains +20.6 ps at FF, again inside the rate mux
  (``g4_enable`` to ``g3_other_meta``).
- Capture is timed at SS and FF only, not at TT, and not by the sign-off
  command, which has no capture mode.
- No pattern was generated and no capture cycle was simulated, so the mask
  rule and the counts above rest on timing paths alone.
- The macros have a typical view only, so paths from their read data are
  estimates.
