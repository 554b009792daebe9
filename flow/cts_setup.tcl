set block [ord::get_db_block]

# The platform prices clock wires at a mean of 51 ohm/um. The tree runs on
# M5 and above, so its wires are estimated as M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would put the twelve macro clock pins on a tree of their
# own, clocked well ahead of the registers. They are taken off their nets
# here and joined to the register tree after it is built.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {clk rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "Macro clock pins taken off before the tree: [llength $::macro_clock_pins]"
