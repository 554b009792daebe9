# The netlist is linked against the slow corner's cells, and one mode's SDC
# view is read onto it.
proc fail {text} {
  puts "FAIL $::env(VIEW_CHECK): $text"
  exit 1
}

foreach lib $::env(VIEW_CELL_LIBS) {
  read_liberty $lib
}
if {[catch {read_verilog $::env(VIEW_NETLIST)} message] || [catch {link_design pta} message]} {
  fail "the netlist does not link: $message"
}

# PORTS
# A port with no cell behind it (an unused APB bit) has no arc in the
# timing models, so the list of ports marks those.
if {[info exists ::env(VIEW_PORTS)]} {
  set list [open $::env(VIEW_PORTS) w]
  set ports 0
  set unused 0
  foreach port [get_ports -quiet *] {
    foreach bit [expr {[$port is_bus] ? [$port member_ports] : [list $port]}] {
      set name [get_full_name $bit]
      if {[get_property $bit direction] eq "input"} {
        set pins [get_fanout -from $bit -flat -pin_levels 1]
      } else {
        set pins [get_fanin -to $bit -flat -pin_levels 1]
      }
      set used [expr {[llength $pins] > 1}]
      puts $list "$name [expr {$used ? "used" : "unused"}]"
      incr ports
      if {!$used} { incr unused }
    }
  }
  close $list
  puts "PASS netlist: $ports ports, $unused of them unused, [llength [get_cells *]] cells"
}

# CONSTRAINTS
if {[catch {with_output_to_variable messages { read_sdc $::env(VIEW_SDC) }} message]} {
  fail "read_sdc stopped: $message"
}
set warnings [regexp -all -line {^Warning} $messages]
if {$warnings} {
  fail "$warnings warnings, first: [lindex [regexp -inline -line {^Warning.*$} $messages] 0]"
}
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
if {![llength $clocks]} {
  fail "no clock"
}
set file [open $::env(VIEW_SDC)]
set lines [llength [split [read -nonewline $file] \n]]
close $file
puts "PASS $::env(VIEW_CHECK): clocks $clocks, $lines lines"
