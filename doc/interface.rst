Nathdwara-PTA interface
=======================

Every port of ``pta`` is listed below with its clock. The transport interface
runs on the core clock, which is clk_g4 in Gen4 mode and clk_g3 in Gen3 mode,
so the crossbar gets that clock at the boundary. All bit numbers are little
endian. Formats and protocol rules are in the specification (Nathdwara-PTA
specification, Data formats and Link protocol).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - clk_g4, clk_g3
     - in
     - 1
     -
     - core clock sources for Gen4 (1.0 GHz) and Gen3 (500 MHz)
   * - clk_pcie
     - in
     - 1
     -
     - switch-port clock, 1.0 GHz
   * - clk_apb
     - in
     - 1
     -
     - APB clock, 100 MHz
   * - scan_clk
     - in
     - 1
     -
     - shift clock, 100 MHz
   * - rst_core_n, rst_pcie_n, rst_apb_n
     - in
     - 1
     - asynchronous
     - domain resets, active low
   * - rate_sel
     - in
     - 1
     - asynchronous
     - 1 selects Gen4, 0 Gen3
   * - test_mode, scan_en
     - in
     - 1
     - static
     - 0 in functional modes
   * - scan_in, scan_out
     - in, out
     - 10
     - scan_clk
     - scan chains
   * - pcie_rx_valid, pcie_rx_sof
     - in
     - 1
     - clk_pcie
     - flit beat from the switch port, first beat marked by sof
   * - pcie_rx_data
     - in
     - 256
     - clk_pcie
     - flit beat
   * - pcie_rx_ready
     - out
     - 1
     - clk_pcie
     - a beat transfers when valid and ready are both high
   * - pcie_tx_valid, pcie_tx_sof
     - out
     - 1
     - clk_pcie
     - flit beat to the switch port
   * - pcie_tx_data
     - out
     - 256
     - clk_pcie
     - flit beat, zero while pcie_tx_valid is low
   * - pcie_tx_ready
     - in
     - 1
     - clk_pcie
     - a beat transfers when valid and ready are both high
   * - tp_tx_valid, tp_tx_sop
     - out
     - 1
     - core
     - packet beat to the crossbar, first beat marked by sop
   * - tp_tx_data
     - out
     - 256
     - core
     - packet beat, zero while tp_tx_valid is low
   * - tp_tx_credit
     - in
     - 1
     - core
     - one beat of credit for tp_tx
   * - tp_rx_valid, tp_rx_sop
     - in
     - 1
     - core
     - packet beat from the crossbar
   * - tp_rx_data
     - in
     - 256
     - core
     - packet beat
   * - tp_rx_credit
     - out
     - 1
     - core
     - one beat of credit for tp_rx
   * - tp_rate_gen4
     - out
     - 1
     - core
     - the rate in force, 1 for Gen4
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1
     - clk_apb
     - APB4 control
   * - apb_paddr
     - in
     - 12
     - clk_apb
     - byte address, bits 1:0 ignored
   * - apb_pwdata, apb_prdata
     - in, out
     - 32
     - clk_apb
     - write and read data
   * - apb_pstrb
     - in
     - 4
     - clk_apb
     - byte strobes
   * - apb_pprot
     - in
     - 3
     - clk_apb
     - ignored
   * - apb_pready, apb_pslverr
     - out
     - 1
     - clk_apb
     - transfer end and error

The transport strobes are one beat or one credit per cycle. ``tp_tx_valid`` is
high for every beat of a packet, on consecutive cycles. ``tp_rx_valid`` may have
gaps between packets and inside them.

Registers
---------

The registers live in the core domain and are reached from APB through a
request and acknowledge handshake, so ``apb_pready`` stays low for a few cycles
of both clocks. An access to an address not listed ends with ``apb_pslverr``
high, reads zero and changes nothing. Writes to read-only registers are
ignored without an error.

The APB side sees a core reset through synchronizers on clk_apb, so an access
near a core reset ends as follows:

- At the first two clk_apb edges after ``rst_core_n`` is asserted, an access
  that the core served before the reset can still end without error. From the
  third edge on (the fourth when the assertion falls within the capture window
  of the first edge), every access ends with ``apb_pslverr`` high, reads zero
  and changes nothing.
- After the release, clk_apb edges are counted from the release of the
  synchronized core reset, two core clock edges after ``rst_core_n`` rises
  (one edge later when that release falls within the capture window of the
  first edge). An access phase first seen at edges 1 to 4 ends with
  ``apb_pslverr`` high, reads zero and changes nothing. One first seen at
  edge 5 is served one clk_apb cycle late, and from edge 6 on accesses are
  served with the usual latency.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x50544102
     - block identifier (revision 2, release 1.1)
   * - 0x004
     - REPLAY_TIMEOUT
     - RW
     - 0x00000200
     - bits 15:0, the limit in core cycles of the replay timer, which also
       paces the resync requests, and of the receiver's NAK lock. 0 stops
       them. Its reset value also sets the wait before the first resync
       request after a core reset (Nathdwara-PTA specification, Transmit
       scheduling). A write takes effect when a count next restarts, for the
       replay timer, the resync requests and the NAK lock alike. A write of 0
       stops the replay timer and the resync requests at once, but a NAK lock
       that is counting is still released at the end of its count. A write to
       a stopped count starts it at once. The value must exceed the round
       trip of the link by at least 5 core cycles, counted from the first
       beat of a flit on ``tp_tx`` to its ACK on ``tp_rx``.
   * - 0x008
     - STATUS
     - RO
     - 0x00000001
     - see below
   * - 0x010
     - ING_CRC_ERR
     - RC
     - 0
     - flits from the switch port with a bad CRC, counted when the framer's
       check of the flit ends
   * - 0x014
     - ING_SEQ_DISC
     - RC
     - 0
     - sequence discontinuities from the switch port, counted when the framer
       has checked the flit, before the resync that the flit starts
   * - 0x018
     - ING_CUT
     - RC
     - 0
     - flits from the switch port cut by a reset or an early sof
   * - 0x01C
     - TX_NAK
     - RC
     - 0
     - NAKs taken by the transmitter that name an outstanding flit or the
       next new number, which is 0 until the first flit after a core reset
   * - 0x020
     - TX_REPLAY
     - RC
     - 0
     - replays started, by NAK or timer
   * - 0x024
     - TX_TIMEOUT
     - RC
     - 0
     - replay timer expiries
   * - 0x028
     - EG_HEC_ERR
     - RC
     - 0
     - packets dropped for a bad HEC
   * - 0x02C
     - EG_CRC_ERR
     - RC
     - 0
     - expected flits dropped for a bad CRC
   * - 0x030
     - EG_SEQ_ERR
     - RC
     - 0
     - flits dropped because they were ahead of the expected number
   * - 0x034
     - EG_DUP
     - RC
     - 0
     - duplicate flits dropped
   * - 0x038
     - EG_INGRESS_FLAG
     - RC
     - 0
     - flits delivered with the ingress error kind
   * - 0x03C
     - EG_RESYNC
     - RC
     - 0
     - resync requests that moved the expected number
   * - 0x040
     - RATE_SWITCH
     - RC
     - 0
     - rate changes completed, the switch to Gen3 after a core reset included
   * - 0x044
     - CONTROL
     - RW
     - 0
     - bit 0, TX_HOLD: no new flit, replay or resync request starts on
       ``tp_tx`` while it is 1. Other bits read zero and ignore writes.

Counters (RC) are 16 bits wide in bits 15:0 and read zero above. They saturate
at 0xFFFF. A write with any strobe set clears a counter. The framer ends the
check of a flit only after the flit ahead of it has been passed on to the
transmitter or dropped, so ING_CRC_ERR and ING_SEQ_DISC count a flit that
queues behind a resync only after that resync.

