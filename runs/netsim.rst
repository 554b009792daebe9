Netlist simulations
===================

Three checks run the flow's netlists in the simulator, in four states from an
unknown start and without cell delays (the cell models' specify blocks are
off). The kit has Verilog models of its RVT cells only, so a wrapper file
generated under ``build/netsim/`` maps every LVT and SLVT cell that the netlist
uses (104 to 108 on the current netlists) onto the RVT model of the same name, and
the kit's empty modules stand in for taps, fillers and decaps.

- ``make netsim-scan`` shifts patterns through all ten chains in scan_shift
  (test_mode and scan_en high, scan_clk at 100 MHz).
- ``make netsim-reset`` drives every input to a known value, applies and
  releases each domain's reset and samples the control and scan outputs.
- ``make netsim-rate`` runs the top-level testbench's ``rate_switch`` test on
  the netlist, with a monitor on the rate mux output.
- ``make netsim`` runs all three, and ``make netsim-negative`` runs each check
  on its broken netlists, where it must fail.

``make netsim-rate-sdf`` runs the rate switch check once more on the routed
netlist with cell and wire delays at the slow corner, as described under
Rate switch with delays.

``NETSIM_STAGE`` picks the netlist: ``synth`` takes the synthesized netlist,
and ``global_place``, ``place`` and ``route`` write one from that stage's
database. The chain file is copied together with the database, so that a flow
run cannot change one of them between the two reads.

Netlists
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Database or file
     - Cells
     - Checks run
   * - synth
     - synthesized netlist, 06:20
     - 40,884 and 8 macros
     - reset and rate (``scan_out`` is tied low before stitching)
   * - place
     - ``3_place.odb``, 06:21, and the chain file of the same run
     - 45,334, 3,502 taps and 8 macros
     - all three, and the broken netlists
   * - global_place
     - ``3_3_place_gp.odb`` of the same run
     - 45,342, 3,502 taps and 8 macros
     - all three, and the broken netlists
   * - route
     - ``6_final.odb``, 06:24, of the same run
     - 49,878, 65,350 taps, fillers and decaps, and 8 macros
     - all three, and the broken netlists

A routed database of an earlier flow run (05:53) was also run before the
current one existed. Its chains differ from the current chain file in every
chain (1,136 or 1,137 flops in the core chains where the file has 1,142 or
1,143), so the scan check failed on it, as it must.

Scan shift
----------

Each chain is traced in the netlist from ``scan_out`` back to ``scan_in``
through buffers, inverters and the QN to SI links, and the order found must
equal the chain file. The bench then shifts zeros until each chain is full, a
single walking one, alternating bits for one chain length and a scrambled
tail, 3,669 edges in all. Before every edge after the first full chain it
compares ``scan_out`` with the bit that went in exactly one chain length
earlier. Every flop has a QN output only, so a chain inverts once per flop
and once per inverter that the layout added between two flops.

.. list-table:: place, ``SCAN SHIFT PASS``
   :header-rows: 1

   * - Chain
     - Domain
     - Flops
     - Inverters between flops
     - Inverted
     - Walking one seen after
     - Cycles compared
   * - 0 to 5
     - core
     - 1,142 each
     - 4, 136, 48, 160, 34, 58
     - no
     - 1,142 edges
     - 2,528 each
   * - 6
     - core
     - 1,143
     - 60
     - yes
     - 1,143 edges
     - 2,527
   * - 7, 8
     - pcie
     - 1,080 each
     - 38, 30
     - no
     - 1,080 edges
     - 2,590 each
   * - 9
     - apb
     - 37
     - 2
     - yes
     - 37 edges
     - 3,633

No compared cycle was wrong or unknown, and global_place and route gave the
same result. On the routed netlist the clock tree and hold buffers put 2 to
505 buffers into a chain, and the delta cycles through the tree's buffers
caused no race in the zero-delay shift. The first run on the placed netlist failed in chain 7, where
placement repair had put a CKINVDCx20 on the scan path. The trace knew only
INV and BUF cells, so it stopped after 592 flops and the bench expected the
wrong polarity in every cycle. The trace now follows clock inverters and hold
buffers as well, and a chain that it cannot follow to ``scan_in`` counts one
inversion a flop.

.. list-table::
   :header-rows: 1

   * - Chain 7 on the placed netlist
     - Traced flops
     - Wrong cycles
     - Walking one seen after
   * - before
     - 592
     - 2,590 of 2,590
     - never
   * - after
     - 1,080
     - 0
     - 1,080 edges

Unknown outputs after reset
---------------------------

