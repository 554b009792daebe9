set block [ord::get_db_block]
set db [ord::get_db]

# FIRST PLACEMENT
# The pins are fixed at the floorplan, so the flow skips its placement
# without ports. Chains are ordered on a rough placement made here.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -skip_io -density $::env(PLACE_DENSITY)
}

source $::env(FLOW_DIR)/scan_domains.tcl

proc flop_domain { inst } {
  set name [$inst getName]
  if {![dict exists $::flop_domains $name]} {
    dict set ::flop_domains $name [clock_domain [$inst findITerm CLK]]
  }
  return [dict get $::flop_domains $name]
}
set ::flop_domains {}

# What feeds the data of a flop within a few levels of logic: the flops and
# ports found. A synchronous reset or enable puts a gate in front of a
# synchronizer's first stage, so the search goes through gates as well.
proc data_sources { iterm } {
  set found {}
  set queue [list [list $iterm 0]]
  set seen {}
  while {[llength $queue] && [llength $seen] < 64} {
    set queue [lassign $queue entry]
    lassign $entry pin depth
    set net [$pin getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend found [list port [$bterm getName]]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master isSequential] && [$inst findITerm CLK] ne "NULL"} {
      lappend found [list flop $inst]
      continue
    }

    # A reset synchronizer's bypass cell passes the raw reset pin in test
    # mode only. Traced through, it made every flop with a synchronous reset
    # look like a first stage of the asynchronous reset, and the clk_pcie
    # chains could end only on the 64-load FIFO read selects.
    if {[string match {*reset_sync*u_cell} [$inst getName]]} {
      continue
    }
    if {$depth < 4} {
      foreach input [signal_inputs $inst] {
        lappend queue [list $input [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

# FLOPS BY DOMAIN
# Flops with an asynchronous reset (reset synchronizers, rate mux) stay out
# of the chains: in every test mode test_mode bypasses the reset
# synchronizers and holds both mux enables low, so nothing downstream
# observes them, and a mux in front would add a gate on the reset path.
set asynchronous_ports {rate_sel rst_core_n rst_pcie_n rst_apb_n}
set domains {core pcie apb}
foreach domain $domains {
  set flops($domain) {}
}
set excluded {}
set first_stages {}

# Flops that a reset synchronizer's output reaches through gates alone are
# cleared by reset, so they are known after reset in functional operation.
set reset_cleared {}
set queue {}
foreach inst [$block getInsts] {
  if {[string match {*reset_sync*u_cell} [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
}
set visited {}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master isSequential]} {
      dict set reset_cleared [$inst getName] 1
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* $master_name]} {
    continue
  }
  if {![string match SDFH* $master_name]} {
    lappend excluded [list [$inst getName] $master_name "no scan twin (asynchronous reset or other kind)"]
    continue
  }
  set domain [flop_domain $inst]
  if {$domain ni $domains} {
    lappend excluded [list [$inst getName] $master_name "clocked by $domain, outside the three chain domains"]
    continue
  }
  foreach source [data_sources [$inst findITerm D]] {
    lassign $source kind what
    if {$kind eq "flop" && [string match {*reset_sync*} [$what getName]]} {
      continue
    }
    if {($kind eq "flop" && [flop_domain $what] ne $domain)
        || ($kind eq "port" && $what in $asynchronous_ports)} {
      dict set first_stages [$inst getName] 1
    }
  }
  lappend flops($domain) $inst
}

puts "flops cleared by reset: [dict size $reset_cleared]"

# CHAINS PER DOMAIN
# Ten chains are shared out in proportion to the flop counts, at least one
# to each domain (largest remainder).
set chain_count $::env(SCAN_CHAIN_COUNT)
set total 0
foreach domain $domains {
  incr total [llength $flops($domain)]
}
set given 0
set remainders {}
foreach domain $domains {
  set share [expr {double([llength $flops($domain)]) * $chain_count / $total}]
  set chains($domain) [expr {max(1, int($share))}]
  incr given $chains($domain)
  lappend remainders [list $domain [expr {$share - int($share)}]]
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
  if {$given >= $chain_count} {
    break
  }
  incr chains([lindex $entry 0])
  incr given
}
if {$given != $chain_count} {
  error "chains shared out: $given of $chain_count"
}

# ORDER BY LOCATION
# A domain is cut into vertical strips of equal flop count, one for each
# chain, and each strip is walked in bands of 20 rows, west to east and back.
set band [expr {20 * 270}]
proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Loads of a net, counted through the buffers and inverters that synthesis
# put on a wide fanout
proc end_loads { net } {
  if {$net eq "NULL"} {
    return 0
  }
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set master_name [[$load getMaster] getName]
    if {[string match BUF* $master_name] || [string match INV* $master_name]} {
      incr loads [end_loads [[$load findITerm Y] getNet]]
    } else {
      incr loads
    }
  }
  return $loads
}

set orders {}
foreach domain $domains {
  set placed {}
  foreach inst $flops($domain) {
    lassign [centre $inst] x y
    lappend placed [list $inst $x $y]
  }
  set placed [lsort -integer -index 1 $placed]
  set count [llength $placed]
  set borrowed [dict create]
  for {set strip 0} {$strip < $chains($domain)} {incr strip} {
    set first [expr {$strip * $count / $chains($domain)}]
    set last [expr {($strip + 1) * $count / $chains($domain) - 1}]
    # The flops behind one clock gate follow each other, at the gate's mean
    # place in the band, so that a shift path between them shares its clock
    # path down to the gate. Across gates the paths part early, and the
    # derates then ask for hold buffers.
    set keyed {}
    set group_sum [dict create]
    set group_count [dict create]
    foreach entry [lrange $placed $first $last] {
      lassign $entry inst x y
      if {[dict exists $borrowed [$inst getName]]} {
        continue
      }
      set row_band [expr {$y / $band}]
      set along [expr {$row_band % 2 ? -$x : $x}]
      set clock_net [[$inst findITerm CLK] getNet]
      set group ""
      if {$clock_net ne "NULL"} {
        set driver [driver_of $clock_net]
        if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
          set group "$row_band [$clock_net getName]"
          dict incr group_sum $group $along
          dict incr group_count $group
        }
      }
      lappend keyed [list $inst $row_band $along $group]
    }
    set keyed [lmap entry $keyed {
      lassign $entry inst row_band along group
      set place $along
      if {$group ne ""} {
        set place [expr {[dict get $group_sum $group] / [dict get $group_count $group]}]
      }
      list $inst $row_band $place $along
    }]
    set keyed [lsort -integer -index 3 $keyed]
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    set order [lmap entry $keyed { lindex $entry 0 }]

    # No chain may end on the first stage of a synchronizer, and scan_out
    # must be known after reset in functional operation. The last flop that
    # takes nothing from another domain and whose data a reset synchronizer
    # reaches (a synchronous reset clears it) moves to the end. Of those, the
    # flop whose output drives the fewest loads, counted through buffers and
    # inverters, is taken, because repair buffers a wide fanout into a tree
    # and scan_out would hang at its far end.
    set index -1
    set fewest 0
    set candidates 0
    for {set candidate [expr {[llength $order] - 1}]} {$candidate >= 0} {incr candidate -1} {
      set inst [lindex $order $candidate]
      set name [$inst getName]
      if {[dict exists $first_stages $name] || ![dict exists $reset_cleared $name]} {
        continue
      }
      set loads [end_loads [[$inst findITerm QN] getNet]]
      incr candidates
      if {$index < 0 || $loads < $fewest} {
        set index $candidate
        set fewest $loads
      }
      if {$loads <= 1} {
        break
      }
    }
    # A strip without such a flop borrows the nearest one from the strips
    # east of it, so that scan_out is still known after reset.
    if {$index < 0} {
      foreach entry [lrange $placed [expr {$last + 1}] end] {
        set inst [lindex $entry 0]
        set name [$inst getName]
        if {[dict exists $borrowed $name] || [dict exists $first_stages $name] || ![dict exists $reset_cleared $name]} {
          continue
        }
        dict set borrowed $name 1
        lappend order $inst
        set index [expr {[llength $order] - 1}]
        puts "chain $strip of $domain: no reset flop outside the synchronizer first stages, so it ends on $name of the next strip"
        break
      }
    }
    if {$index < 0} {
      puts "chain $strip of $domain: no reset flop outside the synchronizer first stages, so it ends on the last flop that is not a first stage"
      for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {![dict exists $first_stages [[lindex $order $index] getName]]} {
          break
        }
      }
    }
    if {$index < 0} {
      error "chain $strip of $domain holds only synchronizer first stages"
    }
    set tail [lindex $order $index]
    puts "chain $strip of $domain ends on [$tail getName], [end_loads [[$tail findITerm QN] getNet]] loads, of $candidates flops looked at"
    set order [concat [lreplace $order $index $index] [list $tail]]
    lappend orders [list $domain $order]
  }
}

# STITCH
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

# The chain file lists each chain from scan_in to scan_out, with instance
# names as the netlist spells them (without the database's escapes).
set chain_file [open $::env(SCAN_CHAIN_FILE) w]
puts $chain_file "chain\tposition\tdomain\tinstance"
set chain 0
foreach entry $orders {
  lassign $entry domain order
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "ports scan_in\[$chain\] and scan_out\[$chain\] are needed"
  }

  set previous [$scan_in getNet]
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]__scan_qn"]
      $output connect $previous
    }
    puts $chain_file "$chain\t$position\t$domain\t[string map {\\ {}} [$inst getName]]"
    incr position
  }

  # The RTL ties scan_out low: its tie cell goes, and a buffer on the last
  # flop drives the port.
  set out_net [$scan_out getNet]
  set tie [driver_of $out_net]
  if {$tie ne "NULL"} {
    set tie_inst [$tie getInst]
    $tie disconnect
    set still_used 0
    foreach iterm [$tie_inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set still_used 1
      }
    }
    if {!$still_used} {
      odb::dbInst_destroy $tie_inst
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_driver_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  set tail_box [[lindex $order end] getBBox]
  $buffer setLocation [$tail_box xMin] [$tail_box yMin]
  $buffer setPlacementStatus PLACED
  incr chain
}
close $chain_file
# The order as stitched stays beside it, since the clock tree stage reorders
# the chains from this one and writes the chain file anew; a tree stage run
# again must start from the stitched order, not from its own last output.
file copy -force $::env(SCAN_CHAIN_FILE) "[file rootname $::env(SCAN_CHAIN_FILE)]_stitched.txt"

