Derivative floorplan
====================

The derivative part keeps the replay buffer's 32 flits in two
fakeram_256x128 (16.72 by 84.0 um, every pin on one long side on M4) instead
of four fakeram_256x64, and the egress hold in the four fakeregfile_128x64 of
the default part. It takes release 1.4's outline, pins and pin order, so the
core is 194.94 by 96.39 um and each SRAM is 87% of the core's height. Every
bus is byte-interleaved along the whole south edge, so ``u_replay/u_sram_0``
(bytes 0 to 15) serves the west half of that edge and ``u_sram_1`` (bytes 16
to 31) the east half. The replay write comes from the ingress framer and the
replay read goes to ``tp_tx_data``, both along that edge.

The starting utilization is release 1.4's (51.9%), since two fakeram_256x128
cover the same area as four fakeram_256x64.

Arrangements compared
---------------------

Each SRAM stands flush with the north edge of the core, with its pin column
facing the logic of its own half and centred on an M5 track. Three places
were laid out through global routing from the same netlist (``make route
PART=derivative`` at 4 threads, each in a folder of its own, at 909.1 ps):

- A, edges: ``u_sram_0`` mirrored against the west edge of the core (x 1.112)
  and ``u_sram_1`` against the east edge (x 179.28), pins facing inward.
- B, halves: each SRAM centred on its half (x 41.4 and 137.9), pins facing
  the centre of the block.
- C, centre: the two back to back at the middle of the core (x 79.8 and
  100.6), pins facing outward.

In every arrangement register file ``i`` is centred on quarter ``i`` of the
core, moved out of an SRAM's halo or pin channel where needed, and kept on
its supply window as in the default part. The gaps under 20 um between an
SRAM and a register file hold soft placement blockages.

.. list-table:: Trial layouts at 909.1 ps (SS for setup, endpoints within 50 ps of failing)
   :header-rows: 1

   * - Figure
     - A, edges
     - B, halves
     - C, centre
   * - func_g4 at global placement
     - transport ports 8, 5 failing, worst -76.9 ps
     - transport ports 8, 5 failing, -66.5 ps, and PCIe ports 42, none failing, +40.3 ps
     - transport ports 9, 8 failing, -104.2 ps
   * - func_g4 after placement repair
     - transport ports 8, 1 failing, -0.5 ps
     - transport ports 7, none failing, +12.7 ps
     - transport ports 9, 1 failing, -1.8 ps
   * - macro paths, CRC trees, crossing FIFOs
     - none within 50 ps
     - none within 50 ps
     - one CRC endpoint at +37.3 ps after repair
   * - first global routes, overflow
     - 1,282 tracks
     - 8,594 tracks
     - 14,164 tracks
   * - after the router's extra passes
     - 4 tracks, 22.9% of resources used
     - 41 tracks, 26.8%
     - 63 tracks, 26.7%
   * - stored routes before detailed routing
     - no overflow, routed with 0 faults
     - 12 tracks, route stage stopped
     - 33 tracks, route stage stopped
   * - global-route wire length
     - 377.3 mm
     - 433.5 mm
     - 431.4 mm
   * - congestion markers
     - 4, at the pin column of ``u_egress/u_rf_2``
     - 41, along the SRAMs' outer edges (x 41 and 155, y 12 to 39) and in
       the strips under them
     - 61, in the strip under the SRAM pair (x 98 to 109, y 0 to 13)
   * - ``rd_out`` nets at global placement
     - 2.19 mm, mean 8.6 um
     - 2.99 mm, mean 11.7 um
     - 5.37 mm, mean 21.0 um
   * - ``wd_in`` nets back to the first gate, through buffers
     - 15.4 mm, mean 60.2 um, longest 88.7 um
     - 14.1 mm, mean 55.1 um, longest 110.7 um
     - 16.2 mm, mean 63.1 um, longest 105.3 um
   * - straight distance from each SRAM data pin to the south pin of its bit
     - 66.8 um (read), 106.1 um (write)
     - 56.4 um, 95.7 um
     - 64.8 um, 104.0 um

