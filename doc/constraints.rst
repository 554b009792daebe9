Timing constraints
==================

The block is timed flat in three modes on one netlist and one clock tree, at
the slow, typical and fast corners. The budgets below are set at the slow
corner (SS, 0.63 V, 100 C). Each mode has its own SDC in ``constraints/``, and
the layout flow reads a fourth, ``flow.sdc``, that holds all three at once.
Times in the SDCs are in ps and loads in fF. The limits of the sign-off
configuration are in ns.

The block is closed for the faster speed grade, with clk_g4 and clk_pcie at
1.1 GHz, and the same layout is signed off again at 1.0 GHz. Every SDC takes
the period of clk_g4 and clk_pcie from the environment variable
``PTA_PERIOD_PS`` (909.1 by default in the Makefile, 1000 for the 1.0 GHz
part), and clk_g3 runs at twice that period. The sign-off configuration sets
the variable for each mode: func_g4 and func_g3 at 909.1, and the modes
func_g4_1g0 and func_g3_1g0, which read the same SDCs, at 1000. The external
delays stay in nanoseconds, as the specification gives them, and the setup
uncertainty stays at 30 and 60 ps, which is more than 3% of the faster
periods.

Clocks
------

Every clock is named after its port and is asynchronous to every other one.
The core domain has no clock of its own: it is timed as clk_g4 or clk_g3,
propagated through the rate mux.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ps)
     - Setup uncertainty (ps)
     - Hold uncertainty (ps)
     - Modes
   * - clk_g4
     - 909.1 (1000 at 1.0 GHz)
     - 30
     - 10
     - func_g4, func_g3
   * - clk_g3
     - 1818.2 (2000)
     - 60
     - 10
     - func_g4, func_g3
   * - clk_pcie
     - 909.1 (1000)
     - 30
     - 10
     - func_g4, func_g3
   * - clk_apb
     - 10000
     - 300
     - 10
     - func_g4, func_g3
   * - scan_clk
     - 10000
     - 300
     - 10
     - scan_shift

Cells and nets carry a derate of 5% early and late. The replay SRAMs and the
hold register files have a typical Liberty view only, so their cell delays
carry 10%, and every figure that rests on them is an estimate.

Modes
-----

In func_g4 the Gen3 clock gate of the rate mux is closed by case analysis on
``u_rate_mux/u_g3_icg/u_cell/ENA``, and in func_g3 the Gen4 gate on
``u_rate_mux/u_g4_icg/u_cell/ENA``. The live enable is left free. OpenSTA passes
no rising edge through an ICGx1 whose enable is held at 1, so holding the live
side would leave every core register and all twelve macro clock pins
unclocked. Both functional modes define all four functional clocks, since the
idle side's synchronizers in the rate mux still run on their own clock.
test_mode, scan_en and scan_clk are 0.

In scan_shift only scan_clk is defined, and test_mode and scan_en are held at 1
on their ports. The scan clock gate of the rate mux has test_mode as its
enable, so OpenSTA sees that enable held at 1 and passes no rising edge into
the core tree. We hold the port and not the gate's pin, because every other
user of test_mode (the test muxes, the reset bypasses and the forced-low
functional enables) must see the mode. Sign-off times a gate with a held enable
itself, so the core registers are timed in shift there. In our own OpenSTA
sessions the core's shift paths are timed with ``flow.sdc`` instead, where
test_mode is free. The tester holds the functional clocks low and the resets
released during shift, which scan_shift states by case analysis.

Budgets
-------

Port delays count from the mean clock arrival at the registers. The sign-off
procedure ``at_mean_arrival`` picks the reference register once the tree is
built. Drivers are BUFx2_ASAP7_75t_R on every input, clocks included. Loads
are 4 fF on PCIe, APB and scan outputs and 10 fF on transport outputs, which
cross the spine. The windows are given at 1.1 GHz, with the 1.0 GHz figure in
parentheses.

