Register file placement offset
==============================

The register file (fakeregfile_128x64) has its pins on M4 along its west edge,
close to its own M4 supply rails. Placed at an arbitrary x, the pins fall
between the M3 and M5 tracks, and the router's vias onto them break the M4
end-of-line and spacing rules against the macro's rails. The west-edge pins of
the block had a similar fault: a via on a pin at the die edge put its cover
past the edge.

The offset was found while the flow was brought up, on a development netlist
that ran before the full RTL was synthesized. The trial routes at other
offsets were not kept. Their counts are those of the fix's commit (e841300).

Fix
---

Commit e841300 places each register file on the 144 nm grid that the M3 and
M5 tracks share, 136 nm past a grid point, and each SRAM with its pin column
centred on an M5 track (``flow/floorplan.tcl``). West-edge pins take the
second width of their layer and are centred on a track (``flow/pins.tcl``).

.. list-table::
   :header-rows: 1

   * - Run
     - Register file offset
     - Detailed routing faults at the end
   * - trial routes before e841300
     - other offsets on the 144 nm grid
     - 40 to 300 at each register file's pins, and 31 at the west pins
   * - development netlist, flow run of 05:37
     - 136 nm
     - 0 (1,116 after the first pass, then 263, 150, 135, 135, 0)
   * - full design, flow run of 06:49
     - 136 nm
     - 0
   * - full design, flow run at 031c0ce (07:41)
     - 136 nm
     - 0

The sign-off layout run of 07:15 on the routed layout of 06:49 passed the
macros and routing checks and reported no router violations.

Not checked
-----------

- Why exactly 136 nm works was not analysed further. The offset is a property
  of the register file's LEF and the platform's track plan, so a new register
  file view needs the search again.