The figures come from ``make path-classes`` and the router's log of each
folder. The replay wire lengths were measured on each placed database with a
short script in the build folder: the half-perimeter of each net on an SRAM
data pin, and for ``wd_in`` the nets back through buffers and inverters to
the first gate. The placement pictures were drawn with ``flow/picture.tcl``
into the build folder.

Decision
~~~~~~~~

We chose A. It is the only arrangement whose global routes closed without
overflow, and its first routes had a seventh of B's overflow. The
placement pictures show why. In B and C each SRAM is a wall 84 um tall
inside the standard-cell area, M1 to M4 are blocked across it, and every
signal between the two sides of a wall (FIFO reads, CRC inputs, the
scheduler) has to pass through the 10 um strip under it or climb to M6. The
markers sit exactly there. In A the walls stand at the ends of the core, where
nothing has to pass them, and the logic forms one block between them.

B shortens the straight distance from the SRAM pins to their byte lanes by
10 to 16%, and its write-data chains by 9%. The macro paths keep more than
50 ps of slack in all three arrangements, so that gain buys no timing, while
the crossing traffic costs 15% more wire. The read data goes to a
multiplexer that placement puts beside the SRAM in every arrangement, so the
``rd_out`` nets stay short. Read data uses the lower half of the pin column
(y 13.4 to 50.0 um), nearer the south edge, because the SRAMs stand
unflipped in y.

The worst paths by class are the same in all three: ``tp_tx_credit`` into
the transport credit counter (``u_tx/credit``), which was also release 1.4's
worst class at placement.

Final layout
------------

The final layout is ``make gds PART=derivative FLOW_THREADS=8`` with
``flow/floorplan_derivative.tcl``, and its routed DEF has the SHA-256
c2135546887b64e2173018aab8ede448194a97fdd25d4e128e668c3fc06bdbb4.
Arrangement A at 8 threads gave a routed database byte for byte equal to its
4-thread trial, and a second 8-thread run of L2 from the floorplan on gave
the same DEF.

First layout (L1)
~~~~~~~~~~~~~~~~~

Sign-off (``--only slack,electrical``) failed one endpoint:

::

  fail setup/func_g4/SS: -0.020317 ns (at least 0), tp_tx_credit to u_tx/credit[7]$_SDFF_PP0_/D; 1 of 21119 endpoints miss

The input is referenced to the core clock's mean arrival (285.2 ps here),
and ``u_tx/credit[7]`` is clocked 47 ps before it, as in release 1.4's
layout (45 ps). The difference lies in the data path: 263 ps from the pin to
the register, against 226 ps in release 1.4. The pin stands at x 195.3 um,
the east end of the south edge, and SRAM 1 now covers the area north of it,
where the default part had standard cells. Placement put the counter at
(112.7, 27.3), 83 um west of the pin, and four inverters carried the input
there. The flow itself read -29.0 ps on this endpoint after its last repair,
so repair had nothing left to give.

Fix (L2)
~~~~~~~~

A placement region holds the eight ``u_tx/credit`` registers between the pin
and SRAM 1's pin channel (x 147.28 to 169.28, y 1.08 to 25.0). Their inputs
have 359 ps of the cycle, their outputs the whole cycle, so moving the
counter towards the pin is the right trade. The registers landed at about
(167.8, 11), 40 um from the pin, and the flow read +36.0 ps on the endpoint.

The placer keeps every other cell out of the region, so its 528 um2 hold
32 cells instead of 1,310. We tried a region of ten rows (5.4 by 2.7 um, at
the foot of the core), which is what the registers need. It left 6 tracks of
global-route overflow at x 119.7, y 20 to 29, and the route stage stopped,
so the larger region was kept.

Current scan stitch (L3)
~~~~~~~~~~~~~~~~~~~~~~~~

While L2 was judged, the scan stitch changed so that a chain without a reset
flop of its own ends on one borrowed from the next strip (core chain 0 now
ends on ``u_replay/sram_address[0][1]``). L3 is L2's floorplan with that
stitch, and it is the final layout. Its hold buffers rose from 1,755 to
2,179, mostly on functional paths within one clock (129 to 471).

