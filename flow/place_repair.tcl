# Setup repair on the legal placement, over both corners. Hold waits for the
# clock tree. The list of barred cells is not kept in the database, so it is
# set again.
set_dont_use $::env(DONT_USE_CELLS)

# PORT BUFFERS
# Timing repair may fold the buffer or inverter on a port into the logic
# behind it (an AND3 took the inverter of tp_rx_valid), and sign-off wants a
# buffer between every switching port and the logic, so those cells are left
# alone.
set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      $inst setDoNotTouch 1
      lappend port_buffers [$inst getName]
    }
  }
}
puts "port buffers kept: [llength $port_buffers]"

estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement
