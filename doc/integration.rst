Integration notes
=================

The host router places two copies of ``pta``, one for each USB4 port. Each
copy is the same hard macro of 197.10 by 98.55 um, with its own GDS, abstract
LEF, netlist, SPEF, SDC and timing models (Hand-off views below). Nothing in
the block differs from one port to the other.

Every input is taken to be driven by a BUFx2_ASAP7_75t_R or stronger, and
every output drives at most 4 fF on the PCIe, APB and scan ports and 10 fF on
the transport ports. The port budgets are those of the timing constraints
(Timing constraints, Budgets), counted from the mean clock arrival of the
block's registers, which is given under Clocks.

These notes are for release 1.6, a new layout of the mended RTL in release
1.3's outline (197.10 by 98.55 um), with the same pin places, pin order,
ports and abstract LEF, closed with clk_g4 and clk_pcie at 1.1 GHz
(909.1 ps) and clk_g3 at 550 MHz (1,818.2 ps), and signed off again at
1.0 GHz on the same layout. clk_apb and scan_clk stay at 100 MHz. Pins,
straps and feed points are release 1.3's and did not change. The clock,
scan, power, IR-drop and view figures below were read from release 1.4's
routed layout, as the table under Where the figures come from names, and
were not all measured again on release 1.6's. The run record Release 1.6
gives those that were (for example core skew 34.0 ps, core insertion
291.5 ps, clk_pcie insertion 236.4 ps, power 70.17 mW and IR drop 1.03% on
the sign-off workload, scan capture hold between domains +14.6 ps at FF).

Placement
---------

Outline and pins
~~~~~~~~~~~~~~~~

The origin of the block is its lower left corner. Signal pins stand on three
edges, on M5 and M7 in turn, and reach 192 nm into the outline. The east edge
has no pin.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Extent (um)
     - Content
   * - South
     - 1,037
     - x = 1.116 to 195.996
     - the four 256-bit buses by byte lane, then 13 sidebands
   * - North
     - 88
     - x = 81.660 to 115.088
     - APB4
   * - West
     - 31
     - y = 35.408 to 62.288
     - clocks, resets, ``rate_sel``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
   * - East
     - none
     -
     -

The south and north pins are 24 nm wide on M5 and 32 nm wide on M7. The west
pins are 120 nm wide on M5 and 160 nm on M7, 896 nm apart. Pin order along
each edge is given in the specification (Nathdwara-PTA specification, Pins).

Each pin stands on a track of the block's own grid (M5 every 48 nm from
12 nm, M7 every 64 nm from 16 nm, and the west pins on M6 tracks every 64 nm
from 16 nm). If the chip's tracks start at the same offsets, an origin whose
x is a multiple of 0.192 um and whose y is a multiple of 0.064 um keeps every
pin on a chip track.

The spine at the south edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spine meets the block along the whole south edge. Byte lane ``b`` holds
bits ``8b`` to ``8b+7`` of ``pcie_rx_data``, ``tp_tx_data``, ``tp_rx_data`` and
``pcie_tx_data``, in that order, so each lane is 32 pins and about 6.02 um
wide, and lane 0 is at the west end.

.. list-table::
   :header-rows: 1

   * - Pin
     - x (um)
     - Layer
   * - ``pcie_rx_data[0]``, first pin of the edge
     - 1.116
     - M5
   * - ``pcie_tx_data[255]``, last bus pin
     - 193.552
     - M7
   * - ``pcie_rx_valid``, first sideband
     - 193.740
     - M5
   * - ``tp_rate_gen4``, last pin of the edge
     - 195.996
     - M5

Every south pin runs from the outline (y = 0) to y = 0.192 um. The pins are
188 nm apart on average and move by up to half a track to land on their
layer's track. Pins of one layer are therefore 336 to 384 nm apart on M5 (7
or 8 tracks) and 320 to 384 nm on M7 (5 or 6 tracks). Releases 1.0 to 1.2
had 198 nm in a die of 207.36 by 103.68 um, so the chip's spine for release
1.3 is 10.26 um shorter, and every pin keeps its edge and its place in the
order.

Orientation
~~~~~~~~~~~

Both copies are placed in R0. The pin order along the south edge is the byte
order of the spine, so only an orientation that keeps bit 0 at the west end
can share one spine layout between the two ports.

.. list-table::
   :header-rows: 1

   * - Orientation
     - Bus pins
     - Use
   * - R0
     - south edge, bit 0 at the west end
     - both copies
   * - MX (mirror about the horizontal axis)
     - north edge, bit 0 at the west end
     - only with the spine above the block, and after the IR drop is judged
       again for the moved feed points
   * - MY (mirror about the vertical axis)
     - south edge, bit 0 at the east end
     - not allowed
   * - R180
     - north edge, bit 0 at the east end
     - not allowed

A copy mirrored about the vertical axis has byte lane 31 at the west end and
its clocks on the east edge. Fitting it to the spine would cross all 1,024 bus
wires inside the spine. A mirrored copy would need a pin plan of its own, with
the lanes laid from the east end, and with it its own layout, views and
sign-off. It would then be a second block and not a copy.

Abutment and keep-out
~~~~~~~~~~~~~~~~~~~~~

- The block's rows, macros and power grid stay inside its core, 1.08 um (four
  rows) inside the outline, and the abstract blocks M1 to M7 over the whole
  outline. The chip's cells can therefore be placed up to the outline, and
  the block needs no halo of its own.
- The chip routes over the block only on M8 and M9.
- The east edge has no pin, so it may abut another block or the chip's
  cells.
- The south, north and west edges need routing room outside them for the
  wires to their pins.
- The two copies must not abut with the east edge of one against the west
  edge of the other, because the second copy's 31 west pins would face the
  first copy. A channel between them must carry those nets. We have not
  routed the two copies together, so no width is given for that channel.

Copies in the router
~~~~~~~~~~~~~~~~~~~~

Each copy takes a slot of 197.10 by 98.55 um, 10.26 um narrower and 5.13 um
lower than the slot of releases 1.0 to 1.2. Both stand in R0 on the spine,
with their south edges on the spine's north side, so the spine runs 1,037
wires into each copy over 194.88 um (x = 1.116 to 195.996 of the copy).

.. list-table::
   :header-rows: 1

   * - Copy
     - Origin
     - Rule
   * - Port 0
     - (X0, Y0)
     - X0 a multiple of 0.192 um and Y0 of 0.064 um, so every pin stays on a
       chip track
   * - Port 1
     - (X0 + 197.10 + W, Y0)
     - W is the channel for port 1's 31 west pins (y = 35.408 to 62.288
       above Y0), which the chip's floorplan sets; 197.10 + W is rounded up
       to a multiple of 0.192 um

