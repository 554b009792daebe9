# Every DFFHQN of the three chain domains becomes the SDFH of the same drive
# and threshold, which also has only a QN output, so no logic changes
# polarity. The scan inputs are stitched after the first global placement;
# SE goes to scan_en now. Flops on the rate mux's own source clocks stay
# as they are, since no chain takes them.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
source $::env(FLOW_DIR)/scan_domains.tcl

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    continue
  }
  if {[clock_domain [$inst findITerm CLK]] ni {core pcie apb}} {
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan flop for $master_name"
  }

  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block $scan_master "${name}__scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}

set left {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name]} {
    dict incr left $master_name
  }
}
puts "Scan flops swapped in: $swapped; other flops left: $left"
