# CLOCK DOMAINS
# A clock pin is traced back through buffers, gates and test muxes. The
# core clock comes out of the OR3 at the end of the rate mux.
set ::port_domain {clk_pcie pcie clk_apb apb clk_g4 source clk_g3 source scan_clk scan}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc signal_inputs { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc clock_domain { iterm { depth 0 } } {
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth > 40} {
    return unknown
  }
  if {[$net getName] eq "clk_core"} {
    return core
  }
  foreach bterm [$net getBTerms] {
    set name [$bterm getName]
    if {[dict exists $::port_domain $name]} {
      return [dict get $::port_domain $name]
    }
    return other
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return unknown
  }
  set inst [$driver getInst]
  set master_name [[$inst getMaster] getName]
  if {[string match OR3* $master_name]} {
    return core
  }
  if {[string match ICG* $master_name]} {
    return [clock_domain [$inst findITerm CLK] [expr {$depth + 1}]]
  }
  set found {}
  foreach input [signal_inputs $inst] {
    lappend found [clock_domain $input [expr {$depth + 1}]]
  }
  foreach domain {core pcie apb source scan} {
    if {$domain in $found} {
      return $domain
    }
  }
  return unknown
}