The slot's position on the chip and the width W are the chip's. We have not
placed, routed or timed the two copies together.

Power feed
----------

The block's supply pins are its vertical M7 straps, 544 nm wide, with one
VDD and one VSS strap in every 5.4 um of the core. There are 36 of each. The
VDD straps are centred at x = 4.04 um and every 5.4 um up to 193.04 um, the
VSS straps at x = 3.08 um up to 192.08 um, and all of them run the height of
the core. The block draws nothing on M8 or M9.

The chip's horizontal M8 straps must cross the block with VDD and VSS
alternating every 6 um, so that each net has a strap every 12 um. The first
VDD strap lies 6 um above the south edge, so VDD straps are at y = 6, 18, ...
90 um and VSS straps at y = 12, 24, ... 96 um. Each crossing of an M8 strap
with an M7 strap of its own net is a feed point, which gives 288 feed points
on each net. ``make power-sources`` writes them from the routed DEF
into the sign-off configuration. The chip's M9 is taken to feed those M8
straps, and the block assumes nothing else of it.

The static IR drop of the block is judged with exactly these feed points as
ideal sources. The width of the M8 straps, the resistance of M8, M9 and their
vias, and the drop from the bumps down to M8 all belong to the chip's grid. An
M8 grid that is coarser, or that puts the straps at other heights, needs the
drop judged again with new feed points.

.. list-table::
   :header-rows: 1

   * - Rail
     - Workload, 1.0 GHz (70.0 mW)
     - Full traffic, 1.0 GHz (86.1 mW)
     - Full traffic, 1.1 GHz (94.6 mW, bound)
     - Limit of the specification
     - Left to the chip's grid at 1.1 GHz
   * - VDD
     - 1.03% (7.2 mV)
     - 1.16% (8.1 mV)
     - at most 1.28% (8.9 mV)
     - 2%
     - 0.72% (5.1 mV)
   * - VSS
     - 1.01% (7.1 mV)
     - 1.14% (8.0 mV)
     - at most 1.26% (8.8 mV)
     - 2%
     - 0.74% (5.2 mV)

The drops at 1.0 GHz were measured by the ir check of sign-off on release
1.4's layout: at the power of the sign-off workload in the whole sign-off
run (run record Release 1.4, Record run), and at the power of the workload's
full-traffic window, where both directions run at one flit per 8 core
cycles, in a run of the power and IR checks alone (``make
signoff-full-traffic``). The sign-off's testbench runs the switch port at
1.0 GHz only, so the 1.1 GHz drops are the 1.0 GHz ones times 1.1 (``make
speed-grade-power``): every current in the grid grows at most with the
clock, and leakage not at all, so the figure bounds the static drop from
above. The full-traffic current of the faster part is the one the grid must
carry, so the share left to the chip's grid is taken from it. On both rails
the worst point is the east register file (``u_egress/u_rf_3``, near x =
188.9 um, y = 80.8 um). Each register file has two M5 straps of each net
across its supply rails (Nathdwara-PTA specification, Power grid). Sign-off
judges the drop at the typical corner, as a share of its 0.70 V supply. The
replay SRAMs and hold register files count 4 mW and 2.5 mW each at 1.0 GHz
(4.4 and 2.75 mW at 1.1 GHz in the bound), a stated figure for macros that
have only a typical view, so the drops are estimates.

Block power, for the chip's budget, at the typical corner:

.. list-table::
   :header-rows: 1

   * - Window
     - Release 1.1
     - Release 1.2
     - Release 1.3
     - Release 1.4 at 1.0 GHz
     - Release 1.4 at 1.1 GHz (scaled)
   * - Sign-off workload (Gen4 workload run, 30.5 us with drain, idle and
       hold phases)
     - 88.4 mW
     - 70.1 mW
     - 69.7 mW
     - 70.0 mW
     - 76.9 mW
   * - Full traffic (both directions at one flit per 8 core cycles)
     - 93.9 mW
     - 86.4 mW
     - 85.8 mW
     - 86.1 mW
     - 94.6 mW

The 1.1 GHz power is the leakage (1.08 mW) plus 1.1 times the rest of the
1.0 GHz figure, since the workload toggles each net as often per cycle at
either clock (specification, Power at the faster speed grade). Because the
drops of the two levels add, the chip's grid from its bumps to the M8 feed
points may drop at most 0.72% of the supply on VDD and 0.74% on VSS at full
traffic in the 1.1 GHz part (0.84% and 0.86% in the 1.0 GHz part).

Clocks
------

Each clock enters on the west edge. The core clock is the output of the rate
mux (``u_rate_mux/u_or``) and has one tree for all three modes. clk_pcie and
clk_apb pass a test mux at their pins and then have trees of their own.

.. list-table:: Clocks of the two speed grades
   :header-rows: 1

   * - Clock
     - 1.1 GHz part (release 1.4's closure)
     - 1.0 GHz part
     - Setup uncertainty
   * - clk_g4
     - 909.1 ps
     - 1,000 ps
     - 30 ps
   * - clk_g3
     - 1,818.2 ps
     - 2,000 ps
     - 60 ps
   * - clk_pcie
     - 909.1 ps
     - 1,000 ps
     - 30 ps
   * - clk_apb, scan_clk
     - 10 ns
     - 10 ns
     - 300 ps

The port budgets stay in nanoseconds at both speeds, counted from the mean
register arrival below: PCIe inputs and outputs 400 ps outside the block,
transport 550 ps in Gen4 and 1,100 ps in Gen3, APB 4.5 ns, and a minimum
input delay of 30 ps. At 1.1 GHz that leaves the block 479.1 ps on a PCIe
path, 329.1 ps on a Gen4 transport path and 658.2 ps on a Gen3 one, less
the port register's setup or clock-to-output (Timing constraints, Budgets).
A chip that runs the block at 1.0 GHz uses the same models with its own
clock periods; the arcs do not depend on the period.

.. list-table::
   :header-rows: 1

   * - Mode
     - Core domain
     - Switch-port side
     - APB side
   * - func_g4
     - clk_g4, through the Gen4 clock gate and the OR3
     - clk_pcie
     - clk_apb
   * - func_g3
     - clk_g3, through the Gen3 clock gate and the OR3
     - clk_pcie
     - clk_apb
   * - scan_shift
     - scan_clk, through the scan clock gate and the OR3
     - scan_clk, through the test mux
     - scan_clk, through the test mux

The host router must keep these rules for the clocks:

- clk_g4 and clk_g3 must both run whenever ``rst_core_n`` is released and
  whenever the rate may change. Each side of the mux opens only after its own
  synchronizer has seen the other side's enable drop.
- During ``rst_core_n`` the mux selects clk_g4, so clk_g4 must run while
  ``rst_core_n`` is asserted and at every release, even for a port that comes
  up in Gen3.
- clk_pcie must run while ``rst_core_n`` is asserted, because the switch-port
  half of each crossing FIFO takes that reset on a clk_pcie edge.
- At other times the clock of the rate not in use may stop, and clk_apb may
  stop between APB accesses.
- In functional operation ``test_mode``, ``scan_en`` and ``scan_clk`` are
  held low.
- In shift the tester holds clk_g4, clk_g3, clk_pcie and clk_apb low.

Insertion delay
~~~~~~~~~~~~~~~

The table gives the rising arrival at the block's clock sinks, counted from
the clock pin, on release 1.4's routed layout with its SPEF. A sink is a
register clock pin or a macro clock pin that the tree reaches through buffers,
inverters and clock gates. Each corner was loaded in a session of its own,
with each mode's constraints and their 5% early and late derates (``make
clock-arrivals``). The earliest figure is the lowest early arrival over the
sinks and the latest the highest late arrival. The mean is that of the
register arrivals, each taken midway between its early and late arrival,
which is the reference that the port budgets count from. For balancing, the
chip's registers at the ports should see their clock near this mean.

