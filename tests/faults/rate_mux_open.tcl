read_db $::env(FAULT_DB)
set block [ord::get_db_block]

# GEN4 SIDE BLIND TO GEN3
# The first stage of the Gen4 side's copy of g3_enable takes a tie-low net,
# as rate_mux_open.patch does in the RTL. The spare cells' ties are left
# alone.
set low NULL
foreach inst [$block getInsts] {
  if {[string match TIELO* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set low [[$inst findITerm L] getNet]
    break
  }
}
if {$low eq "NULL"} {
  error "no tie-low net in the design"
}

set first_stage NULL
foreach inst [$block getInsts] {
  if {[string match {u_rate_mux/g4_other_meta*} [string map {\\ {}} [$inst getName]]]} {
    set first_stage $inst
  }
}
if {$first_stage eq "NULL"} {
  error "no first stage u_rate_mux/g4_other_meta"
}
set data [$first_stage findITerm D]
puts "[$first_stage getName] D: [[$data getNet] getName] -> [$low getName]"
$data disconnect
$data connect $low

write_db $::env(FAULT_DB)
