proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# DESIGN
set sample_size [setting HOLD_SAMPLE 100]
set margin_ps [setting HOLD_MARGIN_PS 10]
set derate_step 0.05

foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}
if {[setting HOLD_DEF ""] ne ""} {
  foreach lef $::env(HOLD_LEFS) {
    read_lef $lef
  }
  set layout $::env(HOLD_DEF)
  if {![file readable $layout]} {
    fail "layout $layout not found"
  }
  read_def $layout
} else {
  set layout [setting HOLD_DB ""]
  if {$layout eq "" || ![file readable $layout]} {
    fail "layout '$layout' not found (set HOLD_DB or HOLD_DEF)"
  }
  read_db $layout
}
set block [ord::get_db_block]

# HOLD BUFFERS
# The repair names the buffers it inserts for hold hold1, hold2 and so on.
set hold_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend hold_buffers $inst
  }
}
puts "layout $layout"
puts "hold buffers [llength $hold_buffers]"
if {[llength $hold_buffers] == 0} {
  puts "FAIL no hold buffers in $layout, so there is nothing to sort"
  exit 2
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Loads reached from a net through buffers and inverters: iterms and ports.
proc final_loads {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        lappend queue [output_net $inst]
      } else {
        lappend found [list pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $found
}

# Each buffer goes with the endpoints at the end of its own chain. A chain
# that fans out to several kinds of endpoint is counted as other.
set endpoint_buffers {}
set buffer_endpoints {}
foreach inst $hold_buffers {
  set loads [final_loads [output_net $inst]]
  dict set buffer_endpoints [$inst getName] $loads
  foreach load $loads {
    dict lappend endpoint_buffers $load [$inst getName]
  }
}
puts "endpoints behind them [dict size $endpoint_buffers]"

# TIMING
read_sdc [setting HOLD_SDC ""]
set_propagated_clock [all_clocks]
if {[setting HOLD_SPEF ""] ne ""} {
  read_spef $::env(HOLD_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# CLASSES
set classes {scan_chain functional macro_input input_port output_port other}
set class_titles {
  scan_chain   "scan inputs along a chain"
  functional   "functional paths within one clock"
  macro_input  "macro inputs"
  input_port   "input ports"
  output_port  "output ports"
  other        "other"
}

proc worst_hold_path {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    return ""
  }
  lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1] 0
}

proc endpoint_class {load path_end} {
  lassign $load kind name
  if {$kind eq "port"} {
    return output_port
  }
  set inst [[ord::get_db_block] findInst [file dirname $name]]
  set pin [file tail $name]
  if {[[$inst getMaster] isBlock]} {
    return macro_input
  }
  if {$path_end eq ""} {
    return other
  }
  set start [$path_end startpoint]
  if {[get_property $start direction] eq "input" && [llength [get_ports -quiet [get_full_name $start]]]} {
    return input_port
  }
  set launch [$path_end startpoint_clock]
  set capture [$path_end endpoint_clock]
  if {$launch eq "NULL" || $capture eq "NULL" || [get_name $launch] ne [get_name $capture]} {
    return other
  }
  if {$pin eq "SI"} {
    return scan_chain
  }
  if {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
    return functional
  }
  return other
}

foreach class $classes {
  set buffer_count($class) 0
  set endpoints($class) {}
}
set endpoint_class_of {}
set path_of {}
dict for {load names} $endpoint_buffers {
  set path_end ""
  if {[lindex $load 0] eq "pin"} {
    set path_end [worst_hold_path [lindex $load 1]]
  }
  set class [endpoint_class $load $path_end]
  dict set endpoint_class_of $load $class
  dict set path_of $load $path_end
  lappend endpoints($class) $load
}
foreach inst $hold_buffers {
  set kinds [lsort -unique [lmap load [dict get $buffer_endpoints [$inst getName]] { dict get $endpoint_class_of $load }]]
  if {[llength $kinds] == 1} {
    incr buffer_count([lindex $kinds 0])
  } else {
    incr buffer_count(other)
  }
}

# CLOCK PATHS
# report_arrival gives early and late arrival of one clock at a pin, in ps.
proc arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  list $early $late
}

proc pin_cell {pin} {
  get_cells -quiet -of_objects $pin
}

proc is_bank_gate {pin} {
  set cell [pin_cell $pin]
  if {$cell eq "" || [get_property $pin direction] ne "output"} {
    return 0
  }
  set name [get_full_name $cell]
  set inst [[ord::get_db_block] findInst $name]
  expr {$inst ne "NULL" && [string match ICG* [[$inst getMaster] getName]] && ![string match u_rate_mux/* $name]}
}

# Where launch and capture clock paths part, and the needed delay split into
# skew, the derate on the parted paths, library hold time and uncertainty.
proc split_path {path_end} {
  set capture_pins [[$path_end target_clk_path] pins]
  if {[llength $capture_pins] == 0} {
    return [list other 0 0 0 0 0 0]
  }
  set position {}
  set index 0
  foreach pin $capture_pins {
    dict set position [get_full_name $pin] $index
    incr index
  }
  set launch_clock_pin ""
  set common ""
  set common_index -1
  foreach pin [[$path_end path] pins] {
    set name [get_full_name $pin]
    set cell [pin_cell $pin]
    set inst NULL
    if {$cell ne ""} {
      set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    }
    if {$inst ne "NULL" && [file tail $name] eq "CLK" && [[$inst getMaster] isSequential]
        && ![string match ICG* [[$inst getMaster] getName]]} {
      set launch_clock_pin $name
    }
    if {[dict exists $position $name]} {
      set at [dict get $position $name]
      if {$common_index < 0 || $at < $common_index} {
        set common $name
        set common_index $at
      }
    }
  }
  set capture_clock_pin [get_full_name [lindex $capture_pins 0]]
  if {$common eq "" || $launch_clock_pin eq ""} {
    return [list other 0 0 0 0 0 0]
  }

  # Kind of common point
  set launch_net [get_full_name [get_nets -of_objects [get_pins $launch_clock_pin]]]
  set capture_net [get_full_name [get_nets -of_objects [get_pins $capture_clock_pin]]]
  set kind above_gates
  if {$launch_net eq $capture_net} {
    set kind same_leaf
  } else {
    foreach pin [lrange $capture_pins $common_index end] {
      if {[is_bank_gate $pin]} {
        set kind same_gate
        break
      }
    }
  }

  set clock [get_name [$path_end endpoint_clock]]
  lassign [arrival $common $clock] common_early common_late
  lassign [arrival $launch_clock_pin $clock] launch_early
  lassign [arrival $capture_clock_pin $clock] capture_early capture_late
  if {$common_early eq "" || $launch_early eq "" || $capture_late eq ""} {
    return [list other 0 0 0 0 0 0]
  }
  set launch_nominal [expr {($launch_early - $common_early) / (1 - $::derate_step)}]
  set capture_nominal [expr {($capture_late - $common_late) / (1 + $::derate_step)}]
  set skew [expr {$capture_nominal - $launch_nominal}]
  set derate [expr {$::derate_step * ($launch_nominal + $capture_nominal)}]
  set hold_time [expr {[sta::time_sta_ui [$path_end margin]]}]
  set uncertainty [expr {[sta::time_sta_ui [$path_end data_required_time]]
    - [sta::time_sta_ui [$path_end target_clk_arrival]] - [sta::time_sta_ui [$path_end crpr]] - $hold_time}]

  # Delay of the hold buffers on the data path
  set buffer_delay 0.0
  set previous ""
  foreach point [$path_end points] {
    set pin [$point pin]
    set time [sta::time_sta_ui [$point arrival]]
    set cell [pin_cell $pin]
    if {$previous ne "" && $cell ne "" && [regexp {^hold[0-9]+$} [get_full_name $cell]] && [get_property $pin direction] eq "output"} {
      set buffer_delay [expr {$buffer_delay + $time - $previous}]
    }
    set previous $time
  }
  list $kind [expr {$launch_nominal + $capture_nominal}] $skew $derate $hold_time $uncertainty $buffer_delay
}

# REPORT
set kinds {same_leaf same_gate above_gates other}
puts ""
puts [format "%-36s %8s %9s" class buffers endpoints]
set total 0
foreach class $classes {
  puts [format "%-36s %8d %9d" [dict get $class_titles $class] $buffer_count($class) [llength $endpoints($class)]]
  incr total $buffer_count($class)
}
puts [format "%-36s %8d" total $total]

puts ""
puts "Timed sample of each class, means in ps (margin $margin_ps ps):"
puts [format "%-14s %6s %6s %6s %6s %6s %7s %6s %6s %6s %6s %7s %8s" class timed leaf gate above other parted skew derate hold uncert buffers "derate%"]
foreach class $classes {
  set timed 0
  foreach kind $kinds {
    set kind_count($kind) 0
  }
  foreach figure {parted skew derate hold uncertainty buffers} {
    set sum($figure) 0.0
  }
  foreach load [lrange $endpoints($class) 0 [expr {$sample_size - 1}]] {
    set path_end [dict get $path_of $load]
    if {$path_end eq ""} {
      incr kind_count(other)
      continue
    }
    lassign [split_path $path_end] kind parted skew derate hold uncertainty buffers
    incr kind_count($kind)
    incr timed
    foreach figure {parted skew derate hold uncertainty buffers} {
      set sum($figure) [expr {$sum($figure) + [set $figure]}]
    }
  }
  if {$timed == 0} {
    puts [format "%-14s %6d" $class 0]
    continue
  }
  foreach figure {parted skew derate hold uncertainty buffers} {
    set mean($figure) [expr {$sum($figure) / $timed}]
  }
  set needed [expr {max(0.0, $mean(skew)) + $mean(derate) + $mean(hold) + $mean(uncertainty) + $margin_ps}]
  puts [format "%-14s %6d %6d %6d %6d %6d %7.1f %6.1f %6.1f %6.1f %6.1f %7.1f %7.0f%%" $class $timed \
    $kind_count(same_leaf) $kind_count(same_gate) $kind_count(above_gates) $kind_count(other) \
    $mean(parted) $mean(skew) $mean(derate) $mean(hold) $mean(uncertainty) $mean(buffers) \
    [expr {$needed > 0 ? 100.0 * $mean(derate) / $needed : 0}]]
}

# PORTS BY BUS
# Endpoints and the hold buffers on their worst paths, by port bus and clock.
foreach class {input_port output_port} {
  set groups {}
  foreach load $endpoints($class) {
    set path_end [dict get $path_of $load]
    if {$class eq "input_port" && $path_end ne ""} {
      set port [get_full_name [$path_end startpoint]]
    } else {
      set port [lindex $load 1]
    }
    set clock none
    if {$path_end ne "" && [$path_end endpoint_clock] ne "NULL"} {
      set clock [get_name [$path_end endpoint_clock]]
    }
    set on_path 0
    if {$path_end ne ""} {
      foreach point [$path_end points] {
        set cell [pin_cell [$point pin]]
        if {$cell ne "" && [regexp {^hold[0-9]+$} [get_full_name $cell]] && [get_property [$point pin] direction] eq "output"} {
          incr on_path
        }
      }
    }
    set key "[regsub {\[[0-9]+\]$} $port {}] $clock"
    dict update groups $key entry {
      lassign [expr {[info exists entry] ? $entry : {0 0}}] count buffers
      set entry [list [incr count] [incr buffers $on_path]]
    }
  }
  if {[dict size $groups] == 0} {
    continue
  }
  puts ""
  puts [format "%-24s %-10s %9s %16s" [dict get $class_titles $class] clock endpoints "buffers on path"]
  foreach key [lsort [dict keys $groups]] {
    lassign [dict get $groups $key] count buffers
    puts [format "%-24s %-10s %9d %16d" {*}$key $count $buffers]
  }
}
