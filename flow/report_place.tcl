source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(REPORTS_DIR)/place_summary.txt w]

# AREA AND CELLS
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  if {[$master isSequential] && ![string match ICG* [$master getName]]} {
    incr flops
    if {[string match SDFH* [$master getName]]} {
      incr scan_flops
    }
  }
}
puts $out [format "core              %.1f x %.1f um" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $out [format "utilization       %.1f %% (cells and taps %.0f um2, macros %.0f um2)" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area]
puts $out [format "cells             %d, %d flops of which %d scan" $cells $flops $scan_flops]
puts $out [format "SLVT cells        %d (%.1f %%)" $slvt [expr {100.0 * $slvt / $cells}]]

# TIMING
# Ideal clocks: the tree is not built yet.
foreach corner {slow fast} {
  puts $out [format "setup WNS %-6s  %.1f ps (TNS %.1f ps)" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max]]
}
foreach corner {slow fast} {
  puts $out [format "hold WNS %-6s   %.1f ps" $corner [sta::worst_slack -corner $corner -min]]
}
close $out

report_checks -path_delay max -corner slow -group_path_count 1 -format end > $::env(REPORTS_DIR)/place_worst_by_clock.txt
report_checks -path_delay max -corner slow -fields {slew cap fanout} > $::env(REPORTS_DIR)/place_worst_path.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/place_electrical.txt

# DEF for the floorplan check, the picture and the early sign-off run
write_def $::env(RESULTS_DIR)/3_place.def