.. list-table::
   :header-rows: 1

   * - Clock at the pin
     - Tree
     - Mode
     - Sinks
     - SS earliest, mean, latest (ps)
     - FF earliest, mean, latest (ps)
   * - clk_g4
     - core
     - func_g4
     - 8,055
     - 223.4, 250.9, 288.0
     - 131.0, 151.3, 175.2
   * - clk_g3
     - core
     - func_g3
     - 8,055
     - 222.7, 249.6, 286.3
     - 131.0, 151.0, 174.6
   * - clk_pcie
     - switch-port side
     - func_g4, func_g3
     - 2,164
     - 199.8, 220.9, 242.7
     - 126.2, 139.6, 157.3
   * - clk_apb
     - APB side
     - func_g4, func_g3
     - 41
     - 123.0, 133.3, 144.1
     - 78.9, 85.7, 92.3
   * - scan_clk
     - core
     - scan_shift
     - 8,055
     - 225.4, 252.5, 289.3
     - 132.4, 152.5, 176.2
   * - scan_clk
     - switch-port side
     - scan_shift
     - 2,164
     - 234.0, 257.8, 282.4
     - 147.8, 162.7, 182.0
   * - scan_clk
     - APB side
     - scan_shift
     - 41
     - 238.2, 256.6, 275.4
     - 152.7, 164.2, 175.6

Notes on the table:

- The core sinks are the 12 macro clock pins, 8,022 registers of the design
  and the 21 spare flops. The latest core sink at SS in func_g4 is the
  register ``u_tx/tp_tx_data[137]`` (288.0 ps). Each macro clock gate is
  placed on the tree by measured arrival, so the macro pins arrive with
  their registers (within -3.5 to +8.2 ps of their mean at the tree stage).
  From the earliest early to the latest late arrival, derates included, the
  core sinks span 64.6 ps at SS, against 105.0 ps in release 1.3, whose
  earliest sink was the clock of ``u_replay/u_sram_2``.
- Every macro clock pin stands behind a clock gate of its own and counts as a
  sink through it. The register banks behind the crossing FIFO gates and the
  gates that synthesis inferred count in the same way, each register through
  its gate. The gates themselves are not sinks.
- The figures count the BUFx2_ASAP7_75t_R that the constraints put on every
  clock pin, as the specification's insertion targets are measured. The
  timing models take an ideal edge on the pin instead. The difference was
  not measured on release 1.2's or 1.3's layout (on release 1.1's it was 11
  to 17 ps at SS and 6 to 8 ps at FF).
- In scan_shift the constraints' case analysis was kept as written, with
  ``test_mode`` and ``scan_en`` at 1. Every sink got a rising arrival through
  its gates, so ``test_mode`` did not have to be left free as it was for the
  earlier figures. The functional clocks stayed held low.
- The five flops of each side's synchronizers in the rate mux run on clk_g4
  and clk_g3 ahead of the core tree. They face no port.

The timing models carry these latencies in their arcs, so chip timing against
the models needs no figure from this table.

Clock gates
-----------

Since release 1.2 the block stops the clock of registers and macros in the
cycles where they are not used. The gates are the kit's integrated clock
gates (ICGx1, and
ICGx5 SLVT at the macros), 129 in all. The core tree holds 98 of them and
the clk_pcie tree 28, the APB tree none, and the rate mux's three stand
ahead of the core tree.

.. list-table::
   :header-rows: 1

   * - Gates
     - Count
     - In front of
     - Enable
     - Test enable
   * - Macro
     - 12
     - each SRAM ``clk`` and each register file ``wclk`` and ``rclk``
     - the unit's registered access (``sram_read | sram_write``,
       ``rf_write``, ``rf_read``)
     - tied low
   * - Crossing FIFO
     - 56
     - each entry of each slice of both crossing FIFOs
     - the entry's load enable ``wr_load``
     - ``scan_en``
   * - Inferred
     - 58
     - register banks of 8 to 64 bits with an enable
     - the bank's enable
     - ``scan_en``, connected by the scan stitch
   * - Rate mux
     - 3
     - the OR3 of the core clock, one for each of clk_g4, clk_g3 and
       scan_clk
     - as in release 1.1
     - tied low

Each gate latches its enable while its clock is low, so a gated clock is
always a whole pulse of the tree's clock, and an enable that changes after
the rising edge cannot cut one short. The macros' own enables are unchanged.

The macro gates hang one level above the leaf buffer of the nearest
registers, so each macro is clocked with the registers that launch its
inputs. The table gives the arrival at each macro clock pin in func_g4, early
and late, and the mean arrival of its launch registers, that is the
registers that drive its inputs through buffers and inverters alone (80 for
a register file, over both its ports, and 9 for an SRAM). Each arrival of a
register is taken midway between its early and late arrival, as in the table
above.

