set failed 0

proc fail {message} {
  global failed
  incr failed
  puts "FAIL $message"
}

proc give_up {} {
  global failed
  puts "CAPTURE TIMING FAILED, $failed faults"
  exit 1
}

# INPUTS
foreach name {CAPTURE_CORNER CAPTURE_LIBS CAPTURE_DB CAPTURE_SPEF CAPTURE_SDC} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
if {$failed > 0} {
  give_up
}

foreach path [list $::env(CAPTURE_DB) $::env(CAPTURE_SPEF) $::env(CAPTURE_SDC) {*}$::env(CAPTURE_LIBS)] {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "input $path is missing or empty"
  }
}
if {$failed > 0} {
  give_up
}

# CORNER LIBRARIES
# One corner a session, as sign-off times it. The macros have one typical
# view, without a corner in its name.
set corner $::env(CAPTURE_CORNER)
foreach lib $::env(CAPTURE_LIBS) {
  set name [file tail $lib]
  if {[regexp {_(SS|TT|FF)_} $name -> lib_corner] && $lib_corner ne $corner} {
    fail "$name is not a $corner library"
    give_up
  }
  read_liberty $lib
}

# ROUTED DESIGN
read_db $::env(CAPTURE_DB)
read_spef $::env(CAPTURE_SPEF)
set block [ord::get_db_block]

# DOMAINS
# A domain is every register, macro and clock gate below one root of the
# clock network. In capture all five roots carry scan_clk. The two rate mux
# sides hold only the mux's own synchronizers, which are in no chain.
set roots {
  core     u_rate_mux/u_or/Y
  pcie     u_pcie_clk_mux/u_cell/Y
  apb      u_apb_clk_mux/u_cell/Y
  mux_g4   u_rate_mux/u_g4_clk_mux/u_cell/Y
  mux_g3   u_rate_mux/u_g3_clk_mux/u_cell/Y
}

# Cells reached from a root through buffers, inverters and clock gates. A
# clock gate belongs to the domain of its CLK pin, since its enable is
# checked against that clock.
proc domain_cells {root} {
  set found {}
  set drivers [list $root]
  while {[llength $drivers] > 0} {
    set driver [lindex $drivers end]
    set drivers [lrange $drivers 0 end-1]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set lib_cell [get_property $cell liberty_cell]
      set gate_clock [expr {[string match ICG* [get_name $lib_cell]] && [get_property $load lib_pin_name] eq "CLK"}]
      if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter] || $gate_clock} {
        lappend drivers [get_pins -of_objects $cell -filter "direction == output"]
      }
      if {![get_property $lib_cell is_buffer] && ![get_property $lib_cell is_inverter]} {
        lappend found [get_full_name $cell]
      }
    }
  }
  return [lsort -unique $found]
}

set domains {}
foreach {domain root} $roots {
  if {[llength [get_pins -quiet $root]] != 1} {
    fail "root of the $domain domain, $root, not found"
    continue
  }
  set names [domain_cells $root]
  if {[llength $names] == 0} {
    fail "the $domain domain has no sink"
    continue
  }
  set members($domain) [get_cells $names]
  lappend domains $domain
  puts [format "domain %-7s %5d cells from %s" $domain [llength $names] $root]
}
if {$failed > 0} {
  give_up
}

# CONSTRAINTS
# The SDC sets variables of its own at global level, so it is read inside a
# procedure.
proc read_constraints {path} {
  set ::clock_tree_built 1
  read_sdc $path
}
if {[catch {read_constraints $::env(CAPTURE_SDC)} message]} {
  fail "the constraints were not read: $message"
  give_up
}
if {[llength [all_clocks]] == 0} {
  fail "the constraints create no clock"
  give_up
}
set_propagated_clock [all_clocks]

# SLACK
# Worst path end and number of failing ends from one set of start points to
# one set of endpoints, as {slack failing start end}, or {} when nothing
# between them is timed.
proc worst {from to delay} {
  set ends [find_timing_paths -from $from -to $to -path_delay $delay \
    -endpoint_path_count 1 -group_path_count 1000000 -unique_paths_to_endpoint]
  set result {}
  set failing 0
  foreach end $ends {
    set slack [get_property $end slack]
    if {![string is double -strict $slack] || abs($slack) >= 1e6} {
      continue
    }
    if {$slack < 0} {
      incr failing
    }
    if {[llength $result] == 0 || $slack < [lindex $result 0]} {
      set result [list $slack 0 [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]]
    }
  }
  if {[llength $result] > 0} {
    lset result 1 $failing
  }
  return $result
}

