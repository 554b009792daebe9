read_db $::env(FAULT_DB)
set block [ord::get_db_block]

# CUT CHAIN 3
# The flop at position 500 loses its scan input, as scan_chain_cut.patch
# leaves it in the stitcher.
set chain_file [open $::env(FAULT_CHAINS)]
set name ""
while {[gets $chain_file line] >= 0} {
  lassign [split $line "\t"] chain position domain instance
  if {$chain eq "3" && $position eq "500"} {
    set name $instance
  }
}
close $chain_file
if {$name eq ""} {
  error "chain 3 has no position 500 in $::env(FAULT_CHAINS)"
}

set flop NULL
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq $name} {
    set flop $inst
  }
}
if {$flop eq "NULL"} {
  error "no instance $name"
}
set scan_input [$flop findITerm SI]
puts "$name SI: [[$scan_input getNet] getName] -> unconnected"
$scan_input disconnect

write_db $::env(FAULT_DB)