.. list-table::
   :header-rows: 1

   * - Macro clock pin
     - SS early, late (ps)
     - SS launch registers (ps)
     - FF early, late (ps)
     - FF launch registers (ps)
   * - ``u_replay/u_sram_0/u_macro/clk``
     - 240.8, 280.6
     - 262.2
     - 148.3, 171.6
     - 160.8
   * - ``u_replay/u_sram_1/u_macro/clk``
     - 256.5, 298.7
     - 260.4
     - 156.9, 181.0
     - 159.4
   * - ``u_replay/u_sram_2/u_macro/clk``
     - 204.6, 239.3
     - 263.9
     - 124.8, 144.7
     - 160.7
   * - ``u_replay/u_sram_3/u_macro/clk``
     - 260.3, 303.4
     - 263.6
     - 161.9, 187.0
     - 161.1
   * - ``u_egress/u_rf_0/u_macro/wclk``
     - 240.7, 280.5
     - 254.6
     - 148.2, 171.3
     - 156.3
   * - ``u_egress/u_rf_0/u_macro/rclk``
     - 266.1, 309.6
     - 254.6
     - 164.0, 189.3
     - 156.3
   * - ``u_egress/u_rf_1/u_macro/wclk``
     - 224.1, 259.9
     - 255.1
     - 136.2, 156.6
     - 156.4
   * - ``u_egress/u_rf_1/u_macro/rclk``
     - 257.3, 299.4
     - 255.1
     - 157.2, 181.1
     - 156.4
   * - ``u_egress/u_rf_2/u_macro/wclk``
     - 239.0, 279.9
     - 254.8
     - 145.6, 168.9
     - 156.7
   * - ``u_egress/u_rf_2/u_macro/rclk``
     - 258.5, 302.3
     - 254.8
     - 157.8, 182.8
     - 156.7
   * - ``u_egress/u_rf_3/u_macro/wclk``
     - 247.5, 288.0
     - 252.6
     - 153.6, 177.3
     - 156.3
   * - ``u_egress/u_rf_3/u_macro/rclk``
     - 262.1, 305.5
     - 252.6
     - 163.3, 188.8
     - 156.3

Taken midway, each macro clock arrives between 42 ps before and 33 ps after
the mean of its launch registers at SS, and between 26 ps before and 20 ps
after it at FF. The early one is ``u_replay/u_sram_2``'s clock, which is the
earliest sink of the core tree. In func_g3 and scan_shift every figure of
this table is within 2 ps of func_g4's. The register file read clocks are
the latest sinks of the core tree at both corners.

Clock gate enables
~~~~~~~~~~~~~~~~~~

Each of the 129 clock gates latches its enable (ENA) and test enable (SE)
against the rising edge of its own clock pin, with the setup and hold arcs of
the kit's ICG cells. We read the worst slack over those pins on release 1.4's
routed database with its SPEF, one corner a session, with each mode's own
constraints, clocks propagated and the constraints' case analysis kept
(``make gate-enable-slack``, run in the own checks at 1.1 GHz; the 1.0 GHz
figures with ``PTA_PERIOD_PS=1000``).

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Worst setup at 1.1 GHz (ps)
     - Worst setup at 1.0 GHz (ps)
     - Worst hold (ps)
     - Gates timed
   * - func_g4
     - SS
     - 191.0
     - 281.9
     - 186.8
     - 127 of 129
   * - func_g4
     - FF
     - 499.5
     - 590.4
     - 95.8
     - 127 of 129
   * - func_g3
     - SS
     - 446.1
     - 537.0
     - 186.8
     - 127 of 129
   * - func_g3
     - FF
     - 672.7
     - 763.6
     - 95.8
     - 127 of 129
   * - scan_shift
     - SS
     - 9,011.9
     - 9,011.9
     - 186.8
     - 126 of 129
   * - scan_shift
     - FF
     - 9,320.4
     - 9,320.4
     - 95.8
     - 126 of 129

Hold does not depend on the period. The worst setup paths run from
``u_egress/in_data`` to the enable of ``u_egress/clockgate$_1`` (func_g4,
scan_shift) and from ``u_ingress_fifo/wr_load[0][4]`` to its own entry gate
(func_g3). The worst hold paths run from a FIFO's ``wr_load`` to its own
entry gate (``u_ingress_fifo`` slice 2, slot 0 at SS, ``u_egress_fifo``
slice 1, slot 1 at FF). Every worst path ends on an ENA pin. SE is held by
case analysis in every mode (``scan_en`` at 0 in the functional modes and at
1 in shift, or tied low at the macro gates), so it is never timed here. The
gates left untimed are those of the rate mux: in each functional mode the
closed side's gate and the scan gate have their enable held, and in shift all
three are untimed, because the functional clocks are held low and
``test_mode`` is held at 1. On release 1.3's layout, at 1.0 GHz, the same
check read +191.1 and +173.1 ps at SS.

Resets
------

The block has one asynchronous active-low reset for each domain. Each passes a
synchronizer on its own clock, and the registers behind it take the reset, as
well as its release, on an edge of that clock, so the clock must run for either
to take effect. ``test_mode`` bypasses every reset synchronizer. What each
reset does alone is given in the specification (Nathdwara-PTA specification,
Resets).

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock for the release
     - What the host router must do
   * - ``rst_core_n``
     - clk_g4
     - Hold it asserted for at least 8 clk_g4 cycles, reset the crossbar's
       credit state for this port with it, release the crossbar's side within
       16 core cycles of the block, and send no beat or credit for 32 core
       cycles after the crossbar's release.
   * - ``rst_pcie_n``
     - clk_pcie
     - Nothing beyond the valid and ready rules of the switch port. Either
       this reset or ``rst_core_n`` flushes both crossing FIFOs.
   * - ``rst_apb_n``
     - clk_apb
     - Nothing. The registers keep their values.

While a side is in reset its ready and valid stay low, so no port takes a
transfer then. An APB access during a core reset ends with ``apb_pslverr``
once the APB side has seen the reset (Nathdwara-PTA interface, Registers).

Transport interface
-------------------

The crossbar side of the transport interface must keep the rules below, which
the block relies on and does not check. The rules themselves are in the
specification (Nathdwara-PTA specification, Transport credits and Rate
change), and the ports in the interface specification (Nathdwara-PTA
interface, Ports).

Credits
~~~~~~~

- Credits count beats, and both ends hold none after reset.
- The crossbar sends a beat on ``tp_rx`` only against a credit from
  ``tp_rx_credit``, of which the block returns at most 128 beats (its hold
  buffer).
- ``tp_tx_credit`` gives the block one beat of credit a cycle at most. The
  block starts a packet only when its credits cover the whole packet (8 beats
  for a flit, 1 for a control packet or resync request), and then sends its
  beats on consecutive cycles.
- The block counts transmit credit in 8 bits, so the crossbar may never have
  more than 255 beats of credit outstanding toward it.
- ``tp_rx_valid`` may have gaps inside and between packets.

Rate change
~~~~~~~~~~~

``rate_sel`` is asynchronous, and 1 selects Gen4. On a change of ``rate_sel``
the crossbar must:

- stop ``tp_rx_valid`` and ``tp_tx_credit`` within 8 cycles,
- change its own clock between 32 and 60 cycles after the change,
- resume only when ``tp_rate_gen4`` equals ``rate_sel``.