.. list-table::
   :header-rows: 1

   * - Path
     - Window
   * - PCIe input to its first register
     - 909.1 - 400 - 30 = 479.1 ps (570), less setup
   * - Register to PCIe output
     - 909.1 - 400 - 30 = 479.1 ps (570), less clock-to-output
   * - Transport input or output, Gen4
     - 909.1 - 550 - 30 = 329.1 ps (420)
   * - Transport input or output, Gen3
     - 1818.2 - 1100 - 60 = 658.2 ps (840)
   * - APB input or output
     - 10000 - 4500 - 300 = 5200 ps
   * - Core register to register, Gen4
     - 909.1 - 30 = 879.1 ps (970)
   * - Core register to register, Gen3
     - 1818.2 - 60 = 1758.2 ps (1940)
   * - Scan shift, register to register
     - 10000 - 300 = 9700 ps
   * - Scan and functional ports in shift
     - 10000 - 4500 - 300 = 5200 ps
   * - Register to scan_out in functional modes
     - 60% of the chain's period, less uncertainty
   * - Crossing or asynchronous input to its first register
     - 909.1 ps (1000), clock latency ignored
   * - Hold at every register
     - 10 ps uncertainty, minimum input delay 30 ps, minimum output delay 0

The late derate takes 5% of each window, so the Gen4 transport window leaves
about 313 ps of nominal logic and wire at 1.1 GHz, and a core path about
837 ps. Port registers may also sit off the mean arrival, within what the sign-off's
clock check allows at ASAP7 (5% of the period or 30 ps), and that comes out
of the same window. The
transport credit input into the credit counter is the tightest port path
(run record Release 1.4).

The tester runs scan_clk at 100 MHz from outside the block, as the system
fabric runs clk_apb, so shift takes the APB budget of 4.5 ns each way. In shift
the tester also drives and samples the functional ports, with the same budget.

In the functional modes nobody samples scan_out, but every output must be
timed. Each scan_out is timed against the clock of the chain that ends on it,
with 40% of that clock's period outside the block, the share of the PCIe
ports. The SDC finds that clock in the netlist, so it follows the stitching.

Exceptions
----------

Every crossing between clocks and every asynchronous input is bounded by
``set_max_delay -ignore_clock_latency`` of one period of clk_g4 (909.1 ps, and
1000 ps at 1.0 GHz, the limit of the specification), with ``set_false_path
-hold`` beside it. The asynchronous rate select keeps 1000 ps in shift. The bound is one
period of the fastest clock, so bits that cross together arrive within less
than one capture period of each other, and held data settles before the
synchronized control that qualifies it. The sign-off modes have no clock
group and no full false path between clocks.

.. list-table::
   :header-rows: 1

   * - Exception
     - Modes
     - Reason
   * - Idle side's ICG enable at 0
     - func_g4, func_g3
     - Selects the rate. The live enable stays free (above).
   * - test_mode, scan_en and scan_clk at 0
     - func_g4, func_g3
     - Functional operation.
   * - scan_in at 0
     - func_g4, func_g3
     - scan_en is 0, so no register takes SI, but the scan flops' Liberty times
       SI whatever SE holds.
   * - rate_sel bounded, no hold check
     - all
     - Asynchronous input to the rate controller's synchronizer.
   * - rst_core_n, rst_pcie_n, rst_apb_n bounded, no hold check
     - func_g4, func_g3
     - Asynchronous assertion into the reset synchronizers (the FIFO ones take
       both resets) and the rate mux, released through two flops.
   * - FIFO pointers into ``sync_meta`` of ``u_wr_pointer_sync`` and
       ``u_rd_pointer_sync``
     - func_g4, func_g3
     - One bit changes a step (Johnson code), so the bound keeps the skew
       between bits under one capture period.
   * - FIFO entries to the reading clock
     - func_g4, func_g3
     - An entry is read at least two reader cycles after the pointer that
       covers it was written.
   * - APB request and acknowledge, core reset into the APB side
     - func_g4, func_g3
     - Four-phase handshake through two-flop synchronizers.
   * - The APB side's core-active flag into ``u_apb/u_apb_side_active_sync``
     - func_g4, func_g3
     - A level into a two-flop synchronizer, bounded like the request and
       acknowledge.
   * - clk_apb to the D pins of ``u_apb/reg_write``, ``reg_addr``,
       ``reg_wdata`` and ``reg_strb`` bounded, no hold check
     - func_g4, func_g3
     - These are the core's copies of the held access. The held flops load
       only as the request rises and keep their value until the acknowledge
       drops, and the core copies them at least two core cycles after they
       load. The bound names the copies' D pins because scan replaces the held
       flops after the floorplan, and an exception on them would be lost.
   * - ``u_apb/answer_*`` to clk_apb
     - func_g4, func_g3
     - Held from the acknowledge to the next request, taken once the
       acknowledge is synchronized.
   * - Into ``g4_*_meta`` and ``g3_*_meta`` of the rate mux
     - func_g4, func_g3
     - Each side synchronizes the core's select and the other side's enable.
       In each mode the side that runs on the core's clock takes the select
       as an ordinary path.
   * - test_mode and scan_en at 1, functional clocks at 0, resets at 1
     - scan_shift
     - Shift as the tester runs it.