set excluded_file [open [file rootname $::env(SCAN_CHAIN_FILE)]_excluded.txt w]
puts $excluded_file "instance\tcell\treason"
foreach entry $excluded {
  lassign $entry name cell reason
  puts $excluded_file "[string map {\\ {}} $name]\t$cell\t$reason"
}
close $excluded_file

# CLOCK GATES IN SHIFT
# A gate behind the mux or a test mux whose test enable is tied low would
# stop the shift clock, so its test enable follows scan_en.
set scan_enable [[$block findBTerm scan_en] getNet]
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  if {[clock_domain [$inst findITerm CLK]] ni $domains} {
    continue
  }
  # A macro's clock gate keeps its tied test enable, since the macros are on
  # no chain. In shift it follows the shifted access registers.
  set gated [[$inst findITerm GCLK] getNet]
  set macro_gate 0
  if {$gated ne "NULL"} {
    foreach load [$gated getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]} {
        set macro_gate 1
      }
    }
  }
  if {$macro_gate} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    $test_enable disconnect
  }
  $test_enable connect $scan_enable
  incr opened
}

foreach domain $domains {
  puts "Scan domain $domain: [llength $flops($domain)] flops in $chains($domain) chains"
}
puts "Scan: [llength $excluded] flops outside the chains, [dict size $first_stages] fed from another domain, $opened clock gates opened by scan_en"