The cycles are of the old rate. ``rate_sel`` must stay stable until
``tp_rate_gen4`` equals it. A change during ``rst_core_n`` is taken from the
synchronized value after the release, before the first strobe.

Link
~~~~

The far adapter must follow the link protocol of the specification, with the
same header, CRC and resync handshake. REPLAY_TIMEOUT must exceed the round
trip of the link at both ends, as its row in the register map states
(Nathdwara-PTA interface, Registers). The reset value of 512 core cycles
leaves room for a crossbar latency of about 200 cycles each way.

Switch port
~~~~~~~~~~~

The switch port sees a valid and ready stream of whole flits on clk_pcie. It
must start every flit with ``pcie_rx_sof`` and send eight beats, and it
receives only whole flits that start with ``pcie_tx_sof``.

Scan
----

The block has ten scan chains, stitched by location after global placement
and ordered again by clock leaf once the tree is built, each from
``scan_in[i]`` to ``scan_out[i]``.

.. list-table::
   :header-rows: 1

   * - Port
     - Functional modes
     - Shift
   * - ``test_mode``
     - 0
     - 1
   * - ``scan_en``
     - 0
     - 1
   * - ``scan_clk``
     - 0
     - 100 MHz from the tester
   * - ``scan_in[9:0]``
     - 0
     - chain inputs
   * - ``scan_out[9:0]``
     - toggles, may be left open
     - chain outputs
   * - resets
     - as driven
     - held released (1)
   * - functional clocks
     - running
     - held low

The chains below are those of the flow's chain file. The floorplan check
followed each of them on release 1.4's routed DEF, from its ``scan_in`` port
through the SI pins to its ``scan_out`` port, and found all 10,215 scan flops
of the design in them. After the tree, the flops on one leaf buffer and the
leaves behind one clock gate follow each other in a chain, so that most shift
paths share their clock path down to the leaf.

.. list-table::
   :header-rows: 1

   * - Chain
     - Domain
     - Flops
     - Last flop
   * - 0
     - core
     - 1,145
     - ``u_replay/sram_address[0][0]``
   * - 1
     - core
     - 1,145
     - ``u_replay/sram_address[0][3]``
   * - 2
     - core
     - 1,146
     - ``u_replay/sram_address[1][0]``
   * - 3
     - core
     - 1,145
     - ``u_replay/sram_address[1][2]``
   * - 4
     - core
     - 1,146
     - ``u_replay/sram_address[2][4]``
   * - 5
     - core
     - 1,145
     - ``u_replay/sram_address[3][5]``
   * - 6
     - core
     - 1,146
     - ``u_replay/sram_address[3][2]``
   * - 7
     - switch-port side
     - 1,080
     - ``u_egress_fifo/u_wr_pointer_sync/sync_out[2]``
   * - 8
     - switch-port side
     - 1,080
     - ``u_egress_fifo/u_wr_pointer_sync/sync_out[5]``
   * - 9
     - APB side
     - 37
     - ``u_apb/apb_pready``

Each chain ends on a register that a synchronous reset clears, so
``scan_out`` is known after reset, and of those on the one with the fewest
loads. Every chain now ends on a flop of one load. The two switch-port chains
end on the second stage of the egress FIFO's write pointer synchronizer,
which the switch-port side's synchronous reset clears; until release
1.3 the stitch followed the reset through the reset synchronizers' bypass
cells, took every such flop for a first stage, and ended those chains on
read selects of the egress FIFO, which drive 64 mux inputs each. A load of
the longest chain takes 1,146 shift cycles, 11.5 us at
100 MHz. The TX_HOLD register (``u_counters/tx_hold``) is an ordinary scan
flop. The 22 flops with an asynchronous reset or on the rate mux's own source
clocks, and the 21 spare flops, are in no chain.

In shift ``scan_en`` opens the gate of every register bank, the 56 crossing
FIFO gates and the 58 inferred ones, so every scan flop is clocked in every
shift cycle. The 12 macro gates keep their test enable tied low, since no
macro is on a chain. Their enables come from the access registers, which are
on the chains, so in shift each macro is clocked whenever the shifted bits
ask for an access. Release 1.1 clocked every macro in every shift cycle. The
macros hold no test state, so this changes only the power drawn in shift
(Macro clocks in scan shift, below).

Scan output timing
~~~~~~~~~~~~~~~~~~

The worst clock-to-output arc of every timing model is a scan output. The
table gives the worst late arc at zero load and zero input slew in the
committed models of each release.

.. list-table::
   :header-rows: 1

   * - Model
     - Release 1.1 (69e84d2)
     - Release 1.2 (a155b36)
     - Release 1.3 (cef00bb)
     - Release 1.4
   * - func_g4, SS
     - 489.3 ps (``scan_out[5]``)
     - 587.2 ps (``scan_out[8]``)
     - 621.9 ps (``scan_out[7]``)
     - 551.9 ps (``scan_out[3]``)
   * - func_g4, FF
     - 263.5 ps (``scan_out[6]``)
     - 336.7 ps (``scan_out[7]``)
     - 341.3 ps (``scan_out[7]``)
     - 301.1 ps (``scan_out[3]``)
   * - scan_shift, SS
     - 516.2 ps (``scan_out[9]``)
     - 624.4 ps (``scan_out[8]``)
     - 658.9 ps (``scan_out[7]``)
     - 586.1 ps (``scan_out[9]``)
   * - scan_shift, FF
     - 274.8 ps (``scan_out[9]``)
     - 360.2 ps (``scan_out[7]``)
     - 364.4 ps (``scan_out[7]``)
     - 314.5 ps (``scan_out[9]``)

func_g3's models are within 1.2 ps of func_g4's. In releases 1.2 and 1.3
the two switch-port chains (``scan_out[7]`` and ``scan_out[8]``) were the
longest: each ended on a read select of the egress FIFO, which drives 64 mux
inputs, and repair built a tree of three buffer stages with ``scan_out`` at
its far end. The end of a chain must be a register that a synchronous reset
clears, so that ``scan_out`` is known after reset. The cause was in the
stitch: looking for such a register, it followed the reset through the
reset synchronizers' bypass cells, and in the switch-port domain only the
read selects were left. Since release 1.4 it skips those cells, and each
switch-port chain ends on the write pointer synchronizer's output flop of
the egress FIFO, which has one load. The longest arc is now a core chain's,
whose end flop stands far from its pin on the west edge.

