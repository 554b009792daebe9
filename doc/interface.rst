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
of both clocks. An access to an address not listed, or any access while the core
domain is in reset, ends with ``apb_pslverr`` high, reads zero and changes
nothing. Writes to read-only registers are ignored without an error.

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
     - 0x50544101
     - block identifier
   * - 0x004
     - REPLAY_TIMEOUT
     - RW
     - 0x00000200
     - bits 15:0, replay timer limit in core cycles, 0 stops the timer. It
       also releases the receiver's NAK lock and delays the first resync
       request after a core reset, so it must exceed the round trip of the
       link (a flit out on ``tp_tx`` to its ACK back on ``tp_rx``).
   * - 0x008
     - STATUS
     - RO
     - 0x00000001
     - see below
   * - 0x010
     - ING_CRC_ERR
     - RC
     - 0
     - flits from the switch port with a bad CRC
   * - 0x014
     - ING_SEQ_DISC
     - RC
     - 0
     - sequence discontinuities from the switch port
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
       next new number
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
     - rate changes completed

Counters (RC) are 16 bits wide in bits 15:0 and read zero above. They saturate
at 0xFFFF. A write with any strobe set clears a counter.

STATUS holds the rate in force (bit 0, equal to ``tp_rate_gen4``), a rate change
in progress (bit 1), a resync waiting for its echo (bit 2), the receiver's
expected number being valid (bit 3), the number of outstanding flits in the
replay buffer (bits 9:4, 0 to 32) and the receiver's expected number (bits
19:10).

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
     - Ignored until the echo arrives.
   * - NAK outside the window during a packet
     - The packet completes. Every outstanding flit is dropped at once, a new
       flit picked in the NAK's cycle included, and the next flit starts a
       resync.
   * - APB write to a counter in the cycle it counts
     - The counter reads 1 afterwards, so the event is kept.
   * - APB read of a counter in the cycle it counts
     - The read returns the value before the event.
   * - APB access during a core reset
     - Ends with ``apb_pslverr``, reads zero and has no effect.
   * - APB access in the first cycle after a core reset ends
     - Served normally once the release has reached the APB side; before that it
       ends with ``apb_pslverr``.
   * - rate_sel changes during ``rst_core_n``
     - The synchronized value after the release decides. The rate change, if
       any, runs before the first strobe.
   * - rate_sel changes again during a rate change
     - Not allowed by the contract. The sequence completes to the rate it
       started for, and a new sequence starts if the inputs still differ.
   * - Resync request and flits after it
     - The request is a separate one-beat packet, and the flit numbered by it
       follows only after the echo.
