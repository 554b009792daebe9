Integration notes
=================

The router places two copies of ``pta``, one for each USB4 port, as a hard
macro with its own LEF, Liberty, GDS, netlist and SDC. Every input is taken to
be driven by a BUFx2_ASAP7_75t_R or stronger, and every output drives at most
4 fF on the PCIe and APB ports and 10 fF on the transport ports. All signal
pins are on M5 and M7. The south edge carries the four 256-bit buses byte by
byte from bit 0 at the west end, with the 13 sidebands at the east end. APB is
on the north edge, and clocks, resets, rate_sel and scan on the west edge.

Transport interface contract
----------------------------

The crossbar side of the transport interface must keep these rules, which the
adapter relies on and does not check.

- The crossbar's credit state for this port is reset with ``rst_core_n``.
- After a reset release the crossbar sends no beat or credit for 32 core
  cycles, and the two ends' releases lie within 16 core cycles of each other.
- On a change of ``rate_sel`` the crossbar stops ``tp_rx_valid`` and
  ``tp_tx_credit`` within 8 cycles, changes its clock between 32 and 60 cycles
  after the change, and resumes only when ``tp_rate_gen4`` equals ``rate_sel``.
  The cycles are of the old rate. ``rate_sel`` stays stable until
  ``tp_rate_gen4`` equals it.
- The far adapter follows the link protocol of the specification, with the
  same header, CRC and resync handshake.
- REPLAY_TIMEOUT must exceed the round trip of the link, from a flit leaving
  ``tp_tx`` to its ACK arriving on ``tp_rx``, at both ends. The reset value of
  512 core cycles leaves room for a crossbar latency of about 200 cycles each
  way.

The switch port sees a valid and ready stream of whole flits on ``clk_pcie``.
It must start every flit with ``sof`` and send eight beats, and it receives
only whole flits that start with ``sof``.

Power feed
----------

The block's supply pins are its vertical M7 straps, a VDD and VSS pair every
5.4 um across the whole core. The block draws nothing on M8 or M9, so the
chip's grid feeds it from above.

The chip's horizontal M8 straps must cross the block with VDD and VSS
alternating every 6 um, so that each net has a strap every 12 um, the first
VDD strap 6 um above the block's south edge. Each crossing of an M8 strap with
an M7 strap of its own net is a feed point. The static IR drop of the block
(2% of the supply on each rail, with 4 mW for each fakeram_256x64 and 2.5 mW
for each fakeregfile_128x64) is judged with exactly these feed points as
sources, so a coarser M8 grid needs the drop to be judged again. The feed
points are generated from the routed DEF by ``make power-sources``. The drop
in the chip's own M8 and M9 grid comes on top of the block's.

Hand-off views
--------------

``make views`` writes the views of the block into ``build/views/`` from the
last routed database that ``make gds`` left, and checks them there. They are
build outputs and are never committed.

==========================  ==================================================
File                        Contents
==========================  ==================================================
``pta.gds``                 The final GDS, as merged by the flow
``pta.lef``                 Abstract: outline, signal pins on M5 and M7, the
                            VDD and VSS straps on M7 as supply pins, and
                            obstructions over the whole outline on M1 to M7
``pta.v``                   The routed netlist
``pta.spef``                Parasitics extracted from the routed layout
``pta_MODE.sdc``            The constraints of ``func_g4``, ``func_g3`` and
                            ``scan_shift``
``pta_MODE_CORNER.lib``     Timing model of ``func_g4`` or ``func_g3`` at SS,
                            TT or FF
==========================  ==================================================

The timing models cover three corners of the cell library:

======  =============  ==================  ==================
Corner  Conditions     func_g4 clock to Q  func_g3 clock to Q
======  =============  ==================  ==================
SS      0.63 V, 100 C  513 ps              515 ps
TT      0.70 V, 25 C   357 ps              359 ps
FF      0.77 V, 0 C    273 ps              274 ps
======  =============  ==================  ==================

The figures are the worst clock-to-output arc of each model at zero load,
as the view check reads it. The worst port is a scan chain output in both
modes.

How the views are made:

- The abstract is written from the routed database with every occupied
  layer blocked over the outline. The chip therefore routes over the block
  only on M8 and M9. The threshold implant layers are blocked as well.
- Each SDC view is the committed mode SDC, read on the routed design with
  its parasitics at SS and written back. The port delays then stand against
  a register clock pin near the mean clock arrival of the routed tree, and
  the file needs none of the sign-off helpers. The input driver
  (BUFx2_ASAP7_75t_R) and output loads stay in it.
- Each timing model is written in a session of its own, with only that
  corner's cell libraries loaded, the routed parasitics read in and clocks
  propagated. With several corners loaded the fast model would take the slow
  clock-to-output, which hides hold at the chip. The models are written from
  a copy of the mode SDC without ``set_driving_cell``, because the driver of
  the clock port would otherwise be counted into every arc.
- ASAP7 has one set of extraction rules, so every corner reads the same SPEF.
  The SRAMs and register files have a typical view only, so their timing is
  the same in all three models, within the derates of the SDC.
- Scan shift has an SDC view and no timing model.

Ports without an arc in the models are the scan ports that the functional
modes hold constant (``test_mode``, ``scan_en``, ``scan_clk``, ``scan_in``),
and the 21 APB input bits that no logic reads (``apb_paddr[1:0]``,
``apb_pprot``, ``apb_pwdata[31:16]``).

Each view is checked in a fresh session, and ``make views`` fails if any
check fails:

- The LEF is read back with the technology LEF alone. Its size must equal
  the routed outline, its pins the routed pin list, the signal pins must lie
  on M5 or M7, the supply pins on M7, and M1 to M7 must be obstructed.
- The netlist is linked against the cell libraries, and each SDC view is read
  onto it without a warning.
- Each timing model is read on its own, must have exactly the netlist's
  ports and an arc on every port that logic uses and the mode does not hold
  constant.
- In each mode the worst clock-to-output must fall from SS through TT to FF.

``make views-bad`` runs the same checks on a copy of the views whose LEF is
cut off halfway, and passes only if the LEF check fails.
