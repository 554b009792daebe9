# Writes the die and core of a 2:1 outline for the synthesized netlist.
# Utilization counts standard cells and macros over the core, with every
# DFFHQN taken at the area of the SDFH that replaces it.
set utilization 0.52
set margin 1.08
set row_height 0.27
set site_width 0.054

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

# Die height H with a 2:1 die: (H - 2m)(2H - 2m) = core area
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set m $margin
set die_height [expr {(6 * $m + sqrt(36 * $m * $m - 8 * (4 * $m * $m - $core_area))) / 4}]
set core_height [expr {round(($die_height - 2 * $m) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $m}]
set die_width [expr {2 * $die_height}]
set core_width [expr {$die_width - 2 * $m}]

set out [open $::env(FLOW_BUILD)/core_area.mk w]
puts $out [format "# cells %.1f um2, macros %.1f um2, utilization %.3f" $cell_area $macro_area \
  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $out [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
close $out
puts [format "Core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]
