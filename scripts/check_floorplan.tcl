# Holds a placed DEF and the flow settings to the floorplan and scan plan.
# Environment: CHECK_DEF, CHECK_CHAINS, CHECK_CONFIG, FLOW_HOME.
set failures 0
proc fail { message } {
  global failures
  puts "FAIL: $message"
  incr failures
}
proc pass { message } {
  puts "ok: $message"
}

foreach name {CHECK_DEF CHECK_CHAINS CHECK_CONFIG FLOW_HOME} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL: $name is not set or names no file"
    puts "FLOORPLAN CHECK FAILED"
    exit 1
  }
}

# FLOW SETTINGS
set settings {}
set file [open $::env(CHECK_CONFIG)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*[?:]?=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $file
# Signals may use M1 to M7, so the lowest routing layer is M1 or M2.
set layer [expr {[dict exists $settings MIN_ROUTING_LAYER] ? [dict get $settings MIN_ROUTING_LAYER] : "unset"}]
if {$layer in {M1 M2}} {
  pass "MIN_ROUTING_LAYER = $layer"
} else {
  fail "MIN_ROUTING_LAYER is $layer, the plan has signals on M1 to M7"
}
foreach {key wanted} {MAX_ROUTING_LAYER M7 SCAN_CHAIN_COUNT 10} {
  if {![dict exists $settings $key]} {
    fail "$key is not set in the flow settings"
  } elseif {[dict get $settings $key] ne $wanted} {
    fail "$key is [dict get $settings $key], the plan has $wanted"
  } else {
    pass "$key = $wanted"
  }
}

# DESIGN
# PTA_PART picks the plan: the default part's eight macros or the
# derivative's two fakeram_256x128 and four register files.
set part [expr {[info exists ::env(PTA_PART)] ? $::env(PTA_PART) : "default"}]
if {$part ni {default derivative}} {
  fail "PTA_PART is $part, not default or derivative"
}
set replay_ram [expr {$part eq "derivative" ? "fakeram_256x128" : "fakeram_256x64"}]
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach lef [list asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a \
             $replay_ram fakeregfile_128x64] {
  read_lef $platform/$lef.lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um { value } {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# UTILIZATION
# The core is sized for 52% (cells and macros over the core) from the gated
# scan netlist. Taps, repair and buffers may add up to eight points by
# placement.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100 * ($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
if {$utilization < 51.0 || $utilization > 60.0} {
  fail [format "utilization %.1f%% lies outside 51%% to 60%%" $utilization]
} else {
  pass [format "utilization %.1f%%" $utilization]
}

# OUTLINE
# A 2:1 die with the south edge long and the core 1.08 um inside it, as
# planned. The flow settings and the DEF must both hold it.
set planned_die  {0 0 197.100 98.550}
set planned_core {1.080 1.080 196.020 97.470}
foreach {key planned} [list DIE_AREA $planned_die CORE_AREA $planned_core] {
  set value [expr {[dict exists $settings $key] ? [dict get $settings $key] : "unset"}]
  set same [expr {[llength $value] == 4}]
  foreach a $value b $planned {
    if {$same && abs($a - $b) > 0.0005} {
      set same 0
    }
  }
  if {$same} {
    pass "$key = $value"
  } else {
    fail "$key is $value in the flow settings, the planned outline has $planned"
  }
}
foreach {name box planned} [list die $die $planned_die core $core $planned_core] {
  set placed [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  set same 1
  foreach a $placed b $planned {
    if {abs($a - $b) > 0.0005} {
      set same 0
    }
  }
  if {$same} {
    pass [format "%s %.2f x %.2f um, as planned" $name [um [$box dx]] [um [$box dy]]]
  } else {
    fail "$name is $placed, the planned outline has $planned"
  }
}

# MACROS
# Default part: four fakeram_256x64 mirrored (pins east) and four
# fakeregfile_128x64 unmirrored. Derivative: two fakeram_256x128, u_sram_0
# mirrored against the west edge of the core and u_sram_1 unmirrored against
# its east edge, so both pin columns face the logic, and the four register
# files unmirrored. All stand against the north edge of the core, each with a
# 2 um halo.
if {$part eq "derivative"} {
  set wanted_orient {fakeram_256x128 {} fakeregfile_128x64 R0}
  set wanted_count {fakeram_256x128 2 fakeregfile_128x64 4}
  set wanted_sides [list u_replay/u_sram_0/u_macro {MY west} u_replay/u_sram_1/u_macro {R0 east}]
} else {
  set wanted_orient {fakeram_256x64 MY fakeregfile_128x64 R0}
  set wanted_count {fakeram_256x64 4 fakeregfile_128x64 4}
  set wanted_sides {}
}
set found_sides {}
set macros {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
  if {![dict exists $wanted_orient $master_name]} {
    fail "macro [$inst getName] is a $master_name, which the plan has not"
    continue
  }
  set orient [dict get $wanted_orient $master_name]
  set plain_name [string map {\\/ /} [$inst getName]]
  if {[dict exists $wanted_sides $plain_name]} {
    dict set found_sides $plain_name 1
    lassign [dict get $wanted_sides $plain_name] orient side
    set edge_gap [expr {$side eq "west" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
    if {$edge_gap < 0 || $edge_gap > 0.1 * $dbu} {
      fail "macro [$inst getName] is not against the $side edge of the core"
    } else {
      pass "macro [$inst getName] against the $side edge of the core"
    }
  }
  if {$orient ne "" && [$inst getOrient] ne $orient} {
    fail "macro [$inst getName] ($master_name) is [$inst getOrient], the plan has $orient"
  }
  if {[$core yMax] - [$box yMax] > 0.1 * $dbu || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] is not against the north edge of the core"
  }
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    fail "macro [$inst getName] has no halo"
  } elseif {min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) < 2 * $dbu} {
    fail "macro [$inst getName] has a halo under 2 um"
  }
}
dict for {master_name wanted} $wanted_count {
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      incr count
    }
  }
  if {$count != $wanted} {
    fail "$count instances of $master_name, the plan has $wanted"
  }
}
dict for {name expected} $wanted_sides {
  if {![dict exists $found_sides $name]} {
    fail "no macro $name"
  }
}
pass "[llength $macros] macros looked at"

# REGISTER FILE SUPPLY
# A register file's M4 rails run from 0.048 to 8.312 um of its width and are
# fed only where the core's M5 straps cross them in full. Each needs two
# straps of each net, since one strap left release 1.2's worst IR drop at the
# register files.
set straps {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no supply net $net_name"
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M5" && [$wire getDY] > [$wire getDX]} {
        dict lappend straps $net_name [list [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax]]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set box [$inst getBBox]
  set rail_x0 [expr {[$box xMin] + round(0.048 * $dbu)}]
  set rail_x1 [expr {[$box xMin] + round(8.312 * $dbu)}]
  foreach net_name {VDD VSS} {
    set count 0
    foreach strap [expr {[dict exists $straps $net_name] ? [dict get $straps $net_name] : {}}] {
      lassign $strap x0 x1 y0 y1
      if {$x0 >= $rail_x0 && $x1 <= $rail_x1 && $y0 < [$box yMax] && $y1 > [$box yMin]} {
        incr count
      }
    }
    if {$count < 2} {
      fail "register file [$inst getName] has $count M5 $net_name strap(s) across its rails, the plan has two"
    } else {
      pass "register file [$inst getName]: $count M5 $net_name straps across its rails"
    }
  }
}

# CHANNEL BLOCKAGES
# Default part: every gap between two neighbouring macros of the band holds a
# soft placement blockage, except the centre gap, which is left to the APB
# logic. Derivative: every gap narrower than 20 um holds one.
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend soft [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set macros [lsort -integer -index 0 $macros]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set gaps 0
for {set index 0} {$index < [llength $macros] - 1} {incr index} {
  lassign [lindex $macros $index] ax0 ay0 ax1 ay1 name_a
  lassign [lindex $macros [expr {$index + 1}]] bx0 by0 bx1 by1 name_b
  if {$part eq "default" && $ax1 <= $centre && $bx0 >= $centre} {
    continue
  }
  if {$part eq "derivative" && $bx0 - $ax1 >= 20 * $dbu} {
    continue
  }
  incr gaps
  set covered 0
  foreach box $soft {
    lassign $box x0 y0 x1 y1
    if {$x0 >= $ax1 && $x1 <= $bx0 && $x1 - $x0 >= $bx0 - $ax1 - 4 * $dbu - 1} {
      set covered 1
    }
  }
  if {!$covered && $bx0 - $ax1 > 4 * $dbu} {
    fail "no soft blockage between $name_a and $name_b"
  }
}
pass "$gaps macro gaps looked at, [llength $soft] soft blockages"

# PINS
# Each port on its edge, on M5 or M7; on the north and south edges the
# layers alternate pin by pin, and the south edge follows the byte lanes.
proc pin_of { bterm } {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [[$box getTechLayer] getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return {}
}
set edge_pins {south {} north {} west {} east {}}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pin [pin_of $bterm]
  if {$pin eq ""} {
    fail "port $name has no pin"
    continue
  }
  lassign $pin layer x y
  if {$layer ni {M5 M7}} {
    fail "port $name is on $layer"
  }
  set distances [list south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}] \
                      west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  if {[string match pcie_* $name] || [string match tp_* $name]} {
    set wanted south
  } elseif {[string match apb_* $name]} {
    set wanted north
  } else {
    set wanted west
  }
  if {$side ne $wanted} {
    fail "port $name is on the $side edge, the plan has $wanted"
  }
  dict lappend edge_pins $side [list $x $name $layer]
}
foreach side {south north} {
  set previous {}
  foreach pin [lsort -integer -index 0 [dict get $edge_pins $side]] {
    lassign $pin x name layer
    if {$layer eq $previous} {
      fail "$side edge: $name is on $layer like the pin west of it"
    }
    set previous $layer
  }
}
set south_order {}
for {set lane 0} {$lane < 32} {incr lane} {
  foreach bus {pcie_rx_data tp_tx_data tp_rx_data pcie_tx_data} {
    for {set bit [expr {8 * $lane}]} {$bit < 8 * $lane + 8} {incr bit} {
      lappend south_order "$bus\[$bit\]"
    }
  }
}
set found [lmap pin [lsort -integer -index 0 [dict get $edge_pins south]] { lindex $pin 1 }]
if {[lrange $found 0 1023] ne $south_order} {
  fail "south edge data pins are not in byte-lane order"
} elseif {[llength $found] != 1037} {
  fail "south edge holds [llength $found] pins, the plan has 1037"
} else {
  pass "south edge: 1024 data pins by byte lane, then 13 sidebands"
}
pass "pins looked at on every edge"

# SCAN CHAINS
# Ten chains, each connected as the chain file lists it and clocked from
# one root; every scan flop of the design is in exactly one chain.
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
# Whether a net is fed from the target net through buffers or inverters
# alone, as port buffering and repair leave them. An inverter on a scan net
# only inverts the shifted data, which the shift simulation allows for.
proc fed_from { net target } {
  for {set depth 0} {$depth < 20} {incr depth} {
    if {$net eq $target} {
      return 1
    }
    if {$net eq "NULL"} {
      return 0
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set master_name [[[$driver getInst] getMaster] getName]
    if {![regexp {^(INV|CKINV|BUF|HB)} $master_name]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# The roots of a clock pin: the OR3 at the end of the rate mux, or the clock
# ports reached through buffers, gates and test muxes, scan_clk aside.
proc clock_roots { iterm { depth 0 } } {
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth > 40} {
    return none
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return none
  }
  set inst [$driver getInst]
  set master_name [[$inst getMaster] getName]
  if {[string match OR3* $master_name]} {
    return [$inst getName]
  }
  if {[string match ICG* $master_name]} {
    return [clock_roots [$inst findITerm CLK] [expr {$depth + 1}]]
  }
  set roots {}
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      lappend roots {*}[clock_roots $input [expr {$depth + 1}]]
    }
  }
  return [lsort -unique [lsearch -all -inline -not -regexp $roots {^(scan_clk|test_mode)$}]]
}

set chains {}
set file [open $::env(CHECK_CHAINS)]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line "\t"] chain position domain name
  dict lappend chains $chain $name
}
close $file
if {[dict size $chains] != 10} {
  fail "[dict size $chains] chains in the chain file, the plan has 10"
}
set in_chains 0
dict for {chain names} $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    fail "chain $chain has no scan_in or scan_out port"
    continue
  }
  set previous [$scan_in getNet]
  set roots {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "chain $chain: $name is not in the design"
      break
    }
    if {![fed_from [[$inst findITerm SI] getNet] $previous]} {
      fail "chain $chain: the scan input of $name is not on the net before it"
      break
    }
    set previous [[$inst findITerm QN] getNet]
    dict set roots [clock_roots [$inst findITerm CLK]] 1
    incr in_chains
  }
  set reaches [fed_from [$scan_out getNet] $previous]
  if {!$reaches} {
    fail "chain $chain: scan_out\[$chain\] is not driven from the last flop"
  }
  if {[dict size $roots] != 1} {
    fail "chain $chain: clocked from [dict size $roots] roots ([dict keys $roots])"
  } else {
    pass "chain $chain: [llength $names] flops, clock root [dict keys $roots]"
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$scan_flops != $in_chains} {
  fail "$scan_flops scan flops in the design, $in_chains in the chains"
}

