source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_DB)
set block [ord::get_db_block]
set failures 0

# CONSTRAINTS
# The project's own file is read, not the flow's rewritten copy, so that a
# constraint naming nothing shows between the markers.
puts "CHECK-SDC-BEGIN"
read_sdc $::env(SDC_FILE)
puts "CHECK-SDC-END"
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/ci_check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock > $report
set file [open $report]
set text [read $file]
close $file
puts $text
foreach pattern {{(\d+) unconstrained endpoint} {(\d+) unclocked register}} {
  if {[regexp "There (?:is|are) $pattern" $text -> count] && $count > 0} {
    puts "FAIL: $count [lindex [split $pattern { }] 1] [lindex [split $pattern { }] 2]"
    incr failures
  }
}

# MACROS
set dbu [$block getDbUnitsPerMicron]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "FAIL: macro $name is not fixed ([$inst getPlacementStatus])"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL: macro $name lies outside the core"
    incr failures
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    puts "FAIL: macro $name is off the manufacturing grid at $x $y"
    incr failures
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  lassign [lindex $macros $i] name_a ax0 ay0 ax1 ay1
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    lassign [lindex $macros $j] name_b bx0 by0 bx1 by1
    if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      puts "FAIL: macros $name_a and $name_b overlap"
      incr failures
    }
  }
}

# SUPPLY PINS
# The shapes of the grid are checked where it is built; here every supply
# pin of every instance must sit on a supply net.
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open_supplies < 10} {
        puts "FAIL: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  puts "FAIL: $open_supplies supply pins unconnected"
  incr failures
}

puts "Macros checked: [llength $macros]"

# DEF of the global placement for the early sign-off run
write_def [file rootname $::env(RESULTS_DIR)/$::env(CHECK_DB)].def
if {$failures == 0} {
  puts "CI CHECKS PASSED"
} else {
  puts "CI CHECKS FAILED: $failures"
}
