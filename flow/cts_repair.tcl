set block [ord::get_db_block]

# MACROS ON THE REGISTER TREE
# Each macro's clock gates hang on the tree just above the leaf of the
# registers that stand nearest, so the macro is clocked with the registers
# around it. Leaves behind other clock gates are passed over, since their
# clock stops with another bank's enable. The gates drive the macros' clock
# pins (25 fF each), so they are sized up to ICGx5 SLVT to keep those edges
# under the clock slew limit.
proc leaf_nets { net_name } {
  set block [ord::get_db_block]
  set leaves {}
  set queue [list [$block findNet $net_name]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set master_name [$master getName]
      if {[string match BUF* $master_name] || [string match INV* $master_name]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[$master isSequential] && ![$master isBlock]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
foreach entry $::macro_clock_pins {
  lassign $entry gate_name pin net_name inst_name
  set gate [$block findInst $gate_name]
  set iterm [$gate findITerm $pin]
  lassign [$iterm getAvgXY] found x y

  set best NULL
  set best_distance 0
  foreach net [leaf_nets $net_name] {
    foreach candidate [$net getITerms] {
      if {![$candidate isInputSignal] || ![[[$candidate getInst] getMaster] isSequential]} {
        continue
      }
      lassign [$candidate getAvgXY] found cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq "NULL"} {
    error "no register leaf found under $net_name for $gate_name/$pin"
  }

  # The gate and the macro pin add about a buffer's delay, so the gate takes
  # the net one level up, ahead of the leaf buffer.
  set leaf_driver NULL
  foreach candidate [$best getITerms] {
    if {[$candidate isOutputSignal]} {
      set leaf_driver [$candidate getInst]
    }
  }
  if {$leaf_driver ne "NULL" && [string match BUF* [[$leaf_driver getMaster] getName]]} {
    set best [[$leaf_driver findITerm A] getNet]
  }
  $gate swapMaster $gate_master
  $iterm connect $best
  puts "$inst_name: [$gate getName] on [$best getName], the nearest register [format %.1f [expr {$best_distance / double([$block getDbUnitsPerMicron])}]] um away"
}

source $::env(FLOW_DIR)/scan_reorder.tcl

# TIMING WITH THE TREE
# The constraints are read again with the tree built, so that port budgets
# count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(PTA_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper -setup

# The macros' inputs need about five hold buffers each at the fast corner,
# more than the default cap on hold buffers allows.
repair_timing_helper -hold -max_buffer_percent 60
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