STATUS holds the rate in force (bit 0, equal to ``tp_rate_gen4``), a rate change
in progress (bit 1), a resync waiting for its echo (bit 2), the receiver's
expected number being valid (bit 3), the number of outstanding flits in the
replay buffer (bits 9:4, 0 to 32) and the receiver's expected number (bits
19:10).
TX_HELD (bit 20) is 1 while TX_HOLD is 1 and no beat of a flit packet (new
or replayed) is left in the transmitter ahead of ``tp_tx``. It rises in the cycle
that the last beat of the last such packet is driven on ``tp_tx``, so a read that
returns it is answered after that beat has left. One-beat packets (control
packets and resync requests) are not counted, so TX_HELD does not mean that
``tp_tx`` is idle. While a replay or a resync request waits for the release,
TX_HELD stays 1.

A write to CONTROL takes bit 0 when ``apb_pstrb[0]`` is set, and is ignored
without an error otherwise. A core reset clears TX_HOLD. Addresses from 0x048
up end with ``apb_pslverr``.

Transmit hold
-------------

The router sets TX_HOLD to stop this adapter's flit output at a packet
boundary without a reset, before it re-routes the crossbar or changes the rate,
and then polls STATUS until TX_HELD is 1. A packet that has started completes.
From the end of the APB write on (``apb_pready`` high), no flit, replay or
resync request packet starts until TX_HOLD is written to 0 again.

The hold stops flits, not the link. Control packets still start whenever an
ACK, NAK or echo becomes due, also after TX_HELD is 1, for as long as packets
arrive on ``tp_rx``. Before the crossbar route of this port is changed, the far
adapter's transmitter must therefore be held too, and its last flit
acknowledged, so that no control packet of this adapter is left to send. The
integration notes give the sequence.

Control packets still go out while the hold is on, so an ACK, NAK or echo that
is due is sent as a one-beat control packet even though flits are waiting. An
ACK is sent as soon as it has been due for 16 cycles, because no flit can carry
it. The far end's replay buffer therefore keeps draining, and its NAKs and
echoes are answered.

