Nathdwara-PTA specification
===========================

Nathdwara-PTA is the PCIe tunnel adapter of a USB4 v2 host router. It takes
256-byte PCIe flits (the 6 FEC bytes already stripped) from the router's switch
port, checks their CRC, frames them as transport packets for the crossbar and
keeps a copy of each until the far adapter acknowledges it. In the other
direction it checks the packets that arrive from the crossbar, holds each flit
until its checks pass and delivers the flits in order to the switch port. The
router places two copies of the block, one per USB4 port, so the block is a hard
macro with its own LEF, Liberty and GDS.

The block is one flat level, ``pta``, closed in ASAP7 at 1.0 GHz (SS, 0.63 V,
100 C) in three modes on one netlist and one layout: func_g4, func_g3 and
scan_shift. Synthesis gives 27,616 standard cells and eight SRAM macros with
the crossing FIFO depth at 7, the top of its range, and release 1.3's routed
layout holds 35,803 placed standard cells (Derived sizes and margins). Ports
and registers are listed in the interface specification (Nathdwara-PTA interface, all
sections). This document gives the formats, the link protocol, the rate change,
the resets, the units, the floorplan and the clocking.

Throughput is one flit every 8 core cycles in each direction, so 250 Gb/s of
flits in Gen4 mode (1.0 GHz core clock) and 125 Gb/s in Gen3 mode (500 MHz),
while the ACK of each flit arrives on ``tp_rx`` within 250 core cycles of the
flit's first beat on ``tp_tx``. Over a longer round trip of R core cycles the
window of 32 flits allows at most 32 flits every R + 6 cycles.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Drives
   * - clk_g4
     - 0.9091 ns (1.0 ns in the 1.0 GHz part)
     - router clock generator
     - core domain in Gen4 mode, through the rate mux
   * - clk_g3
     - 1.8182 ns (2.0 ns)
     - router clock generator, asynchronous to clk_g4
     - core domain in Gen3 mode, through the rate mux
   * - clk_pcie
     - 0.9091 ns (1.0 ns)
     - switch port, asynchronous to the core
     - switch-port side of both crossing FIFOs
   * - clk_apb
     - 10 ns
     - system fabric, asynchronous
     - APB4 slave
   * - scan_clk
     - 10 ns
     - tester
     - every register in scan shift

The core clock (``clk_core``) is the output of a glitch-free rate mux. Each mux
side has a two-flop synchronizer on its own source clock and raises its enable
only after the other side's enable has dropped. Each side gates its clock with
an integrated clock gate, whose latch lets the enable change only while that
clock is low. scan_clk enters through a third clock gate enabled by test_mode,
which also forces both functional enables low, and one OR3 cell combines the
three gated clocks. clk_pcie and clk_apb pass through a test mux at their pins,
and so do the clocks of the rate mux's own synchronizers.

The narrowest pulse that the mux can give is the high phase of clk_g4 (500 ps
at 1.0 GHz, 454.5 ps at 1.1 GHz), because each side's gate opens and closes
only while its own clock is low. The requirement is that no pulse on
``clk_core`` or at a gated macro clock pin is shorter than 450 ps at 1.0 GHz.
At 1.1 GHz the floor is 409 ps, 0.9 of the half period, the same share.

Speed grade
~~~~~~~~~~~

Since release 1.4 the block is closed for the router's faster part: clk_g4
and clk_pcie at 1.1 GHz (909.1 ps) and clk_g3 at 550 MHz (1,818.2 ps), with
clk_apb and scan_clk at 100 MHz. The same layout meets every target at
1.0 GHz, the slower part. The external delays stay in nanoseconds (PCIe
400 ps, transport 550 ps in Gen4 and 1,100 ps in Gen3, APB 4.5 ns, minimum
input delay 30 ps) and the setup uncertainty stays 30 ps and 60 ps, more than
3% of the faster periods (Timing constraints). The function, the cycle
counts and the register map do not change, so the ID stays 0x50544102. The
speed grade's own targets, beside the specification's: setup at 0 or better
and hold at +10 ps or better at 1.1 GHz in every mode at SS, TT and FF, the
clock gates' enables met, power on the sign-off workload at most 77.8 mW at
1.1 GHz (70.7 mW scaled with the clock), and IR drop at most 2% a rail with
the macros at 4.4 and 2.75 mW.

In func_g4 and func_g3, test_mode and scan_en are 0. In func_g4 the core domain
is timed as clk_g4 and in func_g3 as clk_g3, each propagated through the mux.
In scan_shift test_mode and scan_en are 1 and only scan_clk is defined.

Data formats
------------

Flit
~~~~

A flit is 250 bytes, carried in 8 beats of 32 bytes. Byte ``32b+i`` of the flit
is in ``data[8i+7:8i]`` of beat ``b``. Beat 7 carries bytes 224 to 249 and six
zero bytes (250 to 255).

.. list-table::
   :header-rows: 1

   * - Bytes
     - Content
   * - 0 to 235
     - transaction layer payload, carried unchanged
   * - 236
     - sequence number bits 7 to 0
   * - 237
     - bits 1 and 0 are sequence number bits 9 and 8, bits 7 to 2 are carried unchanged
   * - 238 to 241
     - other link-layer bytes, carried unchanged
   * - 242 to 249
     - flit CRC, most significant byte first
   * - 250 to 255
     - zero

The flit CRC is a CRC-64 with the ECMA-182 generator polynomial
(0x42F0E1EBA9EA3693), an initial value of all ones, no reflection and no final
inversion. It covers bytes 0 to 241 in order, each byte most significant bit
first. Because the CRC is appended most significant byte first and the pad bytes
are zero, the CRC computed over all 256 bytes of a good flit, with the same
initial value, is zero. Both CRC checks of the block use this property, so no
byte needs masking.

Transport packet
~~~~~~~~~~~~~~~~

A flit packet is 8 beats of 32 bytes, with ``tp_*_sop`` on beat 0. Packet bytes
0 to 3 are the header, packet byte ``j+4`` is flit byte ``j`` (j = 0 to 249),
and packet bytes 254 and 255 are zero. A control packet and a resync request
are one beat: the header in bytes 0 to 3 and zero in bytes 4 to 31. The
receiver ignores bytes 254 and 255 of a flit packet and bytes 4 to 31 of a
one-beat packet.

The header is the 32-bit word in ``data[31:0]`` of beat 0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 1:0
     - kind
     - 0 flit, 1 flit with ingress error, 2 control, 3 resync request
   * - 3:2
     - ack code
     - 0 none, 1 ACK, 2 NAK, 3 resync echo
   * - 13:4
     - sequence
     - flit kinds: the flit's sequence number; resync request: the sequence
       number of the next new flit; control: zero
   * - 23:14
     - ack sequence
     - ACK: last committed flit; NAK: the expected flit; echo: the echoed
       number; none: zero
   * - 31:24
     - HEC
     - CRC-8 of bits 23:0

The HEC is a CRC-8 with the polynomial x^8 + x^2 + x + 1 (0x07), initial value
zero, computed over header bytes 0, 1 and 2 (bits 7:0, 15:8, 23:16) in that
order, each most significant bit first, and then XORed with 0x55.

A packet whose HEC is wrong is dropped whole: the receiver discards beats until
the next ``sop``. A header with ack code 3 on a packet that is not a resync
request is legal. A kind or ack code never changes meaning with the rate.

Link protocol
-------------

The link between two adapters is go-back-N with a window of 32 flits and
10-bit sequence numbers. Sequence arithmetic is modulo 1024. A number ``s`` is
ahead of the expected number ``E`` when ``(s - E) mod 1024`` is 1 to 511, and
behind it when ``(E - s) mod 1024`` is 1 to 512.

Ingress framing
~~~~~~~~~~~~~~~

- A flit is a beat with ``pcie_rx_sof`` followed by seven beats without it.
  Beats before the first ``sof`` after any reset are discarded. A ``sof`` that
  arrives before the current flit is complete cuts that flit, which is dropped
  and counted (ING_CUT), and starts a new one.
- The framer checks the CRC of every complete flit. The framer keeps the
  expected sequence number, which has no value after a core reset.
- A flit with a good CRC whose number equals the expected one is sent as kind 0.
- A flit with a good CRC whose number differs from the expected one, or the
  first good flit after a core reset, starts a resync (below). A differing
  number is counted (ING_SEQ_DISC). The expected number becomes the flit's
  number plus one.
- A flit with a bad CRC is counted (ING_CRC_ERR) and sent as kind 1 with the
  expected number, which then advances, because the number inside the flit
  cannot be trusted. While the expected number has no value, a flit with a bad
  CRC is counted and dropped.
- A packet starts only when its whole flit has arrived and been checked, so the
  header carries the real verdict, and a flit that is cut never starts a packet.

Transmit scheduling
~~~~~~~~~~~~~~~~~~~

At every packet boundary the scheduler picks, in this order:

1. a resync request, when one is due (after a core reset, no earlier than 512
   core cycles after the release, or at once after a write of 0 to
   REPLAY_TIMEOUT);
2. the next beat of a replay, when a replay is running;
3. the next new flit, when the replay buffer has a free slot and no resync is
   pending;
4. a control packet, when an ACK, NAK or echo is due and no flit is waiting.
   A flit that waits for credits carries the due field when it leaves, so a
   control packet never takes the credits that the flit waits for.

A packet starts only when the transport credit counter covers its whole length
(8 beats or 1), and its beats then go out on consecutive cycles. Every header is
built at send time with the current ack field and a fresh HEC. A NAK or an echo
that is due goes in the next header. An ACK that is due rides in the next flit
header, or goes as a control packet when it has been due for 16 cycles with no
flit sent.

While CONTROL.TX_HOLD is 1, choices 1 to 3 are skipped, so only control packets
start, and choice 4 does not wait for a held flit (Nathdwara-PTA interface,
section Transmit hold). Every state that the skipped choices read is kept, and
the pick order is unchanged after the release.

Replay buffer
~~~~~~~~~~~~~

