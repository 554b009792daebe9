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