An arc counts from the clock pin, so it holds the clock's insertion delay
(a mean of 250.9 ps at SS in func_g4), while the port budgets count from the
mean register arrival. Against the 40% of the period that the functional
SDCs put outside, sign-off's worst setup slack on a scan output is +185.3
ps at SS in func_g4 at 1.1 GHz (``scan_out[3]``), +315.9 ps in func_g3 and +239.8 ps in func_g4 at 1.0 GHz. In
shift, where the tester samples ``scan_out`` against 4.5 ns, the worst is
+4.84 ns at SS. No functional path uses a scan output.

Macro clocks in scan shift
~~~~~~~~~~~~~~~~~~~~~~~~~~

The twelve macro gates keep their test enable low in scan shift, so each
macro is clocked whenever its access registers (``sram_read`` and
``sram_write`` of each replay slice, ``rf_write`` and ``rf_read`` of each
egress slice), which are on the core chains, hold an access. The scan shift
run on release 1.4's routed netlist, without delays, counts the rising edges
at every macro clock pin (``make netsim``). The testbench shifts 3,678
cycles into all ten chains: zeros until each chain is full, one walking one,
alternating bits, and a scrambled tail. The netlist starts from X, and a
pulse of unknown level is not counted as an edge. The first column counts
the 2,532 cycles after the longest chain (1,146 flops) is full.

.. list-table::
   :header-rows: 1

   * - Macro clock pin
     - Edges in 2,532 cycles
     - Edges in 3,678 cycles
   * - ``u_replay/u_sram_0/u_macro/clk``
     - 2,243
     - 2,597
   * - ``u_replay/u_sram_1/u_macro/clk``
     - 214
     - 214
   * - ``u_replay/u_sram_2/u_macro/clk``
     - 2,129
     - 2,713
   * - ``u_replay/u_sram_3/u_macro/clk``
     - 2,223
     - 2,617
   * - ``u_egress/u_rf_0/u_macro/wclk``
     - 193
     - 193
   * - ``u_egress/u_rf_0/u_macro/rclk``
     - 2,359
     - 2,481
   * - ``u_egress/u_rf_1/u_macro/wclk``
     - 2,350
     - 2,490
   * - ``u_egress/u_rf_1/u_macro/rclk``
     - 182
     - 182
   * - ``u_egress/u_rf_2/u_macro/wclk``
     - 323
     - 323
   * - ``u_egress/u_rf_2/u_macro/rclk``
     - 2,211
     - 2,631
   * - ``u_egress/u_rf_3/u_macro/wclk``
     - 2,177
     - 2,665
   * - ``u_egress/u_rf_3/u_macro/rclk``
     - 2,176
     - 2,666
   * - All twelve
     - 18,780
     - 21,772

The count holds for this pattern alone. The flops have a QN output only, so
a constant input settles into a fixed value in each flop, and while the zeros
pass, a gate is open in every cycle or in none, depending on where its
registers stand in the chain. Eight pins are clocked in 84% to 93% of the
loaded cycles, and four in 7% to 13%. An ATPG pattern set gives its own
count, and a pattern can clock every macro in every shift cycle, so a shift
power budget should take all twelve macro clocks at the scan_clk rate. On
release 1.3's netlist the same run counted 17,456 edges in the 2,532 loaded
cycles, and on release 1.2's 22,130; the count moves with the chain order,
which each layout sets anew. No RTL change is made for it.

Scan capture
~~~~~~~~~~~~

A capture cycle is one scan_clk pulse with ``test_mode`` at 1 and
``scan_en`` at 0, taken between the last shift of one load and the first
shift of the next. The other ports stay as in shift: the functional clocks
low, every reset released and ``rate_sel`` steady. The tester drives the
functional inputs and samples the functional outputs against scan_clk with
4.5 ns each way, as in shift.

Every domain pulses in every capture cycle. test_mode puts scan_clk on the
core tree through the scan gate of the rate mux, on the switch-port and APB
trees through their test muxes, and on the rate mux's own synchronizers
through theirs, and no domain has a capture enable of its own. A pattern
therefore cannot clock one domain alone, and the paths between the domains
(the crossing FIFOs' pointers into their synchronizers, the FIFO entries
read by the other side, and the APB request, acknowledge and answer) become
ordinary paths of scan_clk. They are timed in capture with the rest, at SS
and FF, by ``make capture-timing`` (Timing constraints, Scan capture). On
the layouts of both parts hold is met on all of them (run record Scan
capture timing), so no flop is masked for timing. If a later layout misses
hold on such a path, the flop at its end must be masked in every pattern
until the layout is mended, because it may take the value launched in the
same pulse.

The pattern generator must treat the following as unknown or constant:

- The macros (eight in the default part, six in the derivative) are in no
  chain, and in shift they are clocked whenever the shifted bits ask for an
  access, so their read data is unknown at capture. Their outputs are X
  sources. A flop that captures macro read data must be masked in every
  pattern in which its captured value depends on a macro. These are the 768
  flops of ``u_egress/prefetch`` (read from the hold register files) and the
  256 flops of ``u_tx/tp_tx_data`` (read from the replay SRAMs).
- ``u_apb/u_core_active_sync`` is in no chain and has no test bypass. Its
  input is a constant 1, so it holds 1 once ``rst_core_n`` has been high for
  two scan_clk pulses, which the first load after reset gives. It feeds only
  the first stage of ``u_apb/u_core_active_resync``, which is on the APB
  chain. The generator must take the synchronizer's output as a constant 1,
  and no flop needs a mask for it.
- The other flops outside the chains reach no scan flop in capture. test_mode
  bypasses the reset synchronizers and holds both enables of the rate mux
  low, and the spare flops drive nothing.

A capture pulse also writes a macro whenever the loaded state asks for a
write. The macros hold no test state, so this needs no rule.

Spare cells
-----------

The block carries 349 spare cells for a metal-only ECO, placed by
``flow/spares.tcl`` after global placement in 41 groups over the
standard-cell area, outside the macros, their halos and the channel
blockages. The mix and the grid are derived in the specification
(Nathdwara-PTA specification, Spare cells).

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Inputs
   * - INVx2, BUFx2, NAND2xp5, NOR2xp33, AOI21xp5, OAI21xp5, AO22x1, XOR2xp5
     - 41 of each
     - tied low by the group's TIELOx1
   * - DFFHQNx1
     - 21, in every other group
     - D tied low, CLK on the core clock tree
   * - TIELOx1
     - 41, one a group
     -

A spare is named ``spare_<group>_<index>``, its tie cell ``spare_<group>_tie``
and the tie net ``spare_<group>_low``. Outputs are left open. The gates and
ties are dont_touch, so repair never removed or resized them.

A metal-only ECO works on the routed database of the released block:

1. Pick the spare of the needed function in the nearest group.
2. Disconnect its inputs from the tie net, connect them and its output to the
   nets of the change, and leave unused inputs on the tie.