.. list-table:: Final layouts at 909.1 ps
   :header-rows: 1

   * - Figure
     - L1
     - L2
     - L3 (final)
     - Target
   * - worst setup, every mode and corner
     - -20.3 ps (func_g4, SS)
     - +28.2 ps (func_g4, SS)
     - +12.7 ps (func_g4, SS, ``tp_tx_credit`` to ``u_tx/credit[7]``)
     - 0 or more
   * - worst setup at 1.0 GHz
     - +70.6 ps
     - +119.1 ps
     - +103.6 ps
     - 0 or more
   * - worst hold
     - +12.6 ps
     - +10.4 ps
     - +12.9 ps (FF, every mode)
     - +10 ps or more
   * - electrical (slew, capacitance, fanout)
     - pass
     - pass
     - pass
     -
   * - clock gate enables, worst setup (SS) and hold (FF)
     - +107.3, +80.5 ps
     - +130.1, +85.8 ps
     - +178.2, +99.6 ps
     - met
   * - core insertion delay, func_g4 and func_g3
     - 303.7, 304.2 ps
     - 297.0, 297.4 ps
     - 291.4, 289.1 ps
     - 380 ps
   * - clk_pcie insertion delay
     - 246.7 ps
     - 242.8 ps
     - 247.2 ps
     - 350 ps
   * - skew, core, clk_pcie, clk_apb
     - 35.6, 8.6, 2.3 ps
     - 34.4, 8.6, 2.2 ps
     - 24.8, 8.8, 2.7 ps
     - 80 ps
   * - SLVT share of cells
     - 6.0%
     - 4.8%
     - 5.2%
     - 25%
   * - hold buffers
     - 1,585
     - 1,755
     - 2,179
     - 3,351
   * - starting utilization
     - 51.9%
     - 51.9%
     - 51.8%
     - 52% within one point
   * - global-route overflow before detailed routing
     - 0 (1,282 tracks in the first routes)
     - 0 (1,266)
     - 0 (1,394)
     - 0
   * - detailed routing faults
     - 0
     - 0
     - 0
     -
   * - cell area, fill and macros excluded
     - 6,525.5 um2
     - 6,541.4 um2
     - 6,574.9 um2
     -

Slack and electrical figures are from the sign-off command with
``--only slack,electrical`` (SS, TT and FF in each of the five modes).
Insertion delay, skew, SLVT share and utilization are from ``make
physical-targets`` on the routed database with its SPEF, hold buffers from
``make hold-buffers`` and gate enables from ``make gate-enable-slack`` (SS
and FF at 909.1 ps). The floorplan check passed on L3's routed DEF and failed,
as it must, on each of its bad copies, among them
``tests/cases/check_floorplan/sram_turned.sh``, which mirrors ``u_sram_1`` so
its pins face the east edge of the core.

Power grid
~~~~~~~~~~

The grid is the default part's, with the derivative's macros in the macro
grid. The M5 straps run over each SRAM every 5.4 um and drop onto its M4
rails, three straps of each net across its width. The M7 straps and so the
feed points are unchanged, and ``make power-sources PART=derivative`` wrote
the same 576 points as before.

Static IR drop was not judged. Run on L2, the sign-off's power and ir checks
stopped before they started:

::

  error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero

The specification's limits give 4 mW to each fakeram_256x64, and the
derivative's configuration includes them, but its layout has no such macro.

Not done
--------

- ``flow/floorplan_derivative.tcl`` is not among the floorplan stage's inputs
  in the Makefile, so a change to it alone does not start the stage again.
  Every layout here was started after removing the stage keys by hand.
- Static IR drop (target 2% per rail) is unchecked until the sign-off
  configuration can run the power and ir checks on the derivative.
- Timing of the macros rests on their typical-only views, so the macro paths
  are estimates.
- The full sign-off (DRC, LVS, equivalence, frozen footprint and the rest)
  was not run on this layout.