No multicycle path and no false path inside one clock is used.

Layout flow
-----------

One netlist and one tree must close both rates and shift, so ``flow.sdc``
defines all five clocks and leaves test_mode and scan_en free. scan_clk then
reaches every register through the test muxes and the scan gate, and the
shift paths get hold repair. The port budgets, loads and derates are those of
the modes, and the transport ports carry both rates' delays. The ports also
carry the tester's view of shift, and each scan_out also its chain's
functional budget.

Two clock groups tell the flow what the muxes guarantee:

- clk_g4 and clk_g3 are physically exclusive. The rate mux puts one of them
  on ``clk_core`` at a time. Without the group the flow would also time every
  core path from one rate to the other, with no common clock path, and repair
  hold on those false paths with buffers that slow Gen4. With it, a core path
  is timed at each rate with the tree below the OR3 common to launch and
  capture, so the hold that Gen3 needs is the hold that Gen4 needs. The rate
  mux's own crossings between the two clocks are left to the sign-off modes,
  which bound them.
- scan_clk is physically exclusive with the four functional clocks, since
  test_mode hands every tree over at the test muxes and the scan gate.

The flow counts an endpoint as constrained only when its start has a clock,
so the asynchronous inputs get a zero input delay on scan_clk, which the
tester drives them against. Their one-period bounds then apply as in the modes.
One bound of the modes is not seen by the flow: the rate mux's crossings
between clk_g4 and clk_g3, which the group hides. They stay inside the mux at
the west end, so they are short by placement, and sign-off checks them in both
functional modes.

After the tree the flow drops the placed constraints and reads ``flow.sdc``
once more with the tree built, so that every port delay counts from the mean
register arrival as in sign-off, and nothing from before the tree is left
beside it. The tester's inputs then take sign-off's 30 ps minimum delay.

Scan capture
------------

``scan_capture.sdc`` times the capture cycle of the scan protocol
(Integration notes, Scan capture). It is not a sign-off mode. It holds
test_mode at 1 and scan_en at 0, and like scan_shift it defines scan_clk
alone at 10000 ps with 300 and 10 ps of uncertainty, holds the functional
clocks low and the resets released, and gives the ports the tester's 4.5 ns.
Every domain then runs on scan_clk, so the crossings of the functional
modes are timed here as paths inside one clock. The SDC has no false or
multicycle path between registers. Besides the case analysis, its only
exception is the bound on ``rate_sel`` that scan_shift also carries.

The capture check times the SDC in the router's timer, which passes scan_clk
through the rate mux's scan gate with its enable held at 1, so the core
registers are clocked there (unlike OpenSTA, see Modes). It splits the paths
by the tree that clocks each end (core, switch-port side, APB side and the
rate mux's two source sides). The SI pins of the scan flops keep their hold
check with scan_en at 0, so shift paths are counted inside a domain too.
