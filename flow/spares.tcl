set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# SPARE SET
# One group of spare cells on each point of a grid over the standard-cell
# area. The mix is derived in the plan. AO22 with a spare inverter on its
# select stands in for a MUX2, which the library does not have. Every other
# group has a flop.
set group_cells {
  INVx2_ASAP7_75t_R
  BUFx2_ASAP7_75t_R
  NAND2xp5_ASAP7_75t_R
  NOR2xp33_ASAP7_75t_R
  AOI21xp5_ASAP7_75t_R
  OAI21xp5_ASAP7_75t_R
  AO22x1_ASAP7_75t_R
  XOR2xp5_ASAP7_75t_R
}
set flop_cell DFFHQNx1_ASAP7_75t_R
set tie_cell TIELOx1_ASAP7_75t_R
set columns 13
set rows 5

foreach name [concat $group_cells $flop_cell $tie_cell] {
  if {[$db findMaster $name] eq "NULL"} {
    error "spare cell $name is not in the library"
  }
}

# Spare flops hang on the core clock, the net that clocks the most flops, so
# an ECO can use them without a new clock connection. They are left free of
# dont_touch, because the tree builder stops on a dont_touch sink.
set sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  dict incr sinks [[$clock_pin getNet] getName]
}
set core_clock_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $sinks] 0]
set core_clock [$block findNet $core_clock_name]
puts "spare flops on $core_clock_name ([dict get $sinks $core_clock_name] flops)"

# AREA LEFT TO STANDARD CELLS
# Grid points under a macro or its 2 um halo are skipped, and so are those in
# the channel blockages, which keep the macro pins' wires free.
set halo [expr {round(2.0 * $dbu)}]
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc blocked_at { x y } {
  foreach box $::spare_blocked {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}
set ::spare_blocked $blocked

# REGIONS
# Detailed placement keeps every cell that is not a member out of a region,
# so a group whose point falls in one joins the region's group. Otherwise
# legalization moves it out, and the corner beside the credit counter was left
# 22.4 um from the nearest spares.
set fenced {}
foreach fence [$block getGroups] {
  set region [$fence getRegion]
  if {$region eq "NULL"} {
    continue
  }
  foreach box [$region getBoundaries] {
    lappend fenced [list $fence [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc fence_at { x y } {
  foreach entry $::spare_fenced {
    lassign $entry fence x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $fence
    }
  }
  return NULL
}
set ::spare_fenced $fenced

# PLACEMENT OF THE GROUPS
# Points stand at the centres of a 13 x 5 grid of the core. A group's cells
# go side by side on the row of its point, and detailed placement makes them
# legal.
set row_height [expr {round(0.27 * $dbu)}]
set pitch_x [expr {[$core dx] / double($columns)}]
set pitch_y [expr {[$core dy] / double($rows)}]
set group 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + round(($column + 0.5) * $pitch_x)}]
    set y [expr {[$core yMin] + round(($row + 0.5) * $pitch_y)}]
    if {[blocked_at $x $y]} {
      continue
    }
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]

    set cells $group_cells
    if {$group % 2 == 0} {
      lappend cells $flop_cell
    }
    set fence [fence_at $x $y]
    set tie [odb::dbInst_create $block [$db findMaster $tie_cell] spare_${group}_tie]
    set tie_net [odb::dbNet_create $block spare_${group}_low]
    [$tie findITerm L] connect $tie_net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    if {$fence ne "NULL"} {
      $fence addInst $tie
    }
    set cursor [expr {$x + [[$tie getMaster] getWidth]}]

    set index 0
    foreach cell $cells {
      set master [$db findMaster $cell]
      set inst [odb::dbInst_create $block $master spare_${group}_$index]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $core_clock
        } else {
          $iterm connect $tie_net
        }
      }
      $inst setLocation $cursor $y
      $inst setPlacementStatus PLACED
      if {![$master isSequential]} {
        $inst setDoNotTouch 1
      }
      if {$fence ne "NULL"} {
        $fence addInst $inst
      }
      set cursor [expr {$cursor + [$master getWidth]}]
      incr index
    }
    $tie_net setDoNotTouch 1
    incr group
  }
}

global_connect

set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_tie [$inst getName]]} {
    incr spares
  }
}
puts "spare cells: $spares in $group groups, [expr {$group * 1}] ties"
