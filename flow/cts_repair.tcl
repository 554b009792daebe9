set block [ord::get_db_block]

# TIMING WITH THE TREE
# A mode of its own drops the placed constraints, so that the constraints are
# read once with the tree built, as sign-off reads them. Read on top of the
# placed ones, they kept the shift delay of the APB write data, address and
# strobes from the ideal edge, and test_mode's shift delay reached the clock
# pins through the test muxes while the scan_clk reference was measured,
# which put that reference on the latest sink. The parasitics estimated after
# the tree stay with the new mode. The macro gates join the tree after the
# read, so that no macro clock pin becomes a reference, as in sign-off.
set_mode tree
set ::clock_tree_built 1
read_sdc $::env(PTA_SDC)
set_propagated_clock [all_clocks]

# MACROS ON THE REGISTER TREE
# Each macro clock gate joins the register tree at the net whose measured
# arrival, plus the gate and the macro pin, comes closest to the mean arrival
# of the registers that launch into the macro pin's inputs and take its
# outputs, at SS in Gen4. Nets behind other clock gates are passed over, since
# their clock stops with another bank's enable. The gates drive the macros'
# clock pins (25 fF each), so they are sized up to ICGx5 SLVT to keep those
# edges under the clock slew limit.

# Nets reached from the root through buffers and inverters, with their
# register count
proc tree_nets { net_name } {
  set block [ord::get_db_block]
  set found {}
  set queue [list [$block findNet $net_name]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $found [$net getName]]} {
      continue
    }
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
      } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* $master_name]} {
        incr registers
      }
    }
    dict set found [$net getName] [list $net $registers]
  }
  return $found
}

# Rising Gen4 arrival at SS, midway between early and late, in ps
proc gen4_arrival { pin_name } {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 [get_pins $pin_name]]
  set head "(clk_g4 ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

proc iterm_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc distance_um { iterm x y } {
  lassign [$iterm getAvgXY] found load_x load_y
  expr {(abs($load_x - $x) + abs($load_y - $y)) / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Registers that launch into the data pins that a macro clock pin times, and
# registers that take the outputs it launches
proc macro_registers { macro_pin } {
  set block [ord::get_db_block]
  set found {}
  foreach edge [get_timing_edges -from [get_pins $macro_pin]] {
    set pin [$edge to_pin]
    if {[get_property $pin direction] eq "input"} {
      foreach start [get_fanin -to $pin -startpoints_only -flat] {
        lappend found [get_full_name $start]
      }
    } else {
      foreach end [get_fanout -from $pin -endpoints_only -flat] {
        lappend found "[file dirname [get_full_name $end]]/CLK"
      }
    }
  }
  set registers {}
  foreach name [lsort -unique $found] {
    set inst [$block findInst [file dirname $name]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst findITerm [file tail $name]] eq "NULL"} {
      continue
    }
    if {[gen4_arrival $name] ne ""} {
      lappend registers $name
    }
  }
  return $registers
}

proc mean_arrival { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [gen4_arrival $pin]}]
  }
  expr {$sum / [llength $pins]}
}

set root_name [lindex $::macro_clock_pins 0 2]
set tree [tree_nets $root_name]
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]

