set block [ord::get_db_block]

# MACROS ON THE REGISTER TREE
# Each macro gets a leaf buffer of its own, a copy of the leaf buffer of its
# former clock that stands nearest, fed from the same net. The macro is then
# clocked with the registers around it, and its clock pins load no leaf of
# the registers: hung on one directly, they slowed its edges past the
# 60 ps clock slew limit at 134 register pins.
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

set macro_leaves {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  lassign [$iterm getAvgXY] found x y

  if {![dict exists $macro_leaves $inst_name]} {
    set best NULL
    set best_distance 0
    foreach net [leaf_nets $net_name] {
      foreach candidate [$net getITerms] {
        if {![$candidate isOutputSignal]} {
          continue
        }
        set box [[$candidate getInst] getBBox]
        set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
          set best [$candidate getInst]
          set best_distance $distance
        }
      }
    }
    if {$best eq "NULL" || [$best findITerm A] eq "NULL"} {
      error "no leaf buffer found under $net_name for $inst_name/$pin"
    }

    set index [dict size $macro_leaves]
    set buffer [odb::dbInst_create $block [$best getMaster] "macro_clock_buffer_$index"]
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    set leaf [odb::dbNet_create $block "macro_clock_$index"]
    $leaf setSigType CLOCK
    [$buffer findITerm Y] connect $leaf
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    dict set macro_leaves $inst_name $leaf
    puts "$inst_name: [$buffer getName] ([[$best getMaster] getName]) beside [$best getName]"
  }
  $iterm connect [dict get $macro_leaves $inst_name]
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
