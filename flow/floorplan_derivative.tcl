set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]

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

proc snap { value offset pitch rounding } {
  set steps [expr {($value - $offset) / $pitch}]
  set steps [expr {$rounding eq "ceil" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$offset + $steps * $pitch}]
}

# Every macro stands flush with the north edge of the core, on the 48 nm
# grid of the M4 tracks that its pins land on.
proc place_north { name x orientation } {
  set block [ord::get_db_block]
  set core_top [expr {[[$block getCoreArea] yMax] / double([$block getDbUnitsPerMicron])}]
  set height [lindex [size_of $name] 1]
  set y [snap [expr {$core_top - $height}] 0 0.048 floor]
  place_macro -macro_name $name -location [list [format %.3f $x] [format %.3f $y]] -orientation $orientation -exact
}

# An SRAM's pin column lies on its west edge (R0), or on its east edge when
# mirrored (MY). Either way the column is centred on an M5 track (offset
# 12 nm, pitch 48 nm), so the pin wires drop straight onto it.
proc ram_x { x width orientation rounding } {
  if {$orientation eq "MY"} {
    return [expr {[snap [expr {$x + $width - 0.012}] 0.012 0.048 $rounding] + 0.012 - $width}]
  }
  return [snap $x 0 0.048 $rounding]
}

# REGISTER FILE SUPPLY
# A register file's M4 rails (0.048 to 8.312 um of its width) are fed only
# where the core's M5 straps cross them. The rails span two straps of each
# net only when the west edge lies 0.21 to 2.56 um west of a VSS strap
# (centred 0.3 um into the core every 5.4 um). Each register file goes to the
# nearest such place on the 144 nm grid, 136 nm past a grid point, which
# kept the router clean of faults at its pins in the default part.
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

# MACROS
# u_sram_0 holds bytes 0 to 15 of every beat and u_sram_1 bytes 16 to 31, so
# each serves one half of the south edge. Register file i serves byte lanes
# 8i to 8i+7, a quarter of the edge.
set rams [instances_of fakeram_256x128]
set regfiles [instances_of fakeregfile_128x64]
if {[llength $rams] != 2 || [llength $regfiles] != 4} {
  error "expected two fakeram_256x128 and four fakeregfile_128x64, found [llength $rams] and [llength $regfiles]"
}

set core_width [expr {$core_x1 - $core_x0}]
set channel 10.0
set halo 2.0

# REPLAY SRAMS
# Each SRAM stands against the outer edge of its half, u_sram_0 mirrored so
# its pins look east and u_sram_1 unmirrored with its pins looking west, both
# into the logic of their half. The walls that they make stand at the core's
# ends, where nothing has to pass them. Read data (rd_out) is the lower part
# of the pin column, nearest the south edge that it is sent to.
set ram_width [lindex [size_of [lindex $rams 0]] 0]
set ram_places [list [ram_x $core_x0 $ram_width MY ceil] MY \
                     [ram_x [expr {$core_x1 - $ram_width}] $ram_width R0 floor] R0]
set keep_out {}
foreach ram $rams {x orientation} $ram_places {
  place_north $ram $x $orientation
  if {$orientation eq "MY"} {
    lappend keep_out [list $x [expr {$x + $ram_width + $channel}]]
  } else {
    lappend keep_out [list [expr {$x - $channel}] [expr {$x + $ram_width}]]
  }
}

# HOLD REGISTER FILES
# Each is centred on its quarter unless an SRAM's halo or pin channel is
# there, in which case it moves clear of it, away from the SRAM.
set slice_width [expr {$core_width / 4}]
for {set slice 0} {$slice < 4} {incr slice} {
  set regfile [lindex $regfiles $slice]
  set width [lindex [size_of $regfile] 0]
  set centre [expr {$core_x0 + ($slice + 0.5) * $slice_width}]
  set x [regfile_x [expr {$centre - $width / 2}] up]
  foreach span $keep_out {
    lassign $span west east
    if {$x < $east && $x + $width > $west} {
      if {$centre > ($west + $east) / 2} {
        set x [regfile_x $east up]
      } else {
        set x [regfile_x [expr {$west - $width}] down]
      }
    }
  }
  place_north $regfile $x R0
}

# TRANSPORT CREDIT COUNTER
# tp_tx_credit arrives 550 ps into the cycle at the east end of the south
# edge, and SRAM 1 covers the area north of that end. Left to global
# placement, the counter that it feeds (u_tx/credit) stood 83 um west of the
# pin and missed setup at SS by 20 ps. Its registers are therefore held in a
# region between the pin and SRAM 1's pin channel, next to the south edge.
# The counter's outputs have the whole cycle to reach the scheduler. Note
# that global placement keeps every other cell out of the region, so its
# 22 by 24 um stay nearly empty. A region of ten rows at the foot of the
# core, the size that the registers need, left 6 tracks of global-route
# overflow elsewhere in the block.
set ram_1_west [lindex $keep_out end 0]
set region [odb::dbRegion_create $block credit_counter]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round(($ram_1_west - 22.0) * $dbu)}] [$core yMin] \
  [expr {round($ram_1_west * $dbu)}] [expr {round(25.0 * $dbu)}]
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

# Soft blockages keep global placement out of every gap narrower than 20 um
# between two macros, down to the foot of the shorter one, so the pin wires
# have their channel.
set boxes [lsort -integer -index 0 $boxes]
for {set index 0} {$index < [llength $boxes] - 1} {incr index} {
  lassign [lindex $boxes $index] west_x0 west_y0 west_x1 west_y1
  lassign [lindex $boxes [expr {$index + 1}]] east_x0 east_y0 east_x1 east_y1
  if {$east_x0 - $west_x1 >= round(20.0 * $dbu)} {
    continue
  }
  set x0 [expr {$west_x1 + $halo_dbu}]
  set x1 [expr {$east_x0 - $halo_dbu}]
  set y0 [expr {max($west_y0, $east_y0) - $halo_dbu}]
  set y1 [expr {min($west_y1, $east_y1)}]
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setSoft
}