# SPARE CELLS
# About 1% of the standard cells, in groups of the plan's mix spread on a
# grid over the standard-cell area. A spare is used once its output drives a
# net, after a metal-only ECO. Every input of an unused spare is tied low, the
# clock of a spare flop aside, and every input of a used one is on a net.
# Spread is the largest distance from a point of the standard-cell area to the
# centre of the nearest group, taken over all spares.
set spare_mix {INVx2 BUFx2 NAND2xp5 NOR2xp33 AOI21xp5 OAI21xp5 AO22x1 XOR2xp5 DFFHQNx1}
set logic_cells 0
set spares {}
set groups {}
set untied 0
set open_inputs 0
set used {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr logic_cells
  if {![regexp {^spare_([0-9]+)_([0-9]+|tie)$} [$inst getName] -> group index]} {
    continue
  }
  if {$index eq "tie"} {
    continue
  }
  set kind [regsub {_ASAP7_75t_.*} [$master getName] ""]
  lappend spares $kind
  set box [$inst getBBox]
  dict lappend groups $group [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set driving 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set driving 1
    }
  }
  if {$driving} {
    lappend used $kind
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
        incr open_inputs
      }
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    set net [$iterm getNet]
    set tied 0
    if {$net ne "NULL"} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
          set tied 1
        }
      }
    }
    if {!$tied} {
      incr untied
    }
  }
}
set share [expr {$logic_cells ? 100.0 * [llength $spares] / $logic_cells : 0}]
if {$share < 0.8 || $share > 1.5} {
  fail [format "%d spare cells, %.2f%% of %d cells, outside 0.8%% to 1.5%%" [llength $spares] $share $logic_cells]
} else {
  pass [format "%d spare cells in %d groups, %.2f%% of %d cells" [llength $spares] [dict size $groups] $share $logic_cells]
}
foreach kind $spare_mix {
  if {$kind ni $spares} {
    fail "no spare $kind"
  }
}
if {$untied > 0} {
  fail "$untied inputs of unused spares are not tied low"
}
if {$open_inputs > 0} {
  fail "$open_inputs inputs of used spares are open"
}
set left_counts {}
foreach kind $spare_mix {
  set all [llength [lsearch -all $spares $kind]]
  set taken [llength [lsearch -all $used $kind]]
  lappend left_counts "$kind [expr {$all - $taken}]"
}
pass [format "%d spares used, %d left: %s" [llength $used] [expr {[llength $spares] - [llength $used]}] [join $left_counts ", "]]

set centres {}
dict for {group points} $groups {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  lappend centres [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
# Macros with their 2 um halo and the soft blockages of the channels
# between them hold no logic of their own, so they are left out.
set macro_boxes {}
set halo [expr {2 * $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set step [expr {2 * $dbu}]
set farthest 0
set farthest_at none
for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
  for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
    set inside 0
    foreach box $macro_boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set inside 1
        break
      }
    }
    if {$inside} {
      continue
    }
    set nearest 1e12
    foreach centre $centres {
      set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_at [format "(%.1f, %.1f)" [um $x] [um $y]]
    }
  }
}
set spread_limit 20.0
if {[llength $centres] == 0 || [um $farthest] > $spread_limit} {
  fail [format "the point %s of the standard-cell area lies %.1f um from the nearest spare group, over %.0f um" \
    $farthest_at [um $farthest] $spread_limit]
} else {
  pass [format "every point of the standard-cell area within %.1f um of a spare group" [um $farthest]]
}

# ROUTING LAYERS
# No pin, wire or via of any net above M7, read from the DEF text.
set file [open $::env(CHECK_DEF)]
set text [read $file]
close $file
set high 0
foreach section {PINS NETS SPECIALNETS} {
  if {[regexp "\n$section \\d+ ;(.*?)\nEND $section" $text -> body]} {
    incr high [regexp -all {\m(M8|M9|V7|V8|Pad)\M} $body]
  }
}
if {$high > 0} {
  fail "$high shapes above M7 in the DEF"
} else {
  pass "no pin or wire above M7"
}

if {$failures == 0} {
  puts "FLOORPLAN CHECK PASSED"
} else {
  puts "FLOORPLAN CHECK FAILED: $failures"
  exit 1
}
