set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Vertical tracks of the two pin layers (offset, pitch) and pin sizes.
# Hooks run inside a procedure, so what the procedures below read is global.
set ::pin_track(M5) {0.012 0.048}
set ::pin_track(M7) {0.016 0.064}
set ::pin_size(M5) {0.024 0.192}
set ::pin_size(M7) {0.032 0.192}
set ::die_height $die_height

proc on_track { layer x } {
  lassign $::pin_track($layer) offset pitch
  return [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
}

# Places the ports in order from west to east along the south or north edge,
# alternating between M5 and M7.
proc place_row { names edge x_start pitch } {
  set x $x_start
  set index 0
  foreach name $names {
    set layer [expr {$index % 2 ? "M7" : "M5"}]
    lassign $::pin_size($layer) width length
    set y [expr {$edge eq "south" ? $length / 2 : $::die_height - $length / 2}]
    place_pin -pin_name $name -layer $layer -location [list [on_track $layer $x] $y] -pin_size $::pin_size($layer)
    set x [expr {$x + $pitch}]
    incr index
  }
}

proc port_names { pattern } {
  set names [lmap port [get_ports $pattern] { get_name $port }]
  return [lsort -dictionary $names]
}

# SOUTH EDGE
# Byte lane b holds bits 8b to 8b+7 of the four buses, in the order of the
# spine: PCIe ingress, transport egress, transport ingress, PCIe egress.
set south {}
for {set lane 0} {$lane < 32} {incr lane} {
  foreach bus {pcie_rx_data tp_tx_data tp_rx_data pcie_tx_data} {
    for {set bit [expr {8 * $lane}]} {$bit < 8 * $lane + 8} {incr bit} {
      lappend south "$bus\[$bit\]"
    }
  }
}
lappend south pcie_rx_valid pcie_rx_ready pcie_rx_sof pcie_tx_valid pcie_tx_ready pcie_tx_sof
lappend south tp_tx_valid tp_tx_sop tp_tx_credit tp_rx_valid tp_rx_sop tp_rx_credit tp_rate_gen4

set corner 1.0
set south_pitch [expr {($die_width - 2 * $corner) / [llength $south]}]
if {$south_pitch < 0.13} {
  error "south edge too short for [llength $south] pins at [format %.3f $south_pitch] um"
}
place_row $south south [expr {$corner + $south_pitch / 2}] $south_pitch

# NORTH EDGE
set north {apb_psel apb_penable apb_pwrite}
foreach bus {apb_paddr apb_pwdata apb_pstrb apb_pprot apb_prdata} {
  lappend north {*}[port_names "$bus\[*\]"]
}
lappend north apb_pready apb_pslverr

set north_pitch 0.384
set north_start [expr {($die_width - [llength $north] * $north_pitch) / 2}]
place_row $north north $north_start $north_pitch

# WEST EDGE
# Pins stand on the vertical layers at the die edge, centred on the edge
# and one by one, so no track search moves them to another side. Each has
# the second width of its layer's width table and is centred on a track, so
# the router can land a via on an inner track, whose cover then stays
# inside the die.
set west_size(M5) {0.12 0.192}
set west_size(M7) {0.16 0.192}
set west {clk_g4 clk_g3 clk_pcie clk_apb scan_clk rst_core_n rst_pcie_n rst_apb_n rate_sel test_mode scan_en}
lappend west {*}[port_names "scan_in\[*\]"] {*}[port_names "scan_out\[*\]"]

# On the M6 tracks (offset 0.016, pitch 0.064), 14 tracks apart
set west_pitch 0.896
set y [expr {0.016 + round(($die_height - [llength $west] * $west_pitch) / 2 / 0.064) * 0.064}]
set index 0
foreach name $west {
  set layer [expr {$index % 2 ? "M7" : "M5"}]
  lassign $west_size($layer) width length
  place_pin -pin_name $name -layer $layer -location [list [expr {$width / 2}] $y] -pin_size $west_size($layer)
  set y [expr {$y + $west_pitch}]
  incr index
}

# EVERY PORT PLACED
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place in the pin plan"
  }
}