All inputs are known from time zero, with the three resets asserted. They are
released together at 100 ns, and then ``rst_core_n``, ``rst_pcie_n``,
``rst_apb_n`` and ``rst_core_n`` with ``rate_sel`` low (a Gen3 start) are
each applied alone for 50 ns and released. After each release the outputs are
sampled every 100 ps. Sampling counts from 100 ns after the release (10
clk_apb and 100 core cycles) to the end of a 600 ns window with four APB
accesses, and ``apb_prdata`` must also be known when ``apb_pready`` ends a
read. The outputs are ``pcie_rx_ready``, ``pcie_tx_valid``, ``pcie_tx_sof``,
``tp_tx_valid``, ``tp_tx_sop``, ``tp_rx_credit``, ``tp_rate_gen4``,
``apb_pready``, ``apb_pslverr`` and ``scan_out[9:0]``.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Samples
     - Unknown outputs
     - Verdict
   * - synth
     - 43,963
     - none
     - ``RESET X PASS``
   * - place, route
     - 43,963
     - ``scan_out[5]`` and ``scan_out[6]`` in every sample, ``scan_out[2]``
       and ``scan_out[3]`` until the first APB access (276 and 286 samples)
     - ``FAIL``

No control output was unknown at any sample after any release on any
netlist, the 100 ns before checking starts included. The miss is in the
scan outputs of the stitched netlist. In functional mode a scan output shows
the QN of its chain's last flop, and four chains end on registers that idle
inputs leave unknown:

- chain 5 on ``u_egress/rf_raddr[3][3]`` and chain 6 on
  ``u_egress/rf_waddr[3][4]``, hold buffer address bits that are loaded every
  cycle from the slot queue and the slot register, which have no reset and
  hold no value until the first flit arrives,
- chain 2 on ``u_apb/reg_addr[9]`` and chain 3 on ``u_apb/answer_data[13]``,
  which the first APB access loads.

A fix is to let the stitcher end each chain on a flop that its domain's reset
clears, as it already moves a synchronizer's first stage away from the end.
Until then the miss stands in the pending list as ``netsim_reset_x``.

Rate switch
-----------

The bench instantiates the top-level testbench unchanged, with the netlist as
its design, so the ``rate_switch`` test and its scoreboards run as they do on
the RTL: 80 switches (40 each way) at random points under traffic, a credit
audit after each, and a final drain with the loss, repeat and order checks and
``RATE_SWITCH = 80``. The mux output net has no name after synthesis, so the
monitor taps the output pin of the OR3 that ends the rate mux
(``u_rate_mux/u_or``). From the first rising edge after the core reset it
measures every high and low phase, each of which must last 450 ps or more, and
it counts the changes of ``tp_rate_gen4``.

.. list-table:: seed 1
   :header-rows: 1

   * - Netlist
     - Switches to Gen3 and Gen4
     - Flits in and out
     - Lost, repeated, out of order
     - Phases (high)
     - Shortest high and low
     - Verdict
   * - synth
     - 40 and 40
     - 3,246 and 3,223
     - 0
     - 42,181
     - 500 ps and 500 ps
     - pass
   * - place
     - 40 and 40
     - 3,246 and 3,223
     - 0
     - 42,181
     - 500 ps and 500 ps
     - pass
   * - route
     - 40 and 40
     - 3,246 and 3,223
     - 0
     - 42,181
     - 500 ps and 500 ps
     - pass

Seeds 2 and 3 on the placed netlist and seeds 2 to 5 on global_place also
passed, with 2,969 to 3,083 flits each way and the same shortest phases.

What a zero-delay run shows and what it does not:

- It shows that the gates of the mux, as synthesized and placed, switch in the
  right order. No phase was shorter than 500 ps over 80 switches, so no gate
  opened before the other side's had closed and no latch let its enable
  change in a high phase, either of which would have cut or merged a pulse.
- It shows that the quiesce sequence and the scoreboards hold on the netlist.
- It does not show pulse widths that cell delays change. Rise and fall delays
  of the clock gates and the OR3 differ, and so do the paths of clk_g4 and
  clk_g3 to the OR3, so a real phase can be shorter than the source clock's
  (474 ps in the trial below). A hazard that needs unequal delays to show,
  such as two gated clocks crossing at the OR3, is not shown either. The pulse
  requirement is therefore checked on a timed netlist as well, below.

Rate switch with delays
-----------------------