# Keeps the worse of two results of worst, adding their failing counts.
proc merge {kept found} {
  if {[llength $found] == 0} {
    return $kept
  }
  if {[llength $kept] == 0} {
    return $found
  }
  set failing [expr {[lindex $kept 1] + [lindex $found 1]}]
  if {[lindex $found 0] < [lindex $kept 0]} {
    set kept $found
  }
  lset kept 1 $failing
  return $kept
}

set inputs [get_ports -quiet -filter "direction == input" {pcie_* tp_* apb_* rate_sel}]
set outputs [get_ports -quiet -filter "direction == output" {pcie_* tp_* apb_* scan_out*}]

puts ""
puts [format "pair    %-2s %-8s %-8s %-5s %10s %8s  %s" corner from to check "slack (ps)" failing "worst path"]
foreach {check delay} {setup max hold min} {
  set class($check,inside) {}
  set class($check,between) {}
  foreach from $domains {
    foreach to $domains {
      set found [worst $members($from) $members($to) $delay]
      if {[llength $found] == 0} {
        continue
      }
      lassign $found slack failing start end
      puts [format "pair    %-2s %-8s %-8s %-5s %10.1f %8d  %s -> %s" $corner $from $to $check $slack $failing $start $end]
      set kind [expr {$from eq $to ? "inside" : "between"}]
      set class($check,$kind) [merge $class($check,$kind) $found]
      if {$kind eq "between"} {
        set pair($check,$from,$to) $found
      }
    }
  }
  set class($check,ports) [merge [worst $inputs [all_registers] $delay] [worst [all_registers] $outputs $delay]]
}

# SUMMARY
puts ""
puts [format "capture %-2s %-18s %-5s %10s %8s  %s" corner paths check "slack (ps)" failing "worst path"]
foreach kind {inside between ports} label {"inside a domain" "between domains" "to and from ports"} {
  foreach check {setup hold} {
    if {[llength $class($check,$kind)] == 0} {
      fail "$corner: no $check path $label is timed"
      continue
    }
    lassign $class($check,$kind) slack failing start end
    puts [format "capture %-2s %-18s %-5s %10.1f %8d  %s -> %s" $corner $label $check $slack $failing $start $end]
    if {$slack < 0} {
      fail "$corner: $check $label misses by [format %.1f [expr {-$slack}]] ps on $failing endpoints"
    }
  }
}

# X SOURCES
# What a capture pulse takes from state that no chain loads: the macros'
# read data, and the flops outside the chains. Counted over timed paths, so
# the mode's case analysis applies.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set scan_flops {}
set other_flops {}
foreach domain $domains {
  set domain_scan($domain) {}
  foreach cell $members($domain) {
    set lib_name [get_name [get_property $cell liberty_cell]]
    if {[string match SDFH* $lib_name]} {
      lappend domain_scan($domain) $cell
    } elseif {[string match DFF* $lib_name]} {
      lappend other_flops $cell
    }
  }
  lappend scan_flops {*}$domain_scan($domain)
}

proc endpoint_count {from to} {
  set ends [find_timing_paths -from $from -to $to -path_delay max \
    -endpoint_path_count 1 -group_path_count 1000000 -unique_paths_to_endpoint]
  set count 0
  foreach end $ends {
    set slack [get_property $end slack]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      incr count
    }
  }
  return $count
}

puts ""
puts "xsource $corner [llength $scan_flops] scan flops, [llength $other_flops] flops outside the chains, [llength $macros] macros"
if {[llength $macros] > 0} {
  foreach domain $domains {
    if {[llength $domain_scan($domain)] > 0} {
      puts "xsource $corner scan flops of $domain that capture macro read data: [endpoint_count [get_cells $macros] $domain_scan($domain)]"
    }
  }
}
if {[llength $other_flops] > 0 && [llength $scan_flops] > 0} {
  puts "xsource $corner scan flops that capture from flops outside the chains: [endpoint_count $other_flops $scan_flops]"
}

# WORST PATHS
# In full, for reading: the worst hold path of each pair of domains that
# misses, and the worst of each class.
puts ""
foreach key [lsort [array names pair hold,*]] {
  lassign [split $key ,] check from to
  if {[lindex $pair($key) 0] >= 0} {
    continue
  }
  puts "WORST HOLD PATH $from -> $to"
  report_checks -path_delay min -from $members($from) -to $members($to) \
    -format full_clock_expanded -digits 1
}
foreach {check delay kind} {setup max between hold min between hold min inside} {
  if {[llength $class($check,$kind)] > 0} {
    lassign $class($check,$kind) slack failing start end
    puts "WORST [string toupper $check] PATH [string toupper $kind]"
    report_checks -path_delay $delay -from [get_pins $start] -to [get_pins $end] -format full_clock_expanded -digits 1
  }
}

if {$failed > 0} {
  give_up
}
puts "CAPTURE TIMING DONE"