3. Route again only the nets that changed, with incremental global routing
   and detailed routing after their old wires are removed.

No cell is added, moved or resized, so only metal and via masks change. The
outline, pins and abstract stay the same, while the netlist, SPEF, timing
models and GDS are made again and must be signed off again. A spare flop is
already a sink of the core tree and needs no clock wire in the core domain.
For the switch-port or APB side its clock pin must be moved to a leaf net of
that side's tree, which puts it off the tree's balance, and its timing must be
checked. A spare flop is not a scan flop, and a flop added by an ECO is in no
chain.

Release 1.3 is a new layout, so its spares are placed afresh and none is
used. The floorplan check on its routed DEF reports "0 spares used, 349
left", 41 of each gate and 21 flops, 0.99% of 35,407 cells, with every point
of the standard-cell area within 14.8 um of a group. Release 1.1's patch, with its list of used
spares and of those left, applies only to release 1.1's database, which
``make release-1.1`` rebuilds from commit 69e84d2 (run record Release 1.1
patch).

Transmit hold
-------------

CONTROL.TX_HOLD (0x044, bit 0) stops the adapter's flit output at a packet
boundary, and STATUS.TX_HELD (bit 20) says when the last flit beat has left
(Nathdwara-PTA interface, section Transmit hold). The ID register reads
0x50544102 from release 1.1 on, so software can tell whether the hold exists.

The hold does not silence ``tp_tx``, because control packets answer the far
adapter's flits. Before the crossbar route of a port is changed, the router
should:

1. Set TX_HOLD in the far adapter and in this one, and read CONTROL back in
   each.
2. Poll STATUS in both until TX_HELD is 1 and the outstanding count (bits 9:4)
   is 0, so that every flit has been acknowledged and no control packet is
   due.
3. Re-route the crossbar or change the rate.
4. Clear TX_HOLD in both adapters. Kept replays and resync requests go first.

A core reset clears TX_HOLD. A rate change keeps it.

Hand-off views
--------------

``make views`` writes the views of the block into ``build/views/`` from the
last routed database that ``make gds`` left, and checks each of them there.
``make views-release`` then copies the abstract, the mode SDCs and the timing
models into ``views/``, and sign-off compares those copies with the views that
``make views`` builds again. GDS, netlist and SPEF are only rebuilt, and are
never committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corners
     - Made from
   * - Layout
     - ``pta.gds``
     -
     - the GDS that the flow merged, copied
   * - Abstract
     - ``pta.lef``
     -
     - the routed database, with every occupied layer blocked over the outline
   * - Netlist
     - ``pta.v``
     -
     - the routed netlist, copied
   * - Parasitics
     - ``pta.spef``
     - one extraction for all corners
     - the flow's final step, copied
   * - Constraints
     - ``pta_func_g4.sdc``, ``pta_func_g3.sdc``, ``pta_scan_shift.sdc``
     - SS
     - each mode SDC, read on the routed design with its SPEF and written back
   * - Timing models
     - ``pta_func_g4_CORNER.lib``, ``pta_func_g3_CORNER.lib``
     - SS, TT, FF
     - each mode SDC without ``set_driving_cell``, one session a corner
   * - Timing models
     - ``pta_scan_shift_CORNER.lib``
     - SS, FF
     - as above

Shift is modelled at SS and FF only, for the chip's timing of the chains
through both copies (setup at SS, hold at FF). The corners are those of the
cell library. The SRAMs and register files have
a typical view only, so their timing is the same in every model, within the
derates of the SDC, and the figures that rest on them are estimates.

.. list-table::
   :header-rows: 1

   * - Corner
     - Conditions
     - func_g4 clock to output
     - func_g3 clock to output
     - scan_shift clock to output
   * - SS
     - 0.63 V, 100 C
     - 551.9 ps
     - 550.7 ps
     - 586.1 ps
   * - TT
     - 0.70 V, 25 C
     - 389.9 ps
     - 389.1 ps
     -
   * - FF
     - 0.77 V, 0 C
     - 301.1 ps
     - 300.6 ps
     - 314.5 ps

The figures are the worst clock-to-output arc of each model at zero load, as
the view check read it on release 1.4's views. The worst port is
``scan_out[3]`` in the functional models and ``scan_out[9]`` in shift (Scan
output timing), and no functional path uses a scan output. The SDC views
carry the 1.1 GHz periods (909.1 ps for clk_g4 and clk_pcie, 1,818.2 ps for
clk_g3); the models' arcs do not depend on the period. The abstract LEF is
release 1.3's, byte for byte.

The SPEF is extracted by the flow's final step from the routed layout with
the platform's extraction rules. ASAP7 has one set of rules, with no minimum
or maximum RC, so the one SPEF serves every corner: the SDC views, the timing
models at SS, TT and FF, and flat timing of the chip with both copies at any
corner. Sign-off extracts its own parasitics afresh with the same rules.

How the views are made:

- The abstract blocks M1 to M7 and the threshold implant layers over the
  whole outline. The chip therefore reaches the block only at its pins, and
  routes over it on M8 and M9.
- Each SDC view is the committed mode SDC, read on the routed design at SS
  and written back. The port delays then stand against a register clock pin
  near the mean clock arrival of the routed tree, and the file needs none of
  the sign-off command's SDC procedures. The input driver
  (BUFx2_ASAP7_75t_R) and the output loads stay in it.
- Each timing model is written in a session of its own, with only that
  corner's cell libraries loaded, the routed parasitics read in and clocks
  propagated. With several corners loaded, the fast model would take the slow
  clock-to-output, which hides hold at the chip. The models leave out
  ``set_driving_cell``, because the driver of the clock port would otherwise
  be counted into every arc.
- The first line of each LEF, SDC and Liberty view names ``make views``, in
  place of the header that the layout tool writes, so that a rebuilt view
  compares equal to its committed copy.

Ports without an arc in the functional models are the scan ports that those
modes hold constant (``test_mode``, ``scan_en``, ``scan_clk``, ``scan_in``),
and the 21 APB input bits that no logic reads (``apb_paddr[1:0]``,
``apb_pprot``, ``apb_pwdata[31:16]``).

``make views`` fails if any check fails. Each check runs in a fresh session:

- The LEF is read back with the technology LEF alone. Its size must equal the
  routed outline, its pins the routed pin list, the signal pins must lie on
  M5 or M7, the supply pins on M7, and M1 to M7 must be obstructed.
- The netlist is linked against the cell libraries. Each SDC view is read onto
  it without a warning, must keep the clocks and periods of its mode, and
  must give every port with a delay both a minimum and a maximum.