# First each gate takes the leaf of the nearest register, so that its own
# delay and that of the macro pin can be measured where it stands.
set gate_pins {}
foreach entry $::macro_clock_pins {
  lassign $entry gate_name pin net_name inst_name
  set gate [$block findInst $gate_name]
  set iterm [$gate findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  set best NULL
  set best_distance 0
  dict for {name branch} $tree {
    lassign $branch net registers
    if {$registers == 0} {
      continue
    }
    foreach candidate [$net getITerms] {
      if {![$candidate isInputSignal] || ![[[$candidate getInst] getMaster] isSequential]} {
        continue
      }
      set distance [distance_um $candidate $x $y]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq "NULL"} {
    error "no register leaf found under $net_name for $gate_name/$pin"
  }
  $gate swapMaster $gate_master
  $iterm connect $best
  dict set gate_pins [iterm_name $iterm] 1
}
estimate_parasitics -placement

# Then each gate moves to the tree net where it arrives closest to its
# registers. The nets are ranked by the arrival at their load nearest the
# gate, plus the gate's own insertion and its new branch, and the best three
# are tried on the layout, since the gates that share a net load it. A second
# round lets each gate answer the load that the others brought. Only loads
# within 80 um of the gate count.
set reach_um 80
set branch_ps_per_um 0.1
foreach round {1 2} {
  set moves {}
  foreach entry $::macro_clock_pins {
    lassign $entry gate_name pin net_name inst_name
    set gate [$block findInst $gate_name]
    set iterm [$gate findITerm $pin]
    set output [$gate findITerm GCLK]
    set macro_pin ""
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]} {
        set macro_pin [iterm_name $load]
      }
    }
    set registers [macro_registers $macro_pin]
    if {[llength $registers] == 0} {
      error "no register found at the data pins of $macro_pin"
    }
    set target [mean_arrival $registers]
    set insertion [expr {[gen4_arrival $macro_pin] - [gen4_arrival [iterm_name $iterm]]}]
    lassign [$iterm getAvgXY] found x y

    set ranked {}
    dict for {name branch} $tree {
      set net [lindex $branch 0]
      set nearest NULL
      set nearest_distance 0
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [dict exists $gate_pins [iterm_name $load]]} {
          continue
        }
        set distance [distance_um $load $x $y]
        if {$nearest eq "NULL" || $distance < $nearest_distance} {
          set nearest $load
          set nearest_distance $distance
        }
      }
      if {$nearest eq "NULL" || $nearest_distance > $reach_um} {
        continue
      }
      set arrival [gen4_arrival [iterm_name $nearest]]
      if {$arrival ne ""} {
        set predicted [expr {$arrival + $insertion + $branch_ps_per_um * $nearest_distance}]
        lappend ranked [list [expr {abs($predicted - $target)}] $net $nearest_distance]
      }
    }

    set start [$iterm getNet]
    set best $start
    set best_arrival [gen4_arrival $macro_pin]
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 2] {
      set net [lindex $candidate 1]
      if {$net eq $start} {
        continue
      }
      $iterm disconnect
      $iterm connect $net
      estimate_parasitics -placement
      set arrival [gen4_arrival $macro_pin]
      if {abs($arrival - $target) < abs($best_arrival - $target)} {
        set best $net
        set best_arrival $arrival
      }
    }
    if {[$iterm getNet] ne $best} {
      $iterm disconnect
      $iterm connect $best
      estimate_parasitics -placement
    }
    lappend moves [list $macro_pin [llength $registers] $target]
    puts [format "round %d, %s: %d registers at %.1f ps, gate and pin %.1f ps, on %s (was %s)" \
      $round $macro_pin [llength $registers] $target $insertion [$best getName] [$start getName]]
  }
}
estimate_parasitics -placement

puts [format "%-34s %14s %9s %9s" "macro clock pin" "registers (ps)" "pin (ps)" "late by"]
foreach move $moves {
  lassign $move macro_pin count target
  set arrival [gen4_arrival $macro_pin]
  puts [format "%-34s %14.1f %9.1f %+9.1f" $macro_pin $target $arrival [expr {$arrival - $target}]]
}

source $::env(FLOW_DIR)/scan_reorder.tcl

# REPAIR
estimate_parasitics -placement
repair_timing_helper -setup

# HOLD AT THE MACRO INPUTS
# Sign-off has read hold at the macros' inputs up to 4.6 ps worse than this
# repair (run record Release 1.4), and the default part's first layout with
# its spares in the credit region left a register file address at +9.8 ps.
# The macros' clock pins therefore take MACRO_HOLD_MARGIN ps of hold
# uncertainty above the SDC's 10 ps, which the repair then leaves at their
# inputs.
set macro_margin $::env(MACRO_HOLD_MARGIN)
if {$macro_margin > 0} {
  set macro_clock_pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
        lappend macro_clock_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  set_clock_uncertainty -hold [expr {10 + $macro_margin}] $macro_clock_pins
  puts "macro clock pins with [expr {10 + $macro_margin}] ps of hold uncertainty: [llength $macro_clock_pins]"
}

# The macros' inputs need about five hold buffers each at the fast corner,
# more than the default cap on hold buffers allows.
repair_timing_helper -hold -max_buffer_percent 60
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