``make netsim-rate-sdf`` copies the routed database and its SPEF and writes
the netlist and an SDF from them with ``write_sdf`` in one session, with the
SS libraries (0.63 V, 100 C) of all three threshold voltages. The kit's
Verilog models cover RVT cells only, and a wrapper would hold no specify
block, so the LVT and SLVT cells get renamed copies of the RVT models under
``build/netsim/sdf_rate/``. The simulator annotates the SDF, with timing
checks off, and runs the rate switch bench of the section above with the
same pulse monitor and scoreboards. The target fails on a cell, net or macro
left unannotated, an SDF parse error, a core clock phase under 450 ps, fewer
than 40 switches each way, a lost, repeated or reordered flit, or a bench
that does not print ``BENCH PASS``.

Port timing
~~~~~~~~~~~

By default the testbench drives the ports and reads them 100 ps after the
clock edge at the pin, which suits the RTL and a netlist without delays. On
the timed netlist the registers see the core clock about 250 ps and clk_pcie
about 190 ps after the pin edge. An input that changes at 100 ps is then
taken at the current edge instead of the next, and an output read at 100 ps
still holds the value of the cycle before. The trial that first ran the SDF
failed on this (see the first table below).

The testbench now takes ``+drive_ps`` and ``+sample_ps``, and the target runs
it with 400 and 770. The windows follow from the port budgets in the
constraints (Budgets), counted from the mean clock arrival:

.. list-table::
   :header-rows: 1

   * - Port
     - Clock at the registers
     - Outputs settled by
     - Inputs needed by
   * - PCIe
     - 190 ps
     - 190 + 570 = 760 ps
     - 190 + 400 = 590 ps
   * - Transport, Gen4
     - 250 ps
     - 250 + 420 = 670 ps
     - 250 + 550 = 800 ps
   * - Transport, Gen3
     - 250 ps
     - 250 + 840 = 1,090 ps
     - 250 + 1,100 = 1,350 ps

- Inputs change at 400 ps, after the latest port register has its clock
  (250 ps and up to 50 ps of spread) and the 30 ps minimum input delay that
  hold is closed for, and before the PCIe inputs are needed at 590 ps.
- Outputs are read at 770 ps, after the PCIe outputs settle at 760 ps and
  well before the next launch at about 1,190 ps.
- On the PCIe window the output settles after the input is needed, so one
  time cannot serve both. The switch port model and the APB master therefore
  drive at one time and read at the other, which they can because what they
  read only counts at the next edge.
- The far end answers credits and acknowledgements in the cycle that it reads
  them, so it reads and drives at 770 ps. That is inside the Gen4 transport
  input budget (800 ps). In Gen3 the outputs are read before their own
  budget ends (1,090 ps), but the same paths meet the Gen4 window of 420 ps,
  so they have settled.

All twelve RTL runs (``make -f tools/sim.mk tb-run``) passed with the new
testbench, and their logs are the same as those of the testbench before the
change, line for line, apart from the line number of ``$finish`` and the
run time.

Results
~~~~~~~

Seed 1, routed database of 09:33 (46,894 cells annotated and the 8 macros).
Every cell and macro was matched, no interconnect was left unresolved, and
the SDF parsed without error.

.. list-table::
   :header-rows: 1

   * - Run
     - Switches to Gen3 and Gen4
     - Flits in and out
     - Lost, repeated, out of order
     - Phases (high)
     - Shortest high and low
     - Verdict
   * - trial, routed database of 06:24, ports at 100 ps and 300 ps added to
       every input in the SDF
     - 40 and 40
     - 2,513 of 3,216 ingress committed, 3,308 of 3,308 egress
     - 702 ingress lost across resyncs
     - 68,233
     - 526 ps and 474 ps
     - fail, 13 errors
   * - ``make netsim-rate-sdf``, drive 400 ps, read 770 ps
     - 40 and 40
     - 3,302 and 3,320
     - 0
     - 42,912
     - 525 ps and 475 ps
     - pass

An earlier trial with the SDF as written and the ports at 100 ps stopped at
the watchdog after 14 switches with no flit committed. The passing run ends
with::

  NOTE 59645.7 ns: RATE_SWITCH = 80
  NOTE 59785.7 ns: ING_SEQ_DISC = 0
  NOTE 59855.7 ns: ING_CUT = 0
  NOTE 60415.7 ns: ingress: 3302 sent, 3302 committed at the far end, 0 lost across resyncs
  NOTE 60415.7 ns: egress: 3320 sent, 3320 delivered, 0 lost, 0 repeated, 0 cut by reset
  NOTE 60415.7 ns: tp_tx: 3302 new flits, 0 replayed, 13 control, 1 resync requests
  BENCH PASS
  PULSES high 42912 low 42912 shortest_high_ps 525 shortest_low_ps 475 longest_high_ps 1026 short 0 unknown 0
  SWITCHES to_gen3 40 to_gen4 40
  NETSIM PULSE PASS

