# Reports the starting utilization that the synthesized netlist gives on the
# frozen core. Every DFFHQN is counted at the area of the SDFH that replaces
# it, so the figure already holds the scan flops.
read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc area_of { master } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_of $master]}]
    continue
  }
  if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [area_of $master]}]
}

# CORE FROM THE FLOW SETTINGS
lassign $::env(CORE_AREA) x0 y0 x1 y1
set core_width [expr {$x1 - $x0}]
set core_height [expr {$y1 - $y0}]

set out [open $::env(FLOW_BUILD)/synth/utilization.txt w]
puts $out [format "cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts $out [format "core %.2f x %.2f um" $core_width $core_height]
puts $out [format "starting utilization %.3f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $out