- Each timing model is read on its own, must have exactly the netlist's
  ports, and must have an arc on every port that logic uses and the mode does
  not hold constant.
- In each mode the worst clock-to-output must fall from SS through TT to FF.

``make views-bad`` runs the same checks on copies of the views in which one
view is damaged (a LEF and a Liberty file cut off, a clock period changed, a
port delay removed), and passes only when each copy fails its own check.

Derivative part
---------------

The derivative holds the replay buffer in two fakeram_256x128 instead of four
fakeram_256x64, so it has six macros and ten macro clock pins. The chip takes
it in release 1.4's place with no change: outline, pins, pin order, ports,
supply straps and feed points are release 1.4's, its abstract LEF is byte
for byte release 1.4's (``make lef-pins-check PART=derivative`` holds the
1,156 signal pins to it), and its timing models have the same ports and arcs
as the released part's. Only the delays in the models differ. Function,
registers, cycle counts, both speed grades and every rule of these notes are
the released part's. The figures below were read from the derivative's
layout L3 (DEF SHA-256 c2135546...), built by ``make gds PART=derivative``.

.. list-table:: Macros of the derivative (lower left corner, um)
   :header-rows: 1

   * - Instance
     - Cell
     - Place
     - Bytes or lanes
   * - ``u_replay/u_sram_0/u_macro``
     - fakeram_256x128, MY
     - 1.112, 13.440
     - bytes 0 to 15 of every beat
   * - ``u_replay/u_sram_1/u_macro``
     - fakeram_256x128, R0
     - 179.280, 13.440
     - bytes 16 to 31
   * - ``u_egress/u_rf_0`` to ``u_rf_3``
     - fakeregfile_128x64, R0
     - x 27.928, 70.120, 118.792, 160.840; y 63.840
     - lanes 8i to 8i+7

.. list-table:: Clock arrivals of the derivative (``make clock-arrivals PART=derivative``)
   :header-rows: 1

   * - Clock at the pin
     - Tree
     - Mode
     - Sinks
     - SS earliest, mean, latest (ps)
     - FF earliest, mean, latest (ps)
   * - clk_g4
     - core
     - func_g4
     - 8,035
     - 224.6, 252.8, 291.4
     - 129.7, 150.4, 174.6
   * - clk_g3
     - core
     - func_g3
     - 8,035
     - 223.4, 251.0, 289.1
     - 129.7, 150.1, 174.0
   * - clk_pcie
     - switch-port side
     - func_g4, func_g3
     - 2,164
     - 203.4, 224.3, 247.2
     - 124.3, 137.4, 152.0
   * - clk_apb
     - APB side
     - func_g4, func_g3
     - 41
     - 123.3, 133.9, 146.3
     - 78.6, 84.9, 91.5
   * - scan_clk
     - core
     - scan_shift
     - 8,035
     - 226.3, 254.2, 292.4
     - 130.9, 151.3, 175.3

The mean core arrival is within 2 ps of the released part's, so a chip that
balances its port registers to one part suits the other. The derivative has
127 clock gates (the released part 129). Their enables are met in every
mode (``make gate-enable-slack PART=derivative``): in func_g4 setup +178.2 ps
at SS and +486.3 ps at FF at 1.1 GHz, +269.1 and +577.2 ps at 1.0 GHz, and
hold +201.3 ps at SS and +99.6 ps at FF at either clock.

.. list-table:: Power and static IR drop of the derivative (typical corner)
   :header-rows: 1

   * - Window
     - Power, 1.0 GHz
     - Power, 1.1 GHz (scaled)
     - IR drop VDD, VSS at 1.0 GHz
     - IR drop VDD, VSS at 1.1 GHz (bound)
   * - Sign-off workload
     - 66.91 mW
     - 73.52 mW
     - 1.03%, 1.01%
     - 1.13%, 1.11%
   * - Full traffic
     - 79.84 mW
     - 87.74 mW
     - 1.16%, 1.13%
     - 1.27%, 1.25%

At the two SRAMs' supply pins the drop is 0.44 to 0.46% on VDD and 0.41 to
0.43% on VSS on the workload, and at most 0.54% at full traffic, so the
worst point of either rail stays at a register file (``u_egress/u_rf_2``).
The power and IR-drop figures come from ``make derivative-power``, which runs
the sign-off command's power and ir checks with 8.0 mW in each
fakeram_256x128 and 2.5 mW in each register file, because the derivative's
own sign-off configuration cannot run them (README, Open). The 1.1 GHz
figures are scaled and bounded as for the released part. The macro figures
are estimates, so the drops are too. The chip's grid may therefore drop
0.73% of the supply on VDD and 0.75% on VSS at full traffic in the 1.1 GHz
derivative.

The derivative's ten scan chains are stitched by the same rules: seven core
chains of 1,141 to 1,143 flops, two switch-port chains of 1,080 and the APB
chain of 37. The first core chain, whose strip holds no flop that a
synchronous reset clears, ends on ``u_replay/sram_address[0][1]``, borrowed
from the next strip, so that ``scan_out[0]`` is known after reset. Shift and
capture timing, the capture protocol and the macro clocks in shift are as
for the released part, with ten macro clock pins in place of twelve. The
derivative carries 417 spare cells in 49 groups (the released part 349 in
41), because more of its core is open to standard cells, with the same mix,
names and rules.

Where the figures come from
---------------------------

.. list-table::
   :header-rows: 1

   * - Figures
     - Layout
     - Source
   * - Pins, M7 straps, feed points, macros
     - release 1.3, unchanged in release 1.4
     - the routed DEF and the floorplan check on the routed DEF
   * - Scan chains, spare cells
     - release 1.4
     - the routed DEF, the flow's chain file and the floorplan check
   * - Clock arrivals, macro clock pins, clock gate enables
     - release 1.4
     - ``make clock-arrivals`` and ``make gate-enable-slack`` on the routed
       database with its SPEF, one corner a session, at 909.1 ps and at
       1,000 ps
   * - Macro clock edges in shift
     - release 1.4
     - the scan shift run of ``make netsim`` on the routed netlist
   * - IR drop and block power
     - release 1.4
     - the power and ir checks of sign-off, on the workload and on its
       full-traffic window, at 1.0 GHz, and ``make speed-grade-power`` for
       1.1 GHz
   * - Worst clock-to-output of the models
     - releases 1.1 to 1.4
     - the checks of ``make views`` and the committed models of each release

Release 1.4's layout is the one that the flow builds from commit f253f99 and
every later commit up to the release, whose flow files are the same.
Releases 1.0 to 1.2 had another outline and other pin places.

Nothing in these notes has been checked in a chip. The two copies have not
been placed, routed or timed together.