Each flit sent is kept in the replay buffer (32 slots, slot = sequence mod 32)
until an ACK or NAK covers it. ACK ``a`` acknowledges every outstanding flit up
to and including ``a``. NAK ``n`` acknowledges every outstanding flit before
``n`` and starts a replay from ``n``. A NAK of the next new number frees every
outstanding flit and stops a running replay. An ACK whose number lies outside
the outstanding window is ignored. A NAK that arrives during a packet takes
effect at the end of that packet. A NAK during a replay restarts the replay from
its number. A replay sends every outstanding flit from its start number in
order, each with its original kind and number, and new flits follow it.

A NAK whose number is neither outstanding nor the next new number can only come
from a far receiver that restarted behind the window, and no replay can serve
it. The transmitter drops every outstanding flit at once (with any replay), and
its next flit starts a resync as after a core reset, but without the wait that
follows one.

The replay timer counts core cycles while at least one flit is outstanding and
no packet of a replay is left to start. It restarts when an ACK or NAK frees a
flit and when the last packet of a replay starts. When it reaches the value of
REPLAY_TIMEOUT, a replay of every outstanding flit starts and TX_TIMEOUT counts.
With k flits outstanding and the output credited, replays on the timer start
REPLAY_TIMEOUT + 8(k - 1) + 1 core cycles apart. A REPLAY_TIMEOUT of zero stops
the timer. The same timer paces the resync requests and the wait after a core
reset (Resync below).

The first replayed beat leaves on ``tp_tx`` at most 8 core cycles after the NAK
beat is on ``tp_rx``, when the output is idle and credited.

Receiving
~~~~~~~~~

Every packet with a good HEC delivers its ack field to the transmit side, even
when its flit is dropped. The receiver keeps the expected number ``E``, which
has no value after a core reset and takes the number of the first flit that
arrives with a good HEC. That flit is then handled as numbered ``E``.

- A flit numbered ``E`` with a good CRC, or of kind 1, is committed and ``E``
  advances. A kind 1 flit is counted (EG_INGRESS_FLAG).
- A flit numbered ``E`` with a bad CRC (EG_CRC_ERR), or a flit ahead of ``E``
  (EG_SEQ_ERR), is dropped. The receiver sends one NAK ``E`` and then drops every
  flit until ``E`` arrives. The next commit or resync request allows a new NAK,
  and so do REPLAY_TIMEOUT core cycles after the NAK without a commit, so a
  lost NAK is made again by the next flit ahead of ``E`` or with a bad CRC.
  With a REPLAY_TIMEOUT of zero the lock is never released by time.
- A flit behind ``E`` is a duplicate (EG_DUP). It is dropped and an ACK is sent
  again.
- A resync request numbered ``r`` sets ``E`` to ``r``, clears the NAK state and
  a due ACK, and makes an echo of ``r`` due. A request that moves a valid ``E``
  is counted (EG_RESYNC).
- An ACK of ``E - 1`` is due after every commit and every duplicate.

Committed flits are held in the hold buffer (16 flits) and delivered to the
switch port in order, without the header and with bytes 250 to 255 zero.

Resync
~~~~~~

A resync moves the far receiver's expected number to a new value without
letting a lost or corrupted packet drop or repeat flits.

1. The framer marks the flit that needs a resync. It waits at the head of the
   new-flit queue until the replay buffer is empty.
2. The transmitter then sends a resync request with the flit's number ``r``,
   and repeats it every REPLAY_TIMEOUT cycles until a header arrives with ack
   code 3 and ack sequence ``r``. While it waits, it ignores every ACK and NAK.
   An echo that arrives in the cycle in which a repeat is picked also ends the
   wait, and that repeat still goes out ahead of the flit.
3. The flit then goes out as an ordinary kind 0 flit numbered ``r``.

The first flit after a core reset always starts a resync, and so does the next
flit after a NAK outside the window (Replay buffer). The wait before the first
request after a core reset (Transmit scheduling) is the reset value of
REPLAY_TIMEOUT, and a nonzero write during the wait does not change it. Every
packet in flight and every echo already due from before the reset has then
arrived, so a stale echo of the same number cannot answer the new request. This
holds only when the round trip of the link is below 512 core cycles. Flits lost
or repeated across a core reset show at the far end as a resync that moves
``E``, and are left to the PCIe link layer.

Transport credits
~~~~~~~~~~~~~~~~~

Credits count beats. After reset both ends hold zero credits. Each receiver
returns one credit a cycle at most, up to the size of its buffer (128 beats for
the hold buffer), and returns a beat's credit when the beat's storage is freed:
a control or resync beat at once, a flit's 8 beats when the flit is delivered or
dropped. ``tp_tx_credit`` adds one beat to the transmit counter, and every beat
sent takes one.

After its own reset release, the adapter takes credits and packets at once but
sends no beat or credit for 32 core cycles. The crossbar must do the same, and
the two resets must be released within 16 core cycles of each other, so that no
credit reaches a counter that is still in reset.

Rate change
-----------

``rate_sel`` (1 selects Gen4) is synchronized into the core domain. When it
differs from the current rate, the rate controller runs this sequence, counting
core cycles from the cycle ``d`` in which it sees the change:

1. From ``d`` the scheduler picks no new packet, and ``tp_rx_credit`` is low
   from ``d + 1`` (it leaves a register). A packet picked just before ``d``
   still starts, because the SRAM stage lies between the pick and ``tp_tx``,
   and the last packet ends by ``d + 10``.
2. ``tp_rx`` beats and ``tp_tx_credit`` are still taken until ``d + 24``, and
   ignored from then on.
3. At ``d + 64`` the mux is switched to the new clock. It stops the old clock
   on a low phase and starts the new one on a low phase.
4. Eight cycles of the new clock later, ``tp_rate_gen4`` shows the new rate and
   traffic resumes.

The crossbar must stop its own strobes (``tp_rx_valid``, ``tp_tx_credit``)
within 8 cycles after ``rate_sel`` changes, change its clock between 32 and 60
cycles after ``rate_sel`` changes, and resume only when ``tp_rate_gen4`` equals
``rate_sel``. All these cycles are of the old rate. ``rate_sel`` must stay
stable until ``tp_rate_gen4`` equals it. Because ``d`` is at most 3 cycles after
the change, the adapter's strobes have stopped by cycle 13, it stops taking
inputs by cycle 27 and switches after cycle 64, so no strobe crosses while the
two ends run on different clocks.

After ``rst_core_n`` the mux selects clk_g4 and ``tp_rate_gen4`` is 1. When the
synchronized ``rate_sel`` is 0, the controller runs the sequence at once. No
strobe is driven until ``tp_rate_gen4`` equals the synchronized ``rate_sel``.

Resets
------

Each domain has an asynchronous active-low reset (``rst_core_n``,
``rst_pcie_n``, ``rst_apb_n``), synchronized with asynchronous assertion and
synchronous release. Datapath registers have no reset, apart from the output
data registers of ``tp_tx`` and ``pcie_tx``, which load zero in reset
(Nathdwara-PTA interface, Ports). Control registers take the synchronized reset
synchronously. Only the reset synchronizers and the rate mux use asynchronous
resets, and test_mode bypasses every reset synchronizer.

``rst_core_n`` must stay asserted for at least 8 cycles of clk_g4 (8 ns). The
rate mux takes the raw reset on both source clocks, and a shorter pulse in Gen3
can end before its clk_g4 side has seen the reset, so the core clock may stop
or run on clk_g3 for a few cycles after the release.

Either of ``rst_core_n`` and ``rst_pcie_n`` resets both crossing FIFOs on both
sides. Each side takes the reset, as well as its release, on its own clock, so
the switch-port side of a FIFO is reset only while clk_pcie runs (integration
notes, Clocks). A side's ready and valid
stay low while it is in reset, so no port accepts a transfer while the logic
behind it is in reset.

The APB slave holds each access in clk_apb flops from the edge that raises its
request, and the core side copies those flops rather than the ports. The APB
side sees the core reset as a flag, through the reset synchronizer
``u_apb/u_core_active_sync`` and two more flops (``u_apb/u_core_active_resync``),
so every flop of its answer takes the flag's fall at one edge. It raises a
request only when the flag has been high at two clk_apb edges in a row. The core side
leaves a request that is pending at its reset unserved, and after the reset it
serves no request until it has seen the flag low through a two-flop
synchronizer (``u_apb/u_apb_side_active_sync``). A request that the core has
not served when its reset starts is therefore never served, and the APB side
answers it with an error. The clk_apb edges at which accesses near a core
reset end are given in the interface specification (Nathdwara-PTA interface,
Registers).

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rst_core_n``
     - A link restart. Framer, replay buffer, scheduler, receiver, registers and
       counters are cleared, and both FIFOs are flushed. The first flit after it
       starts a resync, and the receiver takes its expected number from the
       first flit with a good HEC. A flit cut on ``pcie_tx`` is completed at
       once with zero beats, which fail the CRC. They leave as fast as
       ``pcie_tx_ready`` takes them, whether or not ``rst_core_n`` has been
       released by then. The crossbar's credit state for this port must be
       reset with ``rst_core_n``.
   * - ``rst_pcie_n``
     - Both FIFOs are flushed. A flit cut on ``pcie_rx`` is dropped and counted
       (ING_CUT). After the release, ``pcie_tx`` delivery restarts at a flit
       boundary. The link and its sequence numbers carry on.
   * - ``rst_apb_n``
     - The APB slave drops its request and its answer. The registers keep their
       values, because they live in the core domain. The held access is not
       cleared, so a write that the reset cuts reaches the registers with the
       values that the master issued or not at all (Nathdwara-PTA interface,
       Where requests meet).

