proc fail {text} {
  puts "FAIL $::env(VIEW_NAME): $text"
  exit 1
}

if {[catch {read_liberty $::env(VIEW_LIB)} message]} {
  fail "read_liberty stopped: $message"
}
set cell [get_lib_cells -quiet $::env(VIEW_NAME)/pta]
if {$cell eq ""} {
  fail "no cell pta in library $::env(VIEW_NAME)"
}

# PORTS
set model_ports {}
foreach port [get_lib_pins -of_objects $cell] {
  if {![$port is_bus]} { lappend model_ports [get_name $port] }
}
set list [open $::env(VIEW_PORTS)]
set netlist_ports [dict create {*}[read $list]]
close $list
if {[lsort $model_ports] ne [lsort [dict keys $netlist_ports]]} {
  fail "[llength $model_ports] ports, the netlist has [dict size $netlist_ports]"
}

# ARCS
# Every used port needs an arc, except those that the mode holds constant.
set held {}
set sdc [open $::env(VIEW_SDC)]
foreach line [split [read $sdc] \n] {
  if {[regexp {^set_case_analysis \S+ \[get_ports \{(\S+)\}\]} $line -> name]} { lappend held $name }
}
close $sdc
set timed {}
set arcs 0
foreach set [$cell timing_arc_sets] {
  incr arcs
  foreach end [list [$set from] [$set to]] {
    if {$end ne "NULL"} { dict set timed [$end name] 1 }
  }
}
set untimed {}
dict for {name use} $netlist_ports {
  if {$use eq "used" && $name ni $held && ![dict exists $timed $name]} { lappend untimed $name }
}
if {[llength $untimed]} {
  fail "[llength $untimed] used ports have no arc, first [lindex $untimed 0]"
}

# CLOCK-TO-OUTPUT
# The worst arc is read from an instance of the model at zero load.
set wrapper [file join $::env(VIEW_WORK) views_top.v]
set file [open $wrapper w]
puts $file "module views_top;\n  pta u_pta ();\nendmodule"
close $file
read_verilog $wrapper
link_design views_top
set worst 0
set worst_port ""
foreach pin [get_pins u_pta/*] {
  foreach edge [get_timing_edges -from $pin] {
    if {[$edge role] ne "Reg Clk to Q"} continue
    foreach arc [$edge timing_arcs] {
      foreach delay [$edge arc_delay_strings $arc 0 2] {
        if {$delay > $worst} {
          set worst $delay
          set worst_port [get_name [$edge to_pin]]
        }
      }
    }
  }
}
if {$worst == 0} {
  fail "no clock-to-output arc"
}

puts [format "PASS %s: %d ports, %d arcs, %d held by the mode, clock-to-output %.1f ps (%s)" \
  $::env(VIEW_NAME) [llength $model_ports] $arcs [llength $held] $worst $worst_port]
puts "clock-to-output $::env(VIEW_NAME) $worst"
