First synthesis and the crossing FIFO depth
===========================================

The first synthesis of the full RTL ran in the flow at 05:43 (``make synth``),
with the crossing FIFO depth at 7 (``FIFO_DEPTH`` in ``rtl/pta.sv``). It read
the 18 files of ``rtl/files.f`` at the slow corner with RVT, LVT and SLVT cells
and kept every register of the source. Placement of the same netlist followed
at 05:50 and is the first placement in the run table.

.. list-table::
   :header-rows: 1

   * - Figure
     - First synthesis, 05:43
     - Current synthesis, 07:29 (031c0ce)
   * - Cells
     - 41,660
     - 38,779
   * - Registers
     - 10,178
     - 10,236
   * - Area, cells and macros
     - 10,261.7 um2
     - 10,011.7 um2
   * - Setup slack, estimated on ideal clocks and fan-out wires
     - -81.3 ps (TNS -289.4 ps)
     - reported in another form, not compared
   * - Outline from it (``flow/core_size.tcl``)
     - 209.52 x 104.76 um
     - 207.36 x 103.68 um

The count sits well inside the plan's 50,000 cells and the limit of 100,000
(design review, row R11). Later RTL changes took it down, mainly the CRC
remainder kept in a block-companion basis (e381b59). On the current netlist
the sign-off size check reports 38,747 of the 100,000 cells planned, since it
counts cells differently from synthesis.

Depth of the crossing FIFOs
---------------------------

The requirements plan 6 entries and accept 5 to 7 after trial synthesis. The
design review ruled out 5 (row R4) and left 6 or 7 to the throughput figures.
The FIFO unit test (``make unit``, bench ``fifo_depth6`` and ``fifo_depth7``)
measures beats a cycle with the clock edges apart, with both edges at the same
instant, and with one clock 0.1% slower so that the phase drifts through every
value.

With the read valid taken from a register, the slot reuse loop was eight
cycles long. DEPTH 7 then gave 0.875 beats a cycle with aligned edges, and the
top-level Gen4 workload ran at 9.14 cycles a flit in both directions against
the goal of 8. Commit 72aec89 decodes the read valid from the read pointer and
the synchronizer output, with no register in between, which makes the loop
seven cycles.

.. list-table:: FIFO unit test (beats a cycle) and top-level workload
   :header-rows: 1

   * - RTL
     - DEPTH
     - Edges apart
     - Edges together
     - Gen4 workload, cycles a flit
   * - registered read valid (9123a7d, 3ad9606)
     - 6
     - 0.857
     - 0.750
     - not run
   * - registered read valid
     - 7
     - 1.000
     - 0.875
     - 9.14
   * - decoded read valid (72aec89), ``make unit`` at 47da46e
     - 6
     - 1.000
     - 0.857
     - not run
   * - decoded read valid, whole sign-off run (RTL at 031c0ce)
     - 7
     - 1.000
     - 1.000
     - 8.000 ingress and egress

The unit figures after the change are from the run of ``make unit`` at
47da46e, in the simulator over three seeds and in Verilator, all four alike::

  FIGURE fifo_depth6_beats_per_cycle_edges_apart 1.000
  FIGURE fifo_depth6_beats_per_cycle_edges_together 0.857
  FIGURE fifo_depth7_beats_per_cycle_edges_apart 1.000
  FIGURE fifo_depth7_beats_per_cycle_edges_together 1.000

DEPTH 6 still cannot hold one beat a cycle when the two clocks switch at the
same instant, so DEPTH 7 was kept.

What DEPTH 7 costs
------------------

To price the seventh entry, the current RTL was synthesized once more with
``FIFO_DEPTH`` set to 6 in a copy, with the flow's synthesis script and
settings, and nothing else changed.

.. list-table::
   :header-rows: 1

   * - RTL at 031c0ce
     - Cells
     - Registers
     - Area, cells and macros
   * - DEPTH 7 (the flow's synthesis, 07:29)
     - 38,779
     - 10,236
     - 10,011.7 um2
   * - DEPTH 6 (trial copy)
     - 37,903
     - 9,694
     - 9,753.0 um2
   * - Difference
     - 876
     - 542
     - 258.7 um2 (2.7%)

The 542 registers are one 257-bit entry in each of the two FIFOs and the
longer Johnson pointers with their synchronizers.

Not run
-------

- The top-level workload with DEPTH 6 and the decoded read valid. The unit
  test already shows it short of one beat a cycle with aligned edges.
- Placement of the DEPTH 6 netlist. Its setup slack was only estimated, at
  -108.6 ps on ideal clocks and fan-out wires.