Nothing else changes in the receive direction (``tp_rx`` to ``pcie_tx``). The
replay timer follows its usual rules, so it rests while a replay waits, and it
can expire at most once during a hold unless a resync is waiting for its echo. New flits wait in the ingress, whose buffer fills,
so ``pcie_rx_ready`` falls and holds back the switch port. Credits from
``tp_tx_credit`` are still counted. Writing TX_HOLD to 0 lets the scheduler pick
again at the next packet boundary, in its usual order: a resync request, then a
replay, then new flits.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - NAK during a new packet
     - The packet completes. The replay starts at the next packet boundary and
       includes that packet.
   * - NAK during a replay
     - The packet in progress completes and the replay restarts from the new
       number.
   * - NAK while the output is idle and credited
     - The first replayed beat is on ``tp_tx`` at most 8 core cycles after the
       NAK beat is on ``tp_rx``.
   * - Replay timer expiry during a packet
     - The packet completes, then the replay starts from the oldest outstanding
       flit.
   * - ACK and NAK for one header
     - A header has one ack code. A NAK ``n`` also acknowledges every flit
       before ``n``. When an echo and a NAK are both due, the echo goes first.
   * - ACK or NAK during a resync
     - Ignored until the echo arrives. A far end sends a NAK only in answer to
       a flit, so none arrives between the echo and the flit that the request
       numbers. The answer to one there is not specified.
   * - NAK outside the window during a packet
     - The packet completes. Every outstanding flit is dropped at once, a new
       flit picked in the NAK's cycle included, and the next flit starts a
       resync.
   * - APB write to a counter in the cycle it counts
     - The counter reads 1 afterwards, so the event is kept.
   * - APB read of a counter in the cycle it counts
     - The read returns the value before the event.
   * - APB access during a core reset
     - Ends with ``apb_pslverr``, reads zero and has no effect, once the APB
       side has seen the reset (Registers).
   * - APB access in the first cycle after a core reset ends
     - Ends with ``apb_pslverr``, reads zero and has no effect. Accesses are
       served again once the release has reached the APB side (Registers).
   * - rate_sel changes during ``rst_core_n``
     - The synchronized value after the release decides. The rate change, if
       any, runs before the first strobe.
   * - rate_sel changes again during a rate change
     - Not allowed by the contract. The sequence completes to the rate it
       started for, and a new sequence starts if the inputs still differ.
   * - Resync request and flits after it
     - The request is a separate one-beat packet, and the flit numbered by it
       follows only after the echo.
   * - Echo in the cycle that a repeat of its request is picked
     - The echo ends the wait. The repeat already picked still goes out, and
       the flit numbered by the request follows it. This holds for a repeat
       after a timer expiry and for one picked at the release of TX_HOLD.
   * - TX_HOLD set while a flit or replay packet is being sent
     - The packet completes, with all its beats on consecutive cycles. No
       packet but a control packet starts after it, and TX_HELD rises in the
       cycle that its last beat is on ``tp_tx``.
   * - TX_HOLD set in the cycle that a packet would start
     - The write takes effect at the end of the core cycle in which the core
       side serves it. A packet picked in that cycle still starts and
       completes, and TX_HELD waits for its last beat. From the next cycle on,
       no flit, replay or resync request starts.
   * - NAK under TX_HOLD
     - Taken as without the hold: it frees the flits before its number, counts
       in TX_NAK and, when it asks for a replay, in TX_REPLAY, which counts
       replay requests taken rather than replays sent. The replay is kept and
       starts at the first packet boundary after TX_HOLD returns to 0. A later
       NAK replaces it as usual, and an ACK that frees its flits shortens or
       cancels it. A NAK outside the window drops the outstanding flits, and
       the resync request waits for the release.
   * - Replay timer expiry under TX_HOLD
     - Counted in TX_TIMEOUT and TX_REPLAY as without the hold. The replay from
       the oldest outstanding flit is kept, and the timer rests while it waits,
       so it does not expire again before the release. The replay starts at the
       first packet boundary after the release.
   * - NAK and timer expiry both under one TX_HOLD
     - Only an expiry followed by a NAK can happen, because the timer rests
       once a replay is kept. The NAK restarts the kept replay from its own
       number, and that replay is sent after the release.
   * - Resync request due under TX_HOLD
     - Not sent. With a resync waiting for its echo, a timer expiry is not
       counted and makes one repeat of the request due, however long the hold
       lasts. The request is sent first after the release.
   * - Rate change under TX_HOLD
     - The rate change runs as usual, and TX_HOLD stays 1 across it. Control
       packets follow the strobe rules of the rate change.
   * - Core reset under TX_HOLD
     - TX_HOLD is cleared with every other register. The first flit after the
       reset starts a resync, as after any core reset.
   * - ``rst_apb_n`` during a write to any register
     - The write may or may not take effect, because the core side can serve
       it before the APB side is cleared. When it does, it writes exactly the
       address, data and strobes that the master issued, and no other register
       changes. The router reads the register back.
   * - ``rst_pcie_n`` under TX_HOLD
     - As without the hold: both FIFOs are flushed. A flit that was partly
       in the ingress FIFO is cut and counted in ING_CUT when the framer
       reaches it, which can be after the release. Flits that the framer has
       already checked stay and are sent after the release.
   * - TX_HOLD cleared with a replay or a resync request pending
     - At the next packet boundary the resync request goes first if it is due,
       then the replay, then new flits. The hold changes neither the order nor
       the numbers.
   * - NAK while the output is idle and credited, TX_HOLD 0
     - The first replayed beat is on ``tp_tx`` at most 8 core cycles after the
       NAK beat is on ``tp_rx``. This figure holds only with TX_HOLD at 0.
