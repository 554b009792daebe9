set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc instances_of { master_name } {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc size_of { name } {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# place_macro moves a macro onto the routing tracks, which can lift it past
# the core edge; it is then lowered step by step until it fits.
proc place_flush { name x orientation } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core_top [[$block getCoreArea] yMax]
  set inst [$block findInst $name]
  set y [expr {$core_top / double($dbu) - [lindex [size_of $name] 1]}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  while {[[$inst getBBox] yMax] > $core_top} {
    set y [expr {$y - 0.012}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  }
}

# MACROS BY SLICE
# Replay SRAM i and hold register file i serve byte lanes 8i to 8i+7, and
# their instance names carry that index, so name order is slice order.
set rams [instances_of fakeram_256x64]
set regfiles [instances_of fakeregfile_128x64]
if {[llength $rams] != 4 || [llength $regfiles] != 4} {
  error "expected four fakeram_256x64 and four fakeregfile_128x64, found [llength $rams] and [llength $regfiles]"
}

set slice_width [expr {($core_x1 - $core_x0) / 4}]
set channel 10.0
set halo 2.0

# NORTH BAND
# Each pair faces its channel: the SRAM is mirrored so its pins look east,
# the register file keeps its pins on the west. Slices 0 and 1 sit against
# their west side and slices 2 and 3 against their east side, which leaves
# the gap at the centre of the north edge to the APB logic.
for {set slice 0} {$slice < 4} {incr slice} {
  set ram [lindex $rams $slice]
  set regfile [lindex $regfiles $slice]
  set ram_width [lindex [size_of $ram] 0]
  set regfile_width [lindex [size_of $regfile] 0]
  set pair_width [expr {$ram_width + $channel + $regfile_width}]

  if {$slice < 2} {
    set x [expr {$core_x0 + $slice * $slice_width}]
  } else {
    set x [expr {$core_x0 + ($slice + 1) * $slice_width - $pair_width}]
  }
  place_flush $ram $x MY
  place_flush $regfile [expr {$x + $ram_width + $channel}] R0
}

# HALOS AND CHANNEL BLOCKAGES
set halo_dbu [expr {round($halo * $dbu)}]
set boxes {}
foreach name [concat $rams $regfiles] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Soft blockages keep global placement out of every gap between two macros
# of the band, down to the foot of the shorter one, except the centre gap.
set boxes [lsort -integer -index 0 $boxes]
set centre [expr {round(($core_x0 + $core_x1) / 2 * $dbu)}]
for {set index 0} {$index < [llength $boxes] - 1} {incr index} {
  lassign [lindex $boxes $index] west_x0 west_y0 west_x1 west_y1
  lassign [lindex $boxes [expr {$index + 1}]] east_x0 east_y0 east_x1 east_y1
  if {$west_x1 <= $centre && $east_x0 >= $centre} {
    continue
  }
  set x0 [expr {$west_x1 + $halo_dbu}]
  set x1 [expr {$east_x0 - $halo_dbu}]
  set y0 [expr {max($west_y0, $east_y0) - $halo_dbu}]
  set y1 [expr {min($west_y1, $east_y1)}]
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setSoft
}