The switch port therefore only ever receives whole flits that start with
``sof``.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Rate mux and controller
     - pta_rate_mux, pta_rate_ctrl
     - glitch-free clock selection, quiesce sequence, ``tp_rate_gen4``
   * - Crossing FIFOs
     - pta_cdc_fifo (two instances)
     - flop FIFO of DEPTH entries of 257 bits (beat and ``sof``)
   * - Switch-port output
     - pta_pcie_tx_port
     - registered ``pcie_tx`` stage, completes a cut flit with zero beats
   * - CRC engine
     - pta_crc64 (two instances)
     - pipelined CRC-64 over 256-bit beats
   * - Ingress framer
     - pta_ingress
     - CRC and sequence check, realignment, flit store
   * - Replay buffer
     - pta_replay
     - 32 flit slots in four 256x64 SRAMs, ACK, NAK and timer
   * - Transmit scheduler
     - pta_tx
     - replay, control and new packets, header build, credits
   * - Egress deframer
     - pta_egress
     - HEC, sequence and CRC checks, hold buffer, ACK and NAK requests
   * - Registers
     - pta_apb, pta_counters
     - APB4 slave, control, status and error counters
   * - Wrappers
     - pta_sram_256x64, pta_rf_128x64, pta_icg, pta_sync, pta_reset_sync,
       pta_clk_test_mux
     - macros, clock gates, synchronizers

Floorplan
---------

The block is 197.10 um wide and 98.55 um tall, with the long edge to the
south, where the spine runs. The core is inset by 1.08 um (four rows) on every
side, so it is 194.94 by 96.39 um, or 357 rows of 0.27 um and 3,610 sites of
54 nm. How these sizes follow from the netlist is given under Derived sizes and
margins. Release 1.3 takes this outline. Releases 1.0 to 1.2 had a die of
207.36 by 103.68 um, sized from the netlist before the clock gates.

The south edge belongs to the four buses, so the eight macros stand in one
band along the north edge of the core, flush with it. The core is cut into four
slices of 48.7 um, one for each group of eight byte lanes. Replay SRAM ``i``
(``u_replay/u_sram_i``, fakeram_256x64, 16.72 by 42.0 um) and hold register file
``i`` (``u_egress/u_rf_i``, fakeregfile_128x64, 8.36 by 33.6 um) serve byte
lanes ``8i`` to ``8i+7``, so they share slice ``i`` and sit above the lanes
that fill them. ``flow/floorplan.tcl`` finds the macros by cell name and takes
the slice from the index in the instance name.

.. list-table:: Macro positions of release 1.3 (lower left corner, um)
   :header-rows: 1

   * - Slice
     - Byte lanes
     - SRAM (MY)
     - Register file (R0)
   * - 0
     - 0 to 7
     - 1.112, 55.440
     - 27.928, 63.840
   * - 1
     - 8 to 15
     - 49.832, 55.440
     - 76.600, 63.840
   * - 2
     - 16 to 23
     - 109.352, 55.440
     - 136.072, 63.840
   * - 3
     - 24 to 31
     - 158.024, 55.440
     - 184.744, 63.840

- Each pair faces a 10 um channel between its two macros. The SRAM is
  mirrored about the vertical axis, so that its pin column looks east into the
  channel, and the register file keeps its pins on its west edge, facing the
  same channel.
- Slices 0 and 1 push their pair against the west side of the slice, and
  slices 2 and 3 against the east side. This leaves a gap of 24.4 um at the
  centre of the north edge (85.0 to 109.4 um) for the APB slave and the
  registers. The 88 APB pins span 81.7 to 115.1 um, so those at either end
  stand over the register file of slice 1 or the SRAM of slice 2, and their
  wires cross the band on M5 to M7.
- Every macro has a halo of 2 um, and the rows keep 2 um from the macros.
- Soft placement blockages fill the six gaps between neighbouring macros, all
  but the centre gap, from the foot of the shorter macro less a halo up to the
  top of the core. Global placement then leaves the channels to the macro
  pins' wires.
- Macro pins are on M4 at one edge, so every macro stands on the 48 nm grid of
  the M4 tracks, and the mirrored SRAM also has its pin column centred on an M5
  track. The register files stand on the 144 nm grid that the M3 and M5 tracks
  share, 136 nm past a grid point. At the other offsets that were tried, the
  router left 40 to 300 end-of-line and spacing faults between each register
  file's pins and its own M4 supply rails (run record Register file placement
  offset).
- Rows cut short by a macro get no tap from the tap step, so
  ``flow/short_rows.tcl`` adds one at the west end of each such row.
- The transport credit counter (``u_tx/credit``) is held in a 22 by 24 um
  region at the south-east corner of the core, beside ``tp_tx_credit``,
  which arrives 550 ps into the cycle. Left to global placement, the counter
  stood 130 um west of the pin and missed setup by 27 ps at 909.1 ps.
- The cells of the CRC trees' fan-in cones take two sites of padding on each
  side (one in the derivative), because with one the ingress CRC cloud left
  a track of global-route overflow.

The logic of all four slices lies below the band, in the full width of the
core, where the crossing FIFOs, CRC trees, framer and deframer draw their
byte lanes from the south edge. The SRAMs reach down to 55.44 um, so the
area below the band is 194.94 by 54.36 um (56% of the core height), and rows
end at the 2 um halo, 52.36 um above the core's foot. The register files end
8.4 um higher, and the SRAMs' pin columns face the channels, so their address
and data wires run up the channels from the logic below.

Spare cells
~~~~~~~~~~~

The released block must take a metal-only ECO, so a set of spare cells is
placed with the logic. ``flow/spares.tcl`` adds it after global placement, and
detailed placement then makes it legal.

- The set is sized at about 1% of the cells. Release 1.3's netlist has 27,616
  cells from synthesis and about 31,000 at global placement, and its routed
  layout is expected to hold 36,000 to 40,000, so we aim for about 380
  spares.
- The mix follows what a late fix in this logic needs. The netlist is mostly
  inverters, AND-OR and OR-AND gates and XOR or XNOR gates (the CRC trees). A
  fix most often adds an inverter or a buffer, a two-input gate, an
  AND-OR-invert or a select, and in the CRC an XOR. The library has no MUX2,
  so an AO22 with the group's inverter on its select serves as one.
- A group holds INVx2, BUFx2, NAND2xp5, NOR2xp33, AOI21xp5, OAI21xp5, AO22x1
  and XOR2xp5, one tie-low cell for their inputs, and in every other group a
  DFFHQNx1. Eight gates and half a flop make 8.5 spares a group, so about 45
  groups are needed.
- The groups stand at the centres of a 13 by 5 grid over the core, a pitch of
  15.0 by 19.3 um. Of its 65 points, 20 fall under a macro or its halo (the
  upper two rows, except the columns of the channels and the centre gap),
  which leaves 45 groups and 382 spares. That is 1.2% of the cells at global
  placement and about 1% after routing, inside the floorplan check's bound of
  0.8% to 1.5%. A point of the standard-cell area is then at most half a grid
  diagonal (12.2 um) from a group centre, and further near the macro band,
  where points were skipped.
- Every spare is named ``spare_<group>_<index>`` and its tie cell
  ``spare_<group>_tie``. Gates and ties are dont_touch, so repair neither
  removes nor resizes them. The flops are left free, because the tree builder
  stops on a dont_touch sink. Their clock pins hang on the core clock and
  their data pins on the tie, so an ECO can use a spare flop in the core domain
  without a new clock wire.

A group whose grid point falls in a placement region joins that region's
group, because detailed placement keeps every other cell out of a region.
The floorplan check counts the spares, their mix and ties, and bounds their
spread at 20 um from any point of the standard-cell area outside the macros,
their halos and the channel blockages.

Pins
----

Every signal pin is on M5 or M7, and the two layers alternate along each edge.
``flow/pins.tcl`` places each port by name and stops with an error if a port
is left without a place. No pin is on the east edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Order, from the start of the edge
     - Pitch
   * - South, west to east
     - 1,037
     - byte lanes 0 to 31, each with bits ``8b`` to ``8b+7`` of
       ``pcie_rx_data``, ``tp_tx_data``, ``tp_rx_data`` and ``pcie_tx_data``;
       then ``pcie_rx_valid``, ``pcie_rx_ready``, ``pcie_rx_sof``,
       ``pcie_tx_valid``, ``pcie_tx_ready``, ``pcie_tx_sof``, ``tp_tx_valid``,
       ``tp_tx_sop``, ``tp_tx_credit``, ``tp_rx_valid``, ``tp_rx_sop``,
       ``tp_rx_credit``, ``tp_rate_gen4``
     - 188 nm, from 1 um inside each corner
   * - North, west to east
     - 88
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, then ``apb_paddr``,
       ``apb_pwdata``, ``apb_pstrb``, ``apb_pprot`` and ``apb_prdata``, each
       from bit 0, then ``apb_pready``, ``apb_pslverr``
     - 384 nm, centred (81.7 to 115.1 um)
   * - West, south to north
     - 31
     - ``clk_g4``, ``clk_g3``, ``clk_pcie``, ``clk_apb``, ``scan_clk``,
       ``rst_core_n``, ``rst_pcie_n``, ``rst_apb_n``, ``rate_sel``,
       ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``[9]``, ``scan_out[0]``
       to ``[9]``
     - 896 nm (14 M6 tracks), centred (35.4 to 62.3 um)

The four buses are interleaved byte by byte, so the 32 pins of one byte lane
sit together and a lane's FIFO slice, CRC inputs and SRAM column can stay near
them. The south pitch is the edge less 1 um at each corner, divided by the
number of pins, and the script stops if it falls under 130 nm. South and north
pins are snapped to the nearest track of their layer (M5: 48 nm from 12 nm, M7:
64 nm from 16 nm) and are 24 by 192 nm on M5 and 32 by 192 nm on M7. On the
south edge the 1 um at each corner is kept free, and the 188 nm pitch puts
pins of one layer 376 nm apart on average. After snapping, M5 pins stand 7 or
8 tracks apart (336 to 384 nm) and M7 pins 5 or 6 tracks apart (320 to
384 nm), so every pin has at least four free tracks of its own layer on each
side for the router's access. Release 1.2's 198 nm gave 8 M5 and 6 M7
tracks. The west
pins take the second width of their layer (120 nm on M5, 160 nm on M7) and are
centred on a track, so that the router can land a via on an inner track and
keep the via's cover inside the die.

Power grid
----------

``flow/pdn.tcl`` builds one core grid for VDD and VSS. Nothing is drawn above
M7, since the chip feeds the block from its own M8 and M9.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width
     - Spacing
     - Pitch
     - Offset
     - Use
   * - M1, M2
     - 18 nm
     -
     - 0.54 um
     - 0
     - on the cell rails of every row
   * - M5
     - 120 nm
     - 72 nm
     - 5.4 um
     - 0.3 um
     - vertical straps, also over the macros
   * - M6
     - 288 nm
     - 96 nm
     - 5.4 um
     - 0.513 um
     - horizontal straps
   * - M7
     - 544 nm
     - 416 nm
     - 5.4 um
     - 2.0 um
     - vertical straps, the block's supply pins

Vias join M1 to M2, M2 to M5, M5 to M6 and M6 to M7. Between M6 and M7 the cut
pitch is set to 0.34 by 0.08 um, because the stock via arrays put cuts 34 nm
apart, under the 45 nm that the rule deck asks for. The macros block M1 to M4
only, so the core M5 straps run over them and drop onto their M4 supply rails
(a macro grid with the same 2 um halo).

The chip's M8 straps cross the block with VDD and VSS alternating every 6 um,
VDD first at 6 um above the south edge, so each net has a strap every 12 um
(integration notes, Power feed). Each crossing of an M8 strap with an M7 strap
of its own net is a feed point. In release 1.3's outline 8 M8 straps of each
net cross 36 M7 straps of that net, which gives 288 feed points a net, listed
in the sign-off configuration (342 for VDD and 304 for VSS in the larger
outline). Static IR drop is judged from exactly these points, with
4 mW in each fakeram_256x64 and 2.5 mW in each fakeregfile_128x64. Sign-off
judges it at the typical corner, so the limit is 2% of 0.70 V (14.0 mV) on each
rail. The chip's own drop in M8 and M9 comes on top.

Release 1.3 keeps every strap's width and pitch. The block draws the same
current (100 mA on the workload, 123 mA in the full-traffic window) from 9.6%
less area, so the standard cells' current a strap rises by about 5% (each M7
strap serves a 5.4 um column that is 5% shorter, at 10.6% more current per
area), and each feed point carries up to 19% more than before.

The worst drop is at the register files. In release 1.2's full-traffic window
each drew 8.1 mW (11.5 mA), and the two with only one M5 strap of a net
across their M4 rails (``u_egress/u_rf_1`` and ``u_rf_3``) dropped 12.1 mV of
the 14.0 mV, against about 4 mV at standard cells. A register file's rails
run from 0.048 to 8.312 um of its width, and the VSS straps stand 0.3 um into
the core every 5.4 um with VDD 0.192 um east of them, so the rails span two
straps of each net only where the register file's west edge lies 0.21 to
2.56 um west of a VSS strap. ``flow/floorplan.tcl`` moves each register file
into that window, on its 144 nm grid (design review, row F2). Each then has
two straps of each net. Before this fix, the new outline left ``u_rf_2`` and
``u_rf_3`` with one, and an IR run of the macros alone at full-traffic power
read 15.6 mV at ``u_rf_3``, over the limit. The floorplan check counts the
straps across each register file's rails, and the sign-off's ir check judges
both windows. Release 1.3's layout dropped 1.03% and 1.01% on the workload and
1.16% and 1.14% at full traffic, still at ``u_egress/u_rf_3`` (run record
Release 1.3).

Clock trees
-----------

Each clock enters on the west edge. The core clock is built ahead of its tree:
clk_g4 and clk_g3 each pass their side's clock gate in the rate mux, scan_clk
passes a third gate enabled by test_mode, and one OR3 (``u_rate_mux/u_or``)
joins the three. The core tree starts at the OR3 output, and the mux's own
synchronizers run on the source clocks ahead of it. clk_pcie and clk_apb pass
a test mux at their pins and then have trees of their own. Both functional
modes use the one core tree, so its skew holds in both.

The tree builder uses SLVT buffers (BUFx4, BUFx8, BUFx12f) with a BUFx12f at
the root, clusters the sinks and is held to a skew of 60 ps, which leaves 20 ps
of the 80 ps target for routing and derates. Clock nets are routed on M4 and
above. While the tree is built, their wires are estimated as M5 (19 ohm/um)
instead of the platform's mean of 51 ohm/um.

The clock pins stand on the west edge at 35.4 to 39.0 um. In release 1.3's
core the farthest core sink lies about 195 um east and 60 um north of them,
10 um nearer than in the larger outline, and the tree builder's trunk runs
from the OR3, placed near the pins, along the core's middle. Release 1.2's
routed tree had 303.5 ps of core insertion delay against 380 ps and 237.0 ps
on clk_pcie against 350 ps, with 48.5 ps of skew against 80 ps, so the same
settings are kept and the narrower core can only shorten the trunk.

In release 1.2 every macro clock pin (``clk`` of each SRAM, ``rclk`` and
``wclk`` of each register file) is driven by a clock gate of its own, and
129 gates stand in the core and clk_pcie trees: 12 at the macros, 56 at the
crossing FIFO entries, 58 that synthesis inferred on enables of 8 to 64
bits, and the rate mux's 3. The tree builder balances the branches behind
the register banks' gates against the rest of the tree, and its root buffer
behind each gate drives that gate's bank.

The macros' gates are handled apart (``flow/cts_setup.tcl``), because the
tree builder would give the macros a tree of their own, clocked well ahead of
the registers. Each macro gate's clock input is taken off its net before the
tree is built. After the tree (``flow/cts_repair.tcl``) the flow opens a
timing mode of its own and reads the constraints once with propagated
clocks, as sign-off reads them on the routed tree; before release 1.4 they
were read on top of the placed ones, which kept the port delays from before
the tree beside the new ones. Each gate is then sized to ICGx5 SLVT, which
drives the 25 fF macro pin with a sharp edge, and placed on the tree by
measured arrival: it first takes the leaf of the nearest registers, where
its own delay and the macro pin's are measured, and then, in two rounds,
the tree net within 80 um, never behind another gate, whose arrival plus
the gate and the pin comes closest to the mean arrival of the registers that
launch into the macro pin and take its outputs, at SS in Gen4. Release 1.3
hung each gate one level above the nearest leaf, which put the clock of
``u_replay/u_sram_2`` 42 ps ahead of its registers. The first layouts of
release 1.2 hung an ICGx1 on a copy of a leaf buffer, which put the macro
clock 125 ps after the registers that launch its address and data and left
14,757 hold buffers (run record Release 1.2 power). The chains are then
ordered by leaf (Scan), and setup and then hold are repaired at both corners
with a hold margin of 14 ps, 4 ps above sign-off's figure, because after
the last repair the flow read hold up to 3.7 ps better than sign-off on the
same flop endpoints (run record Release 1.4, G4). Release 1.2 repaired with
20 ps, which buffered every shift path between +10 and +20 ps (run record
Hold buffers). The macros ask 50 ps of hold on every input, so the repair
may add buffers up to 60% of the design. In the default part the macro
clock pins take 5 ps more hold uncertainty in that repair, so the macro
inputs are repaired to 19 ps, because sign-off reads hold at macro inputs
up to 4.6 ps worse than the flow and left one register file address at
+9.8 ps with 14 ps (run record Release 1.6).

.. list-table:: Trees of release 1.4's routed layout
   :header-rows: 1

   * - Tree
     - Sinks
     - Leaf buffers
     - Levels
     - Insertion delay (target)
     - Skew (target 80 ps)
   * - Core, behind the OR3
     - 8,055, of which 12 macro clock pins and 21 spare flops
     - 739
     - 8 to 12
     - 288.0 ps in func_g4, 286.3 ps in func_g3 (380 ps)
     - 25.2 ps in both modes
   * - clk_pcie
     - 2,164
     - 195
     - 8
     - 242.7 ps (350 ps)
     - 9.0 ps
   * - clk_apb
     - 41
     - 7
     - 5
     -
     - 1.7 ps

Leaf buffers and levels are from the flow's clock tree log. Delays and skew
are from ``make physical-targets`` on the routed database with its SPEF, at the
slow corner with each mode's own constraints and derates. The insertion delay
is the latest rising arrival at a sink, counted from the clock port through
buffers and gates, and the skew is the spread of those arrivals over every
sink, the macro clock pins included. The latest core sink is the register
``u_tx/tp_tx_data[137]``. Release 1.3's core tree had 70.3 ps of skew,
because the clock of ``u_replay/u_sram_2`` arrived 42 ps before the mean of
its launch registers at SS; with the macro gates placed by measured arrival
every macro pin lies within 3.5 ps before and 8.2 ps after the mean of its
registers at the tree stage, and release 1.2's 48.5 ps and release 1.3's
70.3 ps came down to 25.2 ps. The insertion delays do not depend on the
period, so they hold at both speed grades.

Scan
----

After the floorplan, ``flow/scan_swap.tcl`` replaces every DFFHQN of the core,
pcie and apb domains with the SDFH of the same drive and threshold, which also
has only a QN output, so no logic changes polarity. SE goes to scan_en. A
flop's domain is found by tracing its clock pin back through buffers, gates
and test muxes to a clock port or to the rate mux's OR3 (``flow/scan_domains.tcl``).
On release 1.2's netlist 10,215 flops are swapped, the TX_HOLD register
among them. 22 flops stay out of the
chains: 19 with an asynchronous reset (the reset synchronizers and the rate
mux) and 3 on the rate mux's own source clocks. In every test mode test_mode
bypasses the reset synchronizers and holds both mux enables low, so nothing
downstream observes these flops.

``flow/scan_stitch.tcl`` runs after a first global placement. It shares ten
chains out among the domains in proportion to their flop counts, at least one
each, and orders each chain by location: a domain is cut into vertical strips
of equal flop count, one per chain, and each strip is walked in bands of 20
rows, west to east and back. Within a band the flops behind one clock gate
follow each other, at the gate's mean place, so that a shift path between
them shares its clock path down to the gate: across gates the clock paths part
early, and the derates then ask for hold buffers (design review P2). Each
flop's SI takes the previous flop's QN, and a BUFx2 on the last flop drives
``scan_out``. The chain file lists every chain from ``scan_in`` to
``scan_out``. The stitch also ties the test enable of every gate that
synthesis inferred to scan_en, so that shift clocks every flop. The macros'
gates keep theirs low.

Two rules fix the end of each chain:

- No chain ends on the first stage of a synchronizer.
- ``scan_out`` must be known after reset in functional operation, so a chain
  ends on a flop that a reset synchronizer's output reaches through gates,
  which a synchronous reset clears. The last such flop of the chain that takes
  nothing from another domain and whose output drives at most two loads moves
  to the end. 1,343 flops meet the first two conditions. The APB chain has
  none outside the synchronizer first stages, so it ends on its last flop
  that is not a first stage. The fanout condition came in release 1.3:
  release 1.2 ended two clk_pcie chains on egress FIFO read selects of fanout
  64, and repair's buffer tree on them put about 200 ps more clock-to-output
  on ``scan_out[7]`` and ``scan_out[8]``.

Once the tree is built, ``flow/scan_reorder.tcl`` orders each chain again
within its own flops. The flops on one leaf buffer follow each other, the
leaves behind one clock gate follow each other, and each group keeps the mean
place its flops had in the location order. The last flop stays last. A shift
path is a QN wired straight to the next SI, about 36 ps at FF, so a pair whose
clock paths part above the leaf needs a hold buffer for the derate on the
parted paths. In release 1.2 only 5% of chain neighbours shared a leaf, and
3,745 hold buffers stood on scan inputs. The reorder takes leaf changes along
the chains from 2,765 to 811 on release 1.2's placement, and the chain file is
rewritten to match (run record Hold buffers).

.. list-table:: Chains of release 1.3's routed layout
   :header-rows: 1

   * - Chains
     - Domain
     - Clock
     - Flops each
     - Last flop
   * - 0 to 6
     - core
     - the rate mux output
     - 1,145 (chains 2, 4 and 6: 1,146)
     - a reset-cleared register of one load, for example
       ``u_replay/sram_address[0][2]`` in chain 0
   * - 7, 8
     - pcie
     - clk_pcie
     - 1,080
     - ``u_egress_fifo/rd_select[1][3]`` and ``[2][4]``, 64 loads each
   * - 9
     - apb
     - clk_apb
     - 37
     - ``u_apb/u_acknowledge_sync/sync_out``

A load of the longest chain takes 1,146 shift cycles, 11.5 us at the 100 MHz
of scan_clk. Clock gates behind the rate mux or a test mux whose test enable
is tied low would stop the shift clock, so the stitcher connects their test
enable to scan_en: on the gated netlist the 58 gates that synthesis
inferred. The 56 FIFO gates take scan_en in the RTL.

Derived sizes and margins
-------------------------

Die and core stand as ``DIE_AREA`` and ``CORE_AREA`` in ``flow/config.mk``, so
the outline does not follow the netlist by itself. ``flow/core_size.tcl``
reports the starting utilization that a netlist gives on that core. It counts
every DFFHQN at the area of the SDFH that replaces it, so the figure already
holds the scan flops. The floorplan check and the physical targets hold the
die and the core to the figures below, which release 1.3 derives from its own
synthesis of release 1.2's RTL (``make synth``, ``build/flow/synth/utilization.txt``).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Standard cells, scan flops counted
     - synthesized gated netlist, crossing FIFO depth 7
     - 5,834.6 um2
   * - Macros
     - 4 x 16.72 x 42.0 + 4 x 8.36 x 33.6 um2
     - 3,932.5 um2
   * - Core area
     - (5,834.6 + 3,932.5) / 0.52
     - 18,783 um2
   * - Core height
     - h (2h + 2.16) = core area, since the die is 2:1 and the core is
       1.08 um inside it, then rounded to whole rows
     - 357 rows, 96.39 um
   * - Core
     - 357 rows of 0.27 um, width 2h + 2.16 um
     - 194.94 x 96.39 um (18,790 um2, 3,610 sites)
   * - Die
     - core plus 1.08 um on every side
     - 197.10 x 98.55 um (19,424.2 um2)
   * - Starting utilization
     - (cells + macros) / core
     - 51.98 %

Cell counts
~~~~~~~~~~~

The synthesized netlist has 27,624 instances, of which 8 are macros, so
27,616 standard cells (the sign-off's ``synth_cells``). The sign-off's size
check counts 27,604 of them, buffers and ties aside (``logic_cells``). The
routed layout adds hold buffers, repair buffers, the clock trees, ties and
spares: release 1.2's release run counted 40,113 placed standard cells, taps
and fill aside (``placed_cells``). Of these, 27,143 came from the netlist,
4,952 from repair and the tree, 7,114 were hold buffers, 411 ties and 493
spares.

The architecture's estimate of about 50,000 cells was made before synthesis,
from the register count (about 10,200) and the datapath width. It priced
each register with an enable multiplexer and a slice of control logic, and it
counted more, smaller gates than ASAP7 gives: the library's AND-OR and OR-AND
cells take two or three levels of simple gates into one cell. The first
synthesis gave 41,660 cells, keeping the CRC remainders in another basis took
it to 38,779, and the clock gates of release 1.2 took out the enable
multiplexers of about 8,000 registers (1,069 um2), which leaves 27,616.

Budgets of release 1.3, set from release 1.2's routed layout (the release
run of a155b36) before the first layout in the new outline:

- Routed utilization. Release 1.2's placed cells took 6,893.4 um2, which with
  the macros fills 57.6% of the new core. Halving the hold buffers (Clock
  trees and Scan give the measures, design review D1) takes off about
  300 um2, so we expect 56% to 57% after routing, against 55.6% for release
  1.0 in its own outline. Release 1.3's routed layout came to 56.3% (floorplan
  check, cells, taps and macros), with 6,539.6 um2 of cells and 2,357 hold
  buffers.
- The macro band takes 42.0 um of the 96.39 um core height. Below it the full
  core width (194.94 um) is free for the data path, 54.4 um tall.
- The south edge holds 1,037 pins at 188 nm (Pins).
- Clock trees as in release 1.2: core insertion delay 303.5 ps against
  380 ps, clk_pcie 237.0 ps against 350 ps, skew 48.5 ps against 80 ps.
- Setup uncertainty is 3% of the period (30 ps on clk_g4 and clk_pcie, 60 ps on
  clk_g3, 300 ps on clk_apb and scan_clk), and hold uncertainty 10 ps.
  Sign-off asks hold slack of +10 ps or better on top of that, in every mode
  and corner.
- SLVT cells were 3.2% of release 1.2's placed cells, against 25%.
- IR drop is allowed 14.0 mV on each rail (2% of the 0.70 V at which sign-off
  judges it). The macros' typical-only power (26 mW in all) is taken as given,
  so the figures are estimates. Release 1.2 measured 1.53% and 1.54% on the
  workload and 1.72% and 1.74% at full traffic, at the register files
  (Power grid).

Power
-----

Release 1.2 is a new layout of the same function for less power: the router's
budget asks each adapter for at least 20% less than release 1.1's 88.4 mW on
the sign-off workload, that is 70.7 mW or less, in the same footprint and with
the same pins. This section gives where release 1.1's power goes, the bound
that ideal clock gating sets, and the measures with their expected savings.
The figures come from the power report of release 1.1's release run
(``scripts/power_report.py`` on the sign-off command's power and activity
output; run record Release 1.2 power).

Where the power goes in release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the sign-off workload (the Gen4 workload run, 30,493 ns, typical corner)
release 1.1 draws 88.4 mW: 59.5 mW in the macros, 14.7 mW in flops, 8.9 mW in
combinational cells and 5.4 mW in the clock tree. 26.0 mW of the macros'
figure is the specification's fixed power per macro instance (4.0 mW for each
SRAM and 2.5 mW for each register file), which no measure changes. The rest,
33.5 mW, is almost all the macros' clock pins: their Liberty power groups give
1.345 pJ on every edge of every clock pin with no ``when`` condition, so a
macro draws 2.69 mW for each clock pin at 1 GHz whatever its enables say, and
only a stopped clock saves it.

Bound of ideal gating
~~~~~~~~~~~~~~~~~~~~~

A macro clock pin is used in the cycles where its registered enable is high
(``ce_in``, ``wen_in``, ``ren_in``). A register bank (the flops of one RTL
variable) is used at least in the cycles where one of its bits changes; the
largest share over its bits is a lower bound of its use, so the saving below
is an upper bound. A flop's clock pin draws 1.17 uW at 1 GHz (the mean of the
29 spare flops, whose outputs never change) and its share of the clock tree
0.52 uW (5.35 mW over 10,281 sinks).

.. list-table:: Share of cycles used and the saving of ideal gating, release 1.1, sign-off workload
   :header-rows: 1

   * - Clock pin or bank
     - Bits
     - Share used (largest bit)
     - Power now
     - Ideal saving
   * - Replay SRAM ``clk`` (each of 4)
     - 64
     - 0.425
     - 2.69 mW
     - 1.55 mW
   * - Hold register file ``wclk`` (each of 4)
     - 64
     - 0.834
     - 2.69 mW
     - 0.45 mW
   * - Hold register file ``rclk`` (each of 4)
     - 64
     - 0.833
     - 2.69 mW
     - 0.45 mW
   * - Crossing FIFO entries (56 banks)
     - 3,598
     - 0.016 to 0.037
     - 4.82 mW
     - 5.91 mW
   * - Ingress slot store (32 banks)
     - 2,000
     - 0.024 to 0.025
     - 2.31 mW
     - 3.28 mW
   * - Egress prefetch (4 banks)
     - 770
     - up to 0.074
     - 1.05 mW
     - 1.21 mW
   * - Flit pipeline registers without enable (replay delay, transmit and
       PCIe outputs, egress input and beat)
     - 1,280
     - 0.13 to 0.30
     - 2.28 mW
     - 1.69 mW
   * - Every other bank (319)
     - 2,617
     -
     - 4.17 mW
     - 3.85 mW
   * - **Bound**
     -
     -
     -
     - **25.7 mW** (macro clocks 9.8, banks and tree 15.9)

The bound, 25.7 mW, exceeds the 17.7 mW that the target needs, so ideal
gating could reach it; the measures below have to take about 70% of it.

Smallest bank worth a gate
~~~~~~~~~~~~~~~~~~~~~~~~~~

