proc fail {text} {
  puts "FAIL lef: $text"
  exit 1
}

# ROUTED OUTLINE AND PINS
set def [open $::env(VIEW_DEF)]
set def_pins {}
while {[gets $def line] >= 0} {
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set die_width [expr {($x1 - $x0) / 1000.0}]
    set die_height [expr {($y1 - $y0) / 1000.0}]
  }
  if {[regexp {^PINS (\d+)} $line -> count]} break
}
while {[gets $def line] >= 0 && $line ne "END PINS"} {
  if {[regexp {^    - (\S+) \+ NET} $line -> name]} { lappend def_pins $name }
}
close $def
if {![info exists die_width] || [llength $def_pins] != $count} {
  fail "the routed DEF has no outline or an incomplete pin list"
}

# ABSTRACT
read_lef $::env(VIEW_TECH_LEF)
if {[catch {read_lef $::env(VIEW_LEF)} message]} {
  fail "read_lef stopped: $message"
}
set master [[ord::get_db] findMaster pta]
if {$master eq "NULL"} {
  fail "no macro pta"
}
set width [expr {[$master getWidth] / 1000.0}]
set height [expr {[$master getHeight] / 1000.0}]
if {$width != $die_width || $height != $die_height} {
  fail "size $width x $height um, the routed outline is $die_width x $die_height um"
}

# PINS AND LAYERS
set lef_pins {}
set supply_layers {}
set signal_layers {}
foreach term [$master getMTerms] {
  lappend lef_pins [$term getName]
  set type [$term getSigType]
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {$type in {POWER GROUND}} {
        dict incr supply_layers $layer
      } else {
        dict incr signal_layers $layer
      }
    }
  }
}
set missing {}
foreach name $def_pins {
  if {$name ni $lef_pins} { lappend missing $name }
}
if {[llength $missing]} {
  fail "[llength $missing] of the routed pins are missing, first [lindex $missing 0]"
}
if {[llength $lef_pins] != [llength $def_pins]} {
  fail "[llength $lef_pins] pins, the routed design has [llength $def_pins]"
}
if {[dict keys $supply_layers] ne "M7"} {
  fail "supply pin shapes on [dict keys $supply_layers], not on M7 alone"
}
foreach layer [dict keys $signal_layers] {
  if {$layer ni {M5 M7}} {
    fail "signal pin shapes on $layer"
  }
}
set obstructed [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $obstructed} {
    fail "no obstruction on $layer"
  }
}

puts [format "PASS lef: %.2f x %.2f um, %d pins (signals on %s, supplies on M7 with %d shapes), obstructions on %s" \
  $width $height [llength $lef_pins] [join [lsort [dict keys $signal_layers]] " and "] \
  [tcl::mathop::+ {*}[dict values $supply_layers]] [join [lsort $obstructed] " "]]
