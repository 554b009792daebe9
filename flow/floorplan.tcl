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

# Macro pins sit on M4 at one edge, so every macro goes on the 48 nm grid of
# the M4 tracks. A mirrored SRAM also has its pin column centred on an M5
# track. A register file goes on the 144 nm grid that the M3 and M5 tracks
# share, 136 nm past a grid point: at the other offsets tried, the router
# left 40 to 300 end-of-line and spacing faults between each register
# file's pins and its own M4 supply rails. Macros
# stand flush with the north edge of the core. Pairs on the west side round
# east and those on the east side round west, so no macro leaves the core.
proc place_on_tracks { name x orientation rounding } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
  lassign [size_of $name] width height
  set pitch 0.048
  set y [expr {floor(($core_top - $height) / $pitch) * $pitch}]
  if {$orientation eq "MY"} {
    set steps [expr {($x + $width - 0.024) / $pitch}]
    set steps [expr {$rounding eq "ceil" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    set x [expr {0.024 + $steps * $pitch - $width}]
  } else {
    set steps [expr {($x - 0.136) / 0.144}]
    set steps [expr {$rounding eq "ceil" ? ceil($steps - 1e-6) : ($rounding eq "floor" ? floor($steps + 1e-6) : round($steps))}]
    set x [expr {0.136 + $steps * 0.144}]
  }
  place_macro -macro_name $name -location [list [format %.3f $x] [format %.3f $y]] -orientation $orientation -exact
}

# REGISTER FILE SUPPLY
# A register file's M4 rails (0.048 to 8.312 um of its width) are fed only
# where the core's M5 straps cross them. The VSS straps of flow/pdn.tcl are
# centred 0.3 um into the core every 5.4 um and the VDD straps 0.192 um east
# of them, so a rail of 8.26 um spans two straps of each net only in a window
# of 2.3 um out of every 5.4 um. Each register file moves to the nearest
# place in that window, which keeps release 1.2's worst IR drop, at the
# register files with one strap of a net, from coming back.
proc regfile_x { x direction } {
  set core_x0 [expr {[[[ord::get_db_block] getCoreArea] xMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set best ""
  for {set strap 0} {$strap < 40} {incr strap} {
    set vss [expr {$core_x0 + 0.3 + 5.4 * $strap}]
    set steps [expr {ceil(($vss - 2.56 - 0.136) / 0.144 - 1e-6)}]
    for {set candidate [expr {0.136 + $steps * 0.144}]} {$candidate <= $vss - 0.208 + 1e-6} {set candidate [expr {$candidate + 0.144}]} {
      if {$direction eq "up" && $candidate >= $x - 1e-6 && ($best eq "" || $candidate < $best)} {
        set best $candidate
      }
      if {$direction eq "down" && $candidate <= $x + 1e-6 && ($best eq "" || $candidate > $best)} {
        set best $candidate
      }
    }
  }
  return $best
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
# the gap at the centre of the north edge to the APB logic. The channel is
# 10 um or, where the register file's supply window asks, up to 5.4 um wider.
for {set slice 0} {$slice < 4} {incr slice} {
  set ram [lindex $rams $slice]
  set regfile [lindex $regfiles $slice]
  set ram_width [lindex [size_of $ram] 0]
  set regfile_width [lindex [size_of $regfile] 0]

  if {$slice < 2} {
    set x [expr {$core_x0 + $slice * $slice_width}]
    place_on_tracks $ram $x MY ceil
    set ram_box [[$block findInst $ram] getBBox]
    set regfile_x [regfile_x [expr {[$ram_box xMax] / double($dbu) + $channel}] up]
    place_on_tracks $regfile $regfile_x R0 ceil
  } else {
    set regfile_x [regfile_x [expr {$core_x0 + ($slice + 1) * $slice_width - $regfile_width}] down]
    place_on_tracks $regfile $regfile_x R0 floor
    place_on_tracks $ram [expr {$regfile_x - $channel - $ram_width}] MY floor
  }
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

# TRANSPORT CREDIT COUNTER
# tp_tx_credit arrives 550 ps into the cycle at the east end of the south
# edge. Left to global placement, the counter that it feeds (u_tx/credit)
# stood 130 um west of the pin and missed setup at SS by 27 ps at 909.1 ps.
# Its registers are therefore held in a region at the south-east corner of
# the core, next to the pin, of the size that served the derivative. The
# counter's outputs have the whole cycle to reach the scheduler.
set region [odb::dbRegion_create $block credit_counter]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round(($core_x1 - 22.0) * $dbu)}] [$core yMin] \
  [$core xMax] [expr {round(25.0 * $dbu)}]
set group [odb::dbGroup_create $region credit_counter]
set counter_registers 0
foreach inst [$block getInsts] {
  if {[string match {u_tx/credit\[*} [string map {\\ {}} [$inst getName]]]} {
    $group addInst $inst
    incr counter_registers
  }
}
if {$counter_registers != 8} {
  error "expected eight u_tx/credit registers, found $counter_registers"
}