A gate (ICGx1) draws about 0.35 uW at 1 GHz while shut and 1.35 uW while open
with its output net (the rate mux's Gen4 gate in release 1.1). A bank of N
bits used a share d of cycles saves about 1.69 N (1 - d) - (0.35 + 1.0 d) uW.
At d = 0.5 a gate pays from two bits, at d = 0.9 from eight. Synthesis turns
every enable of 8 bits or more into a gate, and keeps the multiplexer of a
smaller one: below 8 bits the saving is at most a few microwatts a bank, and
each gate is one more sink for the tree to balance.

Measures and expected savings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Measure
     - Where
     - Expected saving (of its bound)
   * - A kit clock gate (ICGx1) in front of each of the twelve macro clock
       pins, opened only in the cycles of an access; the macro's own enables
       stay as they are
     - RTL: the SRAM and register file wrappers
     - 9.5 mW (of 9.8)
   * - A gate for each entry of each slice of both crossing FIFOs (56 gates),
       opened by the entry's load enable; test enable scan_en
     - RTL: the crossing FIFO
     - 5.0 mW (of 5.9): an entry loads in about one write cycle in seven
   * - Gates on every other enable of 8 bits or more (slot store, prefetch,
       read data, carry, APB registers and the rest), inferred by synthesis;
       test enable scan_en, tied by the scan stitch
     - synthesis
     - 4.5 mW (of about 5.5)
   * - Gates' own power, about 500 gates
     -
     - -0.5 mW
   * - **Total**
     -
     - **18.5 mW, 69.9 mW expected against 70.7 mW**

What the figures do not justify, and why:

- Swaps to a higher threshold voltage: leakage is 1.10 mW at the typical
  corner, and 1.03 mW of it is in the macros, so the cells leak 0.07 mW.
- Operand isolation and enables on the five flit pipeline registers that load
  in every cycle (1.7 mW of bound): they change what those registers hold
  between valid beats, which the rest of the pipeline reads, so each needs
  its own proof. They are left for a later release unless the first layout
  falls short of the target.

Enable timing and the gated macro clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each macro gate's enable is the registered access of its unit
(``sram_read | sram_write`` in the replay buffer, ``rf_write`` and ``rf_read``
in the egress), so it has the whole cycle less the gate's own earlier clock.
The gate latches the enable while the clock is low, so a change of the enable
after the rising edge cannot cut a pulse. Since release 1.4 each macro's gate
is placed on the tree net whose measured arrival, with the gate and the pin,
comes closest to the mean arrival of the macro's registers
(``flow/cts_repair.tcl``, Clock trees), so the macro pins arrive within a few
ps of their registers; release 1.2 hung them on copies of leaf buffers, one
gate delay (about 20 to 30 ps) after the registers. The enables kept +191.0
ps of setup at SS in func_g4 at 1.1 GHz (integration notes, Clock gate
enables). The project's clock figures count the macro clock pins as sinks,
through their gates.

The FIFO entries' gates take the registered load enable ``wr_load``, which is
one-hot over the entries of each slice; synthesis' gates take the enable terms
of their banks. In scan shift scan_en opens every register bank's gate, so
shift clocks every flop. The macros' gates keep their test enable low, since
no macro is on a chain. Their enables come from access registers that are on
the chains, so in shift a macro is clocked whenever the shifted bits ask for
an access. Each gate opens when either of its two access flops holds a one,
so with random shift data that is about three quarters of the cycles
(release 1.1 clocked it in every shift cycle). The macros hold no test
state, so this only costs shift power.

Power at the faster speed grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's power check runs the locked testbench's Gen4 workload, whose
clk_pcie runs at 1.0 GHz; run at 909.1 ps the bench's own throughput check
fails (8.792 cycles a flit at the 1.0 GHz switch port), so the power check
runs in the mode func_g4_1g0. At 1.1 GHz the workload does the same work in
each cycle, so each net toggles as often per cycle and every dynamic term
grows with the clock, the macros' stated 4.0 and 2.5 mW included, while
leakage does not. ``scripts/speed_grade_power.py`` (``make
speed-grade-power``) therefore takes the sign-off's figures at 1.0 GHz and
gives leakage plus 1.1 times the rest, held to 77.8 mW (release 1.2's
70.7 mW goal scaled with the clock), and the static IR drop times 1.1, an
upper bound, since no current in the grid grows by more than the clock
ratio. The sign-off's own goal holds the 1.0 GHz workload to 70.7 mW, which
keeps the scaled figure under 77.8 mW.

RTL freeze and changes
----------------------

The RTL was frozen for release 1.0, whose base layers went to masks. Two
changes have been made since. Release 1.1 added, at chip integration's
request, the transmit hold (CONTROL at 0x044, STATUS bit 20) and the ID
revision 0x50544102, in metal only on the spare cells of release 1.0, so the
RTL is written the way the patch builds it. Release 1.2 is a new layout for
lower power, and its RTL adds clock gates with no change of function,
registers or ID. Each of its changes has the power report of release 1.1
(section Power, run record Release 1.2 power) as its reason:

- Each macro wrapper puts a clock gate (ICGx1, sized up in the layout) in
  front of each macro clock pin: the SRAM's clock and the register file's
  write and read clocks, 12 in all. The unit opens it with the registered
  access (``sram_read | sram_write`` in the replay buffer, ``rf_write`` and
  ``rf_read`` in the egress), and the macro's own enables are unchanged.
  Reason: 33.5 mW of release 1.1's 88.4 mW is the macros' clock pins, drawn on
  every edge, of which 9.8 mW falls in cycles without an access.
- Each entry of each slice of both crossing FIFOs has a gate on its load
  enable ``wr_load``, with scan_en as test enable, in place of the entry's
  enable multiplexer (56 gates). Reason: the 3,598 entry flops drew 4.8 mW,
  and an entry loads in about one write cycle in seven. Synthesis does not
  gate them itself, because the crossing bounds start at the entries.
- The crossing FIFOs take scan_en, so that their gates are open in shift.

Release 1.3 changed no RTL. Release 1.4, the faster speed grade, changes
none either: synthesized and placed at 909.1 ps, the only failing class at
global placement was the transport port input ``tp_tx_credit`` into
``u_tx/credit`` (4 endpoints, -45.0 ps at SS in func_g4), which the
placement's own sizing closed (+11.8 ps after repair); every other class
(CRC trees, macro paths, crossing FIFOs, rate mux and gate enables, scan
outputs) kept more than 50 ps (run record Release 1.4). So no register was
added at a port, no CRC stage was split and no macro output was registered,
and the locked bench's 8 cycles a flit and 5 cycles from NAK to the first
replayed beat stand unchanged.

Release 1.1's notes on its change follow. In release 1.2 the TX_HOLD register
is an ordinary scan flop, in chain 2 of the layout, since the layout is new.

- The TX_HOLD register is in the core domain and takes the synchronized core
  reset synchronously, like every other control register, because the spare
  flop (DFFHQNx1) has no reset pin. In release 1.1 it is on no scan chain.
- The hold masks the three requests of the pick (resync, replay, new flit)
  before their priority is resolved, so that a control packet is not blocked
  by a held flit.
- TX_HELD reads registers of release 1.0: the valid and body bits of the
  access stage, and the valid bit and kind bit 1 of the SRAM stage, whose body
  bit synthesis had removed. Kind bit 1 is set exactly on one-beat packets.
- The read data for ID, CONTROL and STATUS bit 20, and the error of an access to
  0x044, change only in a cycle in which the core side answers an access.

Release 1.1 patch plan
~~~~~~~~~~~~~~~~~~~~~~

The patch is a stage of the flow, ``flow/eco.tcl``, run on release 1.0's routed
database. It finds every spare and net by name, uses only spare cells and their
ties, and adds, removes, moves or resizes no cell. It stops with an error on a
missing net or instance, on a spare that is already used, and on a load that is
not on the net it is moved from.

The new RTL synthesizes to one more register (``u_counters.tx_hold``), and its
other changes are cones of the pick, the answer registers and the read and
write decode. The nets of release 1.0 carry the names that synthesis gave them
(``_12406_``), so the net that carries each needed signal was found by
simulating the routed netlist and the RTL from the same random register states
(``make eco-points``, ``scripts/eco_points.py``). A net found this way is a
candidate only, and the patched netlist is then proved equal to the new RTL.

.. list-table::
   :header-rows: 1

   * - Function
     - Built from
     - Spares (group)
   * - TX_HOLD register and its data input, ``rst_n & (write ? reg_wdata[0] : TX_HOLD)``
     - the answer of the word-17 write decode, ``reg_wdata[0]``, the core reset
     - DFFHQNx1, INVx2 (56); AO22x1, NOR2xp33 (52)
   * - Write to word 17 with ``reg_strb[0]``
     - the existing partial decodes of ``reg_addr`` (bits 3:2, 9:6, 11:10 and
       5:4), the write access and ``reg_strb[0]``
     - NOR2xp33, NAND2xp5, INVx2 (55); NAND2xp5, NOR2xp33 (56)
   * - Read of word 17 and its error
     - ``reg_valid`` and the same decodes
     - NAND2xp5, NOR2xp33 (51); AO22x1 (55)
   * - ID bits 0 and 1, CONTROL bit 0
     - ``reg_valid & word 0`` (an existing net) at the data inputs of
       ``answer_data[0]`` and ``[1]``
     - XOR2xp5 (55); XOR2xp5, AO22x1 (56)
   * - STATUS bit 20
     - ``reg_valid & word 2`` and TX_HELD at ``answer_data[20]``
     - AOI21xp5 (56); AO22x1 (51)
   * - TX_HELD
     - the access stage's valid and body bits and the SRAM stage's valid and
       kind bit 1, and TX_HOLD
     - NOR2xp33, OAI21xp5, AOI21xp5 (44)
   * - Hold of the pick
     - ``flit_valid`` at its two loads (the resync and new-flit requests),
       the credit test at its two loads (replay and new-flit starts), and the
       replay request at the control packet's gate
     - AO22x1 (44); AO22x1, NAND2xp5 (45)

The pick's gates stay off the NAK path. Masking the replay request itself would
put a spare gate between the replay count and every start, where the
release 1.0 layout has about 100 ps of setup slack at SS. The credit test comes
from registers and has about 300 ps.

The answer registers change only in a cycle with ``reg_valid``, because every
new term at their data inputs contains it, so they keep their own value
otherwise. After the patch, ``make eco`` runs incremental global routing and a
detailed route of the touched nets, then the flow's final report and GDS merge,
each stage saved in its own database.

Derivative part
---------------

The router's second product takes a derivative of the block with fewer SRAM
instances, since each instance in the chip carries its own test collar,
repair and clock pin. The derivative keeps the replay buffer's 32 flits in two
fakeram_256x128 single-port SRAMs (256 words of 128 bits, 16.72 by 84.0 um,
every pin on the long west side on M4) in place of four fakeram_256x64. The
hold buffer stays in four fakeregfile_128x64, so the derivative has six macros
and the same bits. Function, ports, register map, ID (0x50544102), cycle counts
and both speed grades are release 1.4's, and the chip takes it in release
1.4's outline with the same pins and pin order. The released eight-SRAM part
stays the default build.

Both parts are built from one RTL and one flow. ``pta_replay`` takes the
organization as its parameter ``SRAMS`` (4 or 2), and the derivative is
synthesized and simulated with ``PTA_REPLAY_2X128`` defined, which sets it.
The SRAM instances are chosen by that define rather than by a generate block,
because a generate block puts them one scope deeper (``genblk1``), which
renames the released part's macros and clock gates in the netlist and would
move its routed layout. With the define absent, the released part's
synthesized netlist is byte for byte release 1.4's.

.. list-table:: Replay memory organization
   :header-rows: 1

   * - Part
     - SRAMs
     - Bits of a beat
     - Bytes of a beat
     - Address
   * - Released
     - ``u_replay/u_sram_0`` to ``u_sram_3``, fakeram_256x64
     - ``64i`` to ``64i+63`` in SRAM ``i``
     - ``8i`` to ``8i+7``
     - ``{slot, beat}``
   * - Derivative
     - ``u_replay/u_sram_0`` and ``u_sram_1``, fakeram_256x128
     - ``128i`` to ``128i+127`` in SRAM ``i``
     - ``16i`` to ``16i+15``
     - ``{slot, beat}``

Slot ``s`` is at addresses ``8s`` to ``8s+7`` in every SRAM of both parts, so
each access still reaches every SRAM at one address, and a beat is split only
by bytes.

What changes in the replay unit:

- Two lanes instead of four. Each lane keeps its own copy of the access
  registers (``sram_read``, ``sram_write``, ``sram_address``) and of
  ``read_late``, so a register copy drives the pins of one SRAM only.
- Each SRAM has its own clock gate (``pta_sram_256x128``), opened by its lane's
  ``sram_read | sram_write`` exactly for the edge of an access, as in the
  released part. One gate now clocks 128 bits of every word. The gate drives a
  single macro clock pin of the same capacitance (0.025 pF in the Liberty
  view) as a 256x64's, so its load does not change.
- The derivative has ten macro clock pins (two SRAMs, four register files with
  a write and a read clock each), against twelve.

What does not change:

- The access schedule. New beats are written and replayed beats read in the
  address stage, at most one access a cycle, and the two kinds of access never
  meet in one cycle (the same assertion holds on both parts). A single port
  per SRAM therefore serves exactly as before.
- The read path. The SRAM gives read data one cycle after the access, as the
  256x64 does (the two Liberty views have the same timing tables), and the
  same output mux takes either the SRAM's data or the new beat's delayed
  copy. No pipeline stage is added or removed (only the two dropped lanes'
  copies of the access registers go), so the NAK still reaches the first
  replayed beat in 5 core cycles with the output idle and credited, and a
  flit still takes 8 cycles. Each SRAM's read data now runs across half the
  south edge instead of a quarter, so this rests on the derivative's own
  timing at 909.1 ps, measured by path class at global placement and signed
  off on its layout (run record Derivative floorplan).
- ACKs, NAKs, the replay timer, the 32-slot window and the slot kinds, which
  live in registers outside the SRAMs.

The replay pipeline is therefore the one that the pipeline model of the
Protocol model check section describes, stage for stage, and that model is
not changed for the derivative. Only the width of each SRAM differs, which the
model does not represent.

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative has the released part's outline, pins and core, and six
macros, which ``flow/floorplan_derivative.tcl`` places by cell name.

- ``u_replay/u_sram_0`` (bytes 0 to 15) stands against the west edge of the
  core, mirrored so that its pin column faces east, and ``u_sram_1`` (bytes
  16 to 31) against the east edge, unmirrored, with its pins facing west.
  Each faces the half of the south edge whose byte lanes it holds. Their
  lower left corners are at x 1.112 and 179.280 um, which centres each pin
  column on an M5 track.
- Both stand flush with the north edge of the core (y 13.44 to 97.44 um), so
  about 10 um of rows under each SRAM's halo stay open to standard cells.
  The read data pins are the lowest of the pin column (y 13.4 to 50.0 um),
  nearest the south edge.
- Register file ``i`` is centred on quarter ``i`` of the core and moved onto
  its supply window and out of an SRAM's pin channel where needed (x 27.928,
  70.120, 118.792 and 160.840 um, y 63.84 um, all R0).