Every error counter that the test reads was zero. The shortest phases are
those of clk_g4 at the mux output, where unequal rise and fall delays turn
500 ps into 525 ps high and 475 ps low, and no switch made a shorter one. The
shortest low phase is 25 ps above the 450 ps limit.

Both corners and three seeds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make netsim-rate-sdf-all`` later ran the check at SS and FF with seeds 1, 2
and 3, on the routed database of 11:46 that holds the spare cells (commit
04ffd04). Each corner's netlist and SDF were written in a session of their
own with only that corner's libraries (the ``*_FF_*`` views at 0.77 V, 0 C
for FF). The SS runs take the SDF's maximum delays and the FF runs its
minimum. A seed draws the traffic and the switch points afresh. Inputs were
still driven at 400 ps and outputs read at 770 ps after the clock edge, which
holds at FF too, since the clocks arrive at the registers 99 to 149 ps after
the pin there (150 to 236 ps at SS).

.. list-table::
   :header-rows: 1

   * - Corner
     - Seed
     - Shortest high and low
     - Switches to Gen3 and Gen4
     - Ingress sent and committed
     - Egress sent and delivered
     - Lost, repeated, out of order
   * - SS
     - 1
     - 525 ps and 475 ps
     - 40 and 40
     - 3,302 and 3,302
     - 3,320 and 3,320
     - 0
   * - SS
     - 2
     - 525 ps and 475 ps
     - 40 and 40
     - 3,141 and 3,141
     - 3,160 and 3,160
     - 0
   * - SS
     - 3
     - 525 ps and 475 ps
     - 40 and 40
     - 3,105 and 3,105
     - 3,123 and 3,123
     - 0
   * - FF
     - 1
     - 513 ps and 487 ps
     - 40 and 40
     - 3,305 and 3,305
     - 3,324 and 3,324
     - 0
   * - FF
     - 2
     - 513 ps and 487 ps
     - 40 and 40
     - 3,136 and 3,136
     - 3,157 and 3,157
     - 0
   * - FF
     - 3
     - 513 ps and 487 ps
     - 40 and 40
     - 3,102 and 3,102
     - 3,123 and 3,123
     - 0

The sweep ended with ``RATE SWITCH SDF PASS 6 of 6 runs`` in two runs of
about 19 minutes each, four simulations at a time. Every cell and all eight
macros were annotated. The shortest phase is the same for every seed at a
corner, because it comes from clk_g4's duty cycle at the mux, and no switch
made a shorter one. ``make netsim-rate-sdf-negative`` with the broken rate mux
gave low phases of 73 ps at SS and 100 ps at FF, and failed as it must.

What these runs do not cover:

- The macros have one typical timing view, used at both corners, so their
  part of the FF delays is an estimate.
- Timing checks were off, so setup and hold are left to static timing.
- The pulse figure is measured at the mux output, not at the leaves of the
  tree.
- 563 of the 140,370 interconnect entries of the SDF were not applied,
  though none was unresolved. We did not trace which they are.
- The APB port is read at 770 ps, far inside its 5.2 ns budget, which holds
  only because its paths are short. The register reads passed.

Broken netlists
---------------

``make netsim-negative`` applies each case's edits to the stage's netlist and
runs the named check, which must fail with the expected line. Run on
global_place, place and route, with the same result:

.. list-table::
   :header-rows: 1

   * - Case
     - Edit
     - Check
     - How it failed
   * - scan_cut
     - chain 3 position 500 shifts from position 399
     - scan
     - ``CHAIN 3`` walking one after 1,042 edges, 52 cycles wrong, and the
       trace differs from the chain file
   * - scan_reorder
     - positions 500 and 501 of chain 3 swapped
     - scan
     - the shift passes (same length), and the trace finds the wrong flop at
       position 500
   * - x_source
     - D of the ``rate_gen4`` register left undriven
     - reset
     - ``tp_rate_gen4`` unknown in 37,363 samples, and ``tp_rx_credit``, the
       APB outputs and seven scan outputs after it
   * - mux_glitch
     - clk_g3 joined to the OR3 without its clock gate
     - rate
     - low phases of 130 ps from 201 ns on (25,479 short phases), while the
       testbench itself passed
   * - mux_glitch, with delays
     - the same edit on the timed routed netlist
       (``make netsim-rate-sdf-negative``)
     - rate with delays
     - low phases of 74 ps from 201 ns on (132,893 short phases), 4 switches
       each way, and the testbench failed at the watchdog with 141,954 errors

Not run
-------

- Any delay-annotated scan or reset run.
- Capture cycles and any pattern beyond shift. Only the chains' shift path is
  simulated.
