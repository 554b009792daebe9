set block [ord::get_db_block]

# MACROS ON THE REGISTER TREE
# Each macro clock pin joins the leaf net of its former clock that has the
# nearest driver, so it is clocked with the registers around it.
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
      if {[string match BUF* $master_name] || [string match INV* $master_name] || [string match ICG* $master_name]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[$master isSequential]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  set best NULL
  set best_distance 0
  foreach net [leaf_nets $net_name] {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      continue
    }
    set box [[$driver getInst] getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no register tree found under $net_name for $inst_name/$pin"
  }
  $iterm connect $best
  puts "$inst_name/$pin joins [$best getName]"
}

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
repair_timing_helper -hold -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