- A gap under 20 um between two macros holds a soft placement blockage from
  the foot of the register file to the top of the core.
- The eight registers of ``u_tx/credit`` are kept in a placement region of
  x 147.28 to 169.28 um and y 1.08 to 25.0 um, beside the ``tp_tx_credit``
  pin. That input arrives 550 ps into the cycle at the east end of the south
  edge, and SRAM 1 covers the area north of that end, so unguided placement
  put the counter 83 um from the pin and missed setup by 20.3 ps at SS.

The SRAMs stand at the ends of the core because in the middle of each half,
or back to back at the centre, each became a wall inside the standard-cell
area, and the traffic between its two sides overflowed the global routes in
the 10 um strip under it (run record Derivative floorplan). Two
fakeram_256x128 cover the same area as four fakeram_256x64, so the starting
utilization stays at the released part's.

The derivative uses the released part's power grid, with fakeram_256x128 in
the macro grid in place of fakeram_256x64. The M5 straps cross each SRAM
every 5.4 um and drop onto its M4 rails, three straps of each net across its
width, and the M7 straps, and so the feed points where the chip's M8 straps
cross them, are the released part's.

Power of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

A 256x128 access moves the bits of two 256x64 accesses, so the derivative's
SRAM is taken at 8.0 mW at 1.0 GHz for static IR drop, the specification's
4 mW for a 256x64 for the same bits in each access. This is an estimate, as
the 256x64 figure is, since the kit's SRAM views are abstracts with a
typical corner only. The six macros then draw 26 mW, the same as the
released part's eight (4 x 4 + 4 x 2.5 mW), and over the same SRAM area
(2 x 16.72 x 84.0 um against 4 x 16.72 x 42.0 um), but in two places instead
of four. At 1.1 GHz the figures scale to 8.8 and 2.75 mW. The derivative's
sign-off configuration sets 8.0 mW for fakeram_256x128, and its power and
IR-drop targets are the released part's (70.7 mW at 1.0 GHz, 77.8 mW at
1.1 GHz, 2% a rail).

Verification of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every check of the released part runs on the derivative as well, built with
the same make targets and ``PART=derivative``: the locked testbench on its
RTL and netlists (with ``PTA_REPLAY_2X128`` defined for the simulator), the
replay unit testbench for both organizations with its mutants, equivalence of
RTL and netlist, crossings, the four-state reset run, scan shift through every
chain and the rate switch run, CI's flow through global placement with its
early sign-off, and the whole sign-off in its own configuration, with the
floorplan check's six-macro variant. The block holds no memory test collar in
either part. Collars and repair belong to the chip's memory plan, which
counts one for each SRAM instance, and that count is what the derivative
cuts.

Protocol model check
--------------------

The link protocol and the replay pipeline are checked with two Murphi models in
``model/``, run by ``make model`` (the rumur checker, two threads, its C compiled
with ``-O2 -mcx16``). ``make -C model mutant`` plants each fault listed below in
turn and fails unless the named error is found. A run that ends without a
verdict, times out or crashes fails.

The link model (``pta_link.m``) holds two adapters, one sending flits and one
receiving them, joined by an in-order transport of two packets each way. Any
packet can be lost (a bad HEC drops it whole) and any flit can fail its CRC on
its own. It has the framer's expected number, the replay buffer, the replay
timer as a timeout that may fire at any moment, the resync request and echo,
the receiver's expected number with its NAK state, and a core reset of either
end with the other end left running. The switch port can renumber its flits
once, one number forward or back. The model checks:

- ownership: a slot is freed only after its flit was delivered, or while the
  receiver is restarting;
- data and order: every delivered flit is the next one from the switch port,
  unless a resync that moved the expected number (EG_RESYNC) or a receiver
  restart came first;
- unexpected messages: no ACK or NAK carries a number that was never sent, and
  a NAK outside the window comes only after a receiver reset;
- progress: deadlock detection, and a liveness property that a delivery is
  always reachable.

A second run of the link model adds the transmit hold of each end and leaves
out the core resets. The sending end can be held twice and released at any
moment. While it is held, no resync request, replay or new flit starts, but
NAKs and timer expiries are still taken, and the timer rests while a replay
waits for the release. The receiving end can be held at any moment and then
stays held. Its hold stops only flits of the other direction, so its ACK, NAK
and echo still go out.

The pipeline model (``pta_replay_pipe.m``) is cycle by cycle. It has the SRAM
address register, the SRAM read data (or the new beat beside it), the read
register and the tp_tx register, the NAK path (tp_rx register, header decode,
replay start at the next packet boundary), the transmit credit counter, the
replay pointer, ACKs of the oldest flit, and TX_HOLD, which the router can set
twice and clear between any two cycles. New beats are written and replayed
beats read in the address stage only, and the hold masks the replay and
new-flit requests there. It checks that:

- no cycle both reads and writes the SRAM, and a replayed beat equals the one
  written;
- packets leave whole and new flits in order;
- a replay resends the flits from the NAK's number in order before any new
  flit, and no replay starts on a freed slot;
