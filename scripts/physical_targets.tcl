set passed 0
set failed 0

proc judge {ok figure value target} {
  global passed failed
  if {$ok} {
    incr passed
    set verdict PASS
  } else {
    incr failed
    set verdict FAIL
  }
  puts [format "%-4s %-36s %12s   %s" $verdict $figure $value $target]
}

# A target may be tightened from the environment for a trial, never relaxed.
proc target {name specified} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    return $specified
  }
  set asked $::env($name)
  if {![string is double -strict $asked] || $asked > $specified} {
    judge 0 "target $name" $asked "at most the specification's $specified"
    return $specified
  }
  return $asked
}

set core_insertion_ps [target PHYSICAL_CORE_INSERTION_PS 380]
set pcie_insertion_ps [target PHYSICAL_PCIE_INSERTION_PS 350]
set skew_ps           [target PHYSICAL_SKEW_PS 80]
set slvt_share        [target PHYSICAL_SLVT_SHARE 0.25]
set utilization       0.52
set utilization_band  0.01
set planned_die       {197.100 98.550}
set planned_core      {1.080 1.080 196.020 97.470}

# DESIGN
foreach lib $::env(PHYSICAL_LIBS) {
  read_liberty $lib
}
read_db $::env(PHYSICAL_DB)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(PHYSICAL_SPEF)] && $::env(PHYSICAL_SPEF) ne ""} {
  read_spef $::env(PHYSICAL_SPEF)
}

# OUTLINE AND UTILIZATION
# The outline is planned 2:1 with the south edge long. The
# design's own cells are those that the netlist brought in: the flow's
# buffers, ties and taps carry a source type of their own, and the spare
# cells are left out by name.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_size [list [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
judge [expr {abs([lindex $die_size 0] - [lindex $planned_die 0]) < 0.0005 && abs([lindex $die_size 1] - [lindex $planned_die 1]) < 0.0005}] \
  "die outline" [format "%.2f x %.2f" {*}$die_size] [format "%.2f x %.2f um, as planned" {*}$planned_die]

set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
set same 1
foreach a $core_box b $planned_core {
  if {abs($a - $b) >= 0.0005} {
    set same 0
  }
}
judge $same "core outline" [format "%.2f x %.2f" [expr {[lindex $core_box 2] - [lindex $core_box 0]}] \
  [expr {[lindex $core_box 3] - [lindex $core_box 1]}]] "194.94 x 96.39 um at 1.08 um, as planned"
set core_area [expr {double([$core dx]) * [$core dy]}]
set design_area 0.0
foreach inst [$block getInsts] {
  if {[$inst getSourceType] ne "NONE" || [string match spare_* [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  set design_area [expr {$design_area + double([$master getWidth]) * [$master getHeight]}]
}
set start [expr {$design_area / $core_area}]
judge [expr {abs($start - $utilization) <= $utilization_band}] \
  "starting utilization" [format "%.1f %%" [expr {100 * $start}]] \
  [format "%.0f %% plus or minus %.0f point" [expr {100 * $utilization}] [expr {100 * $utilization_band}]]

# THRESHOLD VOLTAGE MIX
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  incr logic_cells
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
}
if {$logic_cells == 0} {
  judge 0 "SLVT share of cells" "no cells" [format "at most %.0f %%" [expr {100 * $slvt_share}]]
} else {
  set share [expr {double($slvt_cells) / $logic_cells}]
  judge [expr {$share <= $slvt_share}] "SLVT share of cells" \
    [format "%.1f %%" [expr {100 * $share}]] [format "at most %.0f %% of %d" [expr {100 * $slvt_share}] $logic_cells]
}

# CLOCK SINKS
# Register clock pins, and every clock pin of a macro, since the register
# file's write clock has no register behind it in its Liberty.
set sinks {}
foreach pin [all_registers -clock_pins] {
  lappend sinks [get_full_name $pin]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
      lappend sinks [get_full_name $pin]
    }
  }
}
set sinks [lsort -unique $sinks]

# The core tree is what the rate mux's OR gate drives through buffers,
# inverters and clock gates, the macros' gates included. The mux's own
# synchronizers run on the source clocks ahead of it and belong to no domain
# of the targets.
proc tree_sinks {root} {
  set found {}
  set drivers [list $root]
  while {[llength $drivers] > 0} {
    set driver [lindex $drivers end]
    set drivers [lrange $drivers 0 end-1]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
      set cell [get_property [get_cells -of_objects $load] liberty_cell]
      set gate_clock [expr {[string match ICG* [get_name $cell]] && [get_property $load lib_pin_name] eq "CLK"}]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter] || $gate_clock} {
        lappend drivers [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
      } else {
        lappend found [get_full_name $load]
      }
    }
  }
  return $found
}

set mux_output [get_pins -quiet u_rate_mux/u_or/Y]
if {[llength $mux_output] != 1} {
  judge 0 "core clock root" "not found" "u_rate_mux/u_or/Y"
  set core_sinks {}
} else {
  set core_sinks [lsort -unique [tree_sinks $mux_output]]
}
puts "clock sinks: [llength $sinks], behind the rate mux: [llength $core_sinks]"

# INSERTION DELAY AND SKEW
# Late rising arrivals under each mode's own constraints, derates included,
# from the clock port with no source latency.
proc arrivals {pins} {
  set times {}
  foreach pin $pins {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend times [list $arrival $pin]
    }
  }
  return [lsort -real -index 0 $times]
}

proc judge_tree {mode domain pins insertion_target skew_target} {
  set times [arrivals $pins]
  if {[llength $pins] == 0 || [llength $times] != [llength $pins]} {
    judge 0 "$domain clock $mode" "[llength $times] of [llength $pins]" "every sink timed"
    return
  }
  set earliest [lindex $times 0 0]
  lassign [lindex $times end] latest last_pin
  if {$insertion_target ne ""} {
    judge [expr {$latest <= $insertion_target}] "$domain insertion delay $mode" \
      [format "%.1f ps" $latest] "at most $insertion_target ps ($last_pin)"
  }
  judge [expr {$latest - $earliest <= $skew_target}] "$domain skew $mode" \
    [format "%.1f ps" [expr {$latest - $earliest}]] "at most $skew_target ps over [llength $pins] sinks"
}

# The constraints run as Tcl at global level and set variables of their own,
# so each mode is judged inside a procedure.
proc judge_mode {mode mux_clock} {
  global sinks core_sinks core_insertion_ps pcie_insertion_ps skew_ps
  set_mode $mode
  read_sdc $::env(PHYSICAL_SDC_DIR)/$mode.sdc
  set_propagated_clock [all_clocks]
  if {![info exists ::env(PHYSICAL_SPEF)] || $::env(PHYSICAL_SPEF) eq ""} {
    estimate_parasitics -placement
  }

  set domains [dict create $mux_clock {} clk_pcie {} clk_apb {}]
  foreach pin $sinks {
    foreach clock [get_property [get_pins $pin] clocks] {
      dict lappend domains [get_property $clock name] $pin
    }
  }
  foreach pin [dict get $domains $mux_clock] {
    set on_mux_clock($pin) 1
  }
  set stray 0
  foreach pin $core_sinks {
    if {![info exists on_mux_clock($pin)]} {
      incr stray
    }
  }
  if {$stray > 0} {
    judge 0 "core sinks off $mux_clock $mode" $stray "none of [llength $core_sinks]"
  }

  judge_tree $mode core $core_sinks $core_insertion_ps $skew_ps
  judge_tree $mode clk_pcie [dict get $domains clk_pcie] $pcie_insertion_ps $skew_ps
  judge_tree $mode clk_apb [dict get $domains clk_apb] "" $skew_ps
}

judge_mode func_g4 clk_g4
judge_mode func_g3 clk_g3

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