- no beat leaves without credit;
- once TX_HELD has been seen, no flit beat is ahead of tp_tx until the hold is
  cleared;
- with the hold off, the first replayed beat is on tp_tx at most 6 cycles after
  a NAK that meets an idle, credited output.

Transmit hold
~~~~~~~~~~~~~

The link model has no timing, so every send can already wait any number of
steps. A hold that only keeps back resync requests, replays and new flits, and
keeps what the NAKs and the timer decided, reaches no protocol state that the
same model without holds cannot reach. Ownership, order and the checks on
unexpected messages therefore cannot fail through the hold, and the hold run
adds the progress side:

- A held sending end delivers nothing, so its release is always enabled and a
  held state is never a deadlock. In a variant where the last hold has no
  release, the run stops at once with a deadlock (66 states).
- After the last release, a state that cannot progress is still a deadlock
  (planted fault link 4 with holds).
- Flits still reach a receiving end that stays held, because its control
  packets are not held (planted fault link 9).

The timing of the hold, at the pick of a given cycle and against TX_HELD, is
checked in the pipeline model.

Sizes and results
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Model
     - Sizes
     - States
     - Run time
   * - pta_link
     - window 2, 8 numbers, 2 packets each way, 1 renumbering, 1 core reset
       of each end
     - 3,480,777
     - 198 s
   * - pta_link with holds
     - as above without core resets, 2 holds of the sending end, 1 of the
       receiving end
     - 689,480
     - 39 s
   * - pta_replay_pipe
     - 3 beats a packet, 3 slots, 6 numbers, 6 credits, 2 holds
     - 1,834,203
     - 94 s

All three pass. The times are from one ``make model`` with other jobs loading
the machine, which took 878 s in all. The seventeen planted faults run on one
thread each, and most of their time goes to the three liveness faults (link 6,
8 and 9 with 2.4, 2.5 and 0.7 million states, 185, 173 and 61 s). With core
resets as well, the link model with a hold of each end has 20.9 million states
and took 969 s on four threads, so the hold run leaves them out.

The link model uses eight numbers because with four, a stale ACK after a
receiver reset aliases to a number ahead of the window, which 1024 numbers and
a window of 32 never do. Each state is turned so that the switch port's number
lies in the first window, which keeps every slot and removes states that differ
only by that turn. The checker's own fields (flit identities and restart flags)
are marked in the model.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

- The other traffic direction. ACK, NAK and echo travel as their own packets,
  so the choice of which header carries them is not checked.
- Flits of kind 1, the 16-cycle ACK limit, REPLAY_TIMEOUT values, the rate
  change and the hold buffer (a commit counts as a delivery).
- More than one renumbering and one core reset of each end in a run. Unbounded
  resets with 8 numbers let lost flits wrap the numbering, which 1024 numbers
  do not allow in practice.
- In a run where the switch port renumbers and either end is reset, a lost flit
  can take the number that the receiver expects, so no resync counts it. Such
  runs are held to the ownership and progress checks only.
- In the pipeline model, NAKs name the oldest flit or the one after it, ACKs
  free only the oldest, a flit is either wholly in the ingress delay line or
  absent, and headers are not built.
- A core reset under the hold, a release of the receiving end's hold (which
  changes nothing that the model carries) and more than two holds of the
  sending end.
- The order of the pick in the link model, where any send that is allowed may
  go first. The pipeline model has no resync requests and no control packets,
  so control packets under the hold are checked only in the link model,
  without timing, and the 16-cycle ACK under the hold is not checked.
- The APB side of the hold. TX_HOLD changes between two cycles, and TX_HELD is
  taken from the pipeline registers.
- In the link model the timer may expire at any moment and restarts a lost
  replay, so a hold that drops the replay kept under it is found only by the
  pipeline model. Planted in the link run with holds, that fault ran clean
  (790,568 states).

Rules we had to decide
~~~~~~~~~~~~~~~~~~~~~~

The models follow these rules, which the RTL and the testbench must share.

- ACK and NAK numbers are taken at send time: an ACK carries ``E - 1`` and a NAK
  carries ``E``.
- When several fields are due, the echo goes first, then the NAK, then the ACK.
  A NAK also settles a due ACK.
- A commit clears a NAK that is due but not yet sent.
- A resync request clears the NAK lock and any NAK not yet sent. A second
  request before the echo leaves replaces the due echo's number.
- An echo that arrives while no resync waits, or with another number, is
  ignored.
- A NAK numbered with the next new flit frees every outstanding flit and stops
  a running replay.
- An ACK that frees the flit at the replay pointer moves the pointer to the
  oldest flit still outstanding, so a freed slot is never replayed. A replay
  packet that has started finishes from its slot, which cannot be rewritten
  before the access stage moves on.
- The replay timer runs while a resync waits for the buffer to empty and
  while the request waits for its echo. While the request waits, the buffer is
  empty, so an expiry replays nothing and only makes a repeat of the request
  due.
- A receiver with no expected number takes it from the first flit with a good
  HEC and then handles that flit as numbered ``E``, so a bad CRC gives NAK
  ``E``.
- A packet's whole length is taken from the credit counter when the packet is
  picked in the access stage. Taking credits beat by beat at tp_tx lets a
  second packet start on credits that the beats in the pipeline still need.
- A NAK that reaches the access stage during a packet waits in the replay
  start register, and a newer NAK replaces it.
- After a receiver reset, delivery can repeat or skip flits until two flits are
  delivered in order. This is the link restart of the Resets section, and
  such losses are not counted.

Three rules were added because the model found the specification unsafe
without them:

- A NAK whose number is neither outstanding nor the next new number can only
  come from a receiver that restarted behind the window, and no replay can
  serve it. The transmitter drops every outstanding flit, and its next flit
  starts a resync as after a core reset.
- The receiver's NAK lock is released when REPLAY_TIMEOUT core cycles pass
  after the NAK without a commit, so the next flit ahead of ``E`` or with a bad
  CRC makes a new NAK.
- After a core reset, the first resync request leaves no earlier than 512 core
  cycles after the release (the reset value of REPLAY_TIMEOUT), which must
  exceed the round trip of the link. Every packet in flight and every echo
  already due has then arrived.

Counterexamples
~~~~~~~~~~~~~~~

Faults of the specification:

- Receiver restart behind the window. Flits ``n`` and ``n+1`` are committed
  and ACK ``n+1`` is on its way back. The replay timer resends ``n``, the
  receiver is reset and takes ``E = n`` from the replayed flit (delivering it
  twice), and ACK ``n+1`` then frees both flits. The receiver NAKs ``n+1``, the
  transmitter ignores a NAK outside its window, every later flit is ahead of
  ``E``, and the link stalls for ever. Bench test: reset the bench's far-end
  receiver after it has ACKed two flits while the adapter replays on its
  timer, with that ACK delivered after the reset. The adapter must send a
  resync and traffic must resume.
- Lost NAK behind the window. With only the first rule above, a lost NAK
  leaves the receiver locked while every flit is dropped. Bench test: after a
  restart of the adapter's receiver, drop its first NAK. The NAK must be sent
  again after REPLAY_TIMEOUT cycles.
- Stale echo after a sender reset. The adapter repeats a resync request,
  takes the first echo, sends flit ``r`` and is reset. The switch port sends
  ``r`` again, and the far end's second echo of ``r`` answers the new request
  before the far end has seen it. The following ACK then names a flit never
  sent, and the transmitter can free a flit that was never delivered. Bench
  test: reset the adapter just after an echo while a second echo of the same
  number is held in the far-end model. The first request after the reset must wait
  REPLAY_TIMEOUT cycles, and the scoreboard must see no uncounted loss.

Planted faults, each found with the error named in ``model/Makefile``:

.. list-table::
   :header-rows: 1

   * - Model and fault
     - Error found
     - Bench test
   * - link 1: an ACK frees one slot too many
     - slot freed before delivery
     - STATUS outstanding count against the scoreboard after every ACK
   * - link 2: the flit follows the request without waiting for the echo
     - slot freed before delivery
     - drop the first resync request, and no flit may leave before an echo
   * - link 3: a replay reads the newest slot
     - flit lost or repeated
     - compare every replayed flit with the original, byte for byte
   * - link 4: no replay timer
     - deadlock
     - drop the only NAK, and the replay must start on the timer
   * - link 5: the receiver ACKs ``E`` instead of ``E - 1``
     - ACK of a number never sent
     - check every ACK field on tp_tx against the committed flits
   * - link 6: no recovery from a NAK outside the window
     - liveness
     - as the receiver restart case above
   * - link 7: no wait before the first request after a reset
     - ACK of a number never sent
     - as the stale echo case above
   * - link 8: the NAK lock never expires
     - liveness
     - as the lost NAK case above
   * - pipeline 1: new beats written at the tp_tx stage
     - SRAM read and write in one cycle
     - NAK at each beat of a new packet, with the SRAM wrapper assertion
   * - pipeline 2: credits taken beat by beat at tp_tx
     - beat sent without credit
     - tp_tx_credit given exactly 8 beats at a time under back-to-back packets
   * - pipeline 3: a replay does not skip a slot freed by an ACK
     - replay of a freed slot
     - ACK during a replay that frees the flit at the replay pointer
   * - pipeline 4: a NAK starts the replay inside a new packet
     - replayed beat differs
     - NAK on each beat of a new packet, and every packet on tp_tx whole
   * - link 4 with holds: no replay timer
     - deadlock after the last release
     - as link 4
   * - link 9: the hold also stops ACK, NAK and echo
     - liveness
     - holds on a busy link, with far flits ACKed, a bad far flit NAKed and a
       far resync request echoed under the hold
   * - pipeline 5: the hold stops a packet that has started
     - packet cut on tp_tx
     - holds written at random points of a busy link, some in a cycle that
       starts a packet, and every packet on tp_tx whole
   * - pipeline 6: the hold does not mask the replay request
     - flit beat behind TX_HELD
     - NAKs under a hold, and no flit beat on tp_tx after STATUS shows TX_HELD
   * - pipeline 7: the hold drops the replay that a NAK started
     - new flit ahead of an owed replay
     - a timer expiry and two NAKs under one hold, and the replay from the
       last NAK first after the release
