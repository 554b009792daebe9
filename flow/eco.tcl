# Release 1.1 patch on release 1.0's routed database: the transmit hold and the
# ID revision, built from spare cells and their ties only. No cell is added,
# removed, moved or resized.
read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]
set touched [dict create]
set losing [dict create]
set used [list]

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name in the base database"
  }
  return $net
}

proc eco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name in the base database"
  }
  return $inst
}

proc eco_touch {net} {
  dict set ::touched [$net getName] $net
}

proc eco_lose {net} {
  dict set ::losing [$net getName] $net
}

# A spare is taken by group and cell type. It must still be unused: output
# open and every input but a flop's clock on its group's tie.
proc eco_spare {group type} {
  set tie_net [[[eco_inst spare_${group}_tie] findITerm L] getNet]
  foreach inst [$::block getInsts] {
    if {![string match "spare_${group}_*" [$inst getName]]} {
      continue
    }
    if {![string match "${type}_ASAP7*" [[$inst getMaster] getName]]} {
      continue
    }
    if {[lsearch $::used [$inst getName]] >= 0} {
      error "ECO: spare [$inst getName] is taken twice"
    }
    foreach iterm [$inst getITerms] {
      set clock [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}]
      if {[$iterm isInputSignal] && !$clock && [$iterm getNet] ne $tie_net} {
        error "ECO: spare [$inst getName] is not on its tie"
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        error "ECO: spare [$inst getName] already drives [[$iterm getNet] getName]"
      }
    }
    return $inst
  }
  error "ECO: no $type left in spare group $group"
}

# Connects the listed inputs of a spare and gives its output a new net. Inputs
# not listed stay on the tie. Spares and ties are dont_touch, which is lifted
# for the edit only.
proc eco_gate {group type output inputs} {
  set inst [eco_spare $group $type]
  lappend ::used [$inst getName]
  set tie_net [[[eco_inst spare_${group}_tie] findITerm L] getNet]
  $inst setDoNotTouch false
  $tie_net setDoNotTouch false
  foreach {pin name} $inputs {
    set iterm [$inst findITerm $pin]
    eco_touch [$iterm getNet]
    eco_lose [$iterm getNet]
    $iterm disconnect
    if {[string match eco_* $name] && [$::block findNet $name] eq "NULL"} {
      odb::dbNet_create $::block $name
    }
    set net [eco_net $name]
    $iterm connect $net
    eco_touch $net
  }
  set net [$::block findNet $output]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $output]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  eco_touch $net
  $inst setDoNotTouch true
  $tie_net setDoNotTouch true
  puts "ECO: [$inst getName] [[$inst getMaster] getName] drives $output"
  return $inst
}

# Moves the listed loads of a net to another
proc eco_move {from to loads} {
  set old [eco_net $from]
  set new [eco_net $to]
  foreach {name pin} $loads {
    set iterm [[eco_inst $name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] ne $old} {
      error "ECO: $name/$pin is not a load of $from"
    }
    $iterm disconnect
    $iterm connect $new
  }
  eco_touch $old
  eco_lose $old
  eco_touch $new
}

# The nets of the patch are short, so they are routed no higher than M5 and
# the masks of M6, M7 and their vias stay as they are.
set eco_top_layer M5
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$eco_top_layer 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$eco_top_layer
global_route -start_incremental

# TX_HOLD REGISTER
# The spare flop nearest the register block holds TX_HOLD. Its data input is
# rst_n & (write ? reg_wdata[0] : TX_HOLD), built in inverted form because
# the flop and the address registers give inverted outputs.
eco_gate 56 DFFHQNx1 eco_tx_hold_n {D eco_tx_hold_d}
eco_gate 56 INVx2 eco_tx_hold {A eco_tx_hold_n}

# Write to word 17 with reg_strb[0]: reg_addr[2] & ~reg_addr[3] (_12406_),
# reg_addr[6] with bits 9:7 clear (_12391_), bits 11:10 and 5:4 clear
# (_12389_), and a write access (_12720_ low) with reg_strb[0] (_09288_ low)
eco_gate 55 NOR2xp33 eco_write_strobe0 {A _12720_ B _09288_}
eco_gate 55 NAND2xp5 eco_write_low_n {A _12406_ B eco_write_strobe0}
eco_gate 56 NAND2xp5 eco_word17_high_n {A _12391_ B _12389_}
eco_gate 56 NOR2xp33 eco_write_control {A eco_write_low_n B eco_word17_high_n}
eco_gate 55 INVx2 eco_write_control_n {A eco_write_control}
eco_gate 52 AO22x1 eco_tx_hold_next_n {A1 eco_write_control A2 _00305_ B1 eco_write_control_n B2 eco_tx_hold_n}
eco_gate 52 NOR2xp33 eco_tx_hold_d {A eco_tx_hold_next_n B _12043_}

# ANSWER REGISTERS
# Each gate changes the captured value only in a cycle with reg_valid, so the
# registers keep their own value otherwise. _12700_ is reg_valid & word 0.
eco_gate 51 NAND2xp5 eco_read_low_n {A _12406_ B _12387_}
eco_gate 51 NOR2xp33 eco_read_control {A eco_read_low_n B eco_word17_high_n}
eco_gate 55 AO22x1 eco_answer_error_d {A1 _40941_ A2 eco_read_low_n B1 _40941_ B2 eco_word17_high_n}
eco_move _40941_ eco_answer_error_d {u_apb/answer_error$_DFFE_PP_ D}
eco_gate 55 XOR2xp5 eco_answer_data0_id {A _12443_ B _12700_}
eco_gate 56 AO22x1 eco_answer_data0_d {A1 eco_answer_data0_id A2 eco_answer_data0_id B1 eco_read_control B2 eco_tx_hold}
eco_move _12443_ eco_answer_data0_d {u_apb/answer_data[0]$_DFFE_PP_ D}
eco_gate 56 XOR2xp5 eco_answer_data1_d {A _12453_ B _12700_}
eco_move _12453_ eco_answer_data1_d {u_apb/answer_data[1]$_DFFE_PP_ D}
eco_gate 56 AOI21xp5 eco_read_status {A1 _10072_ A2 _10072_ B _12435_}

# TX_HELD
# No flit beat in the access stage (access valid and body) or in the SRAM
# stage (valid, kind bit 1 clear), with TX_HOLD set. Kind bit 1 is taken from
# its flop's own output (_05095_), whose wires lie below M4, rather than from
# the inverter behind it, whose net reaches M6.
eco_gate 44 NOR2xp33 eco_access_flit {A _09293_ B _05383_}
eco_gate 33 INVx2 eco_sram_kind1 {A _05095_}
eco_gate 44 OAI21xp5 eco_sram_idle_hold_n {A1 _09295_ A2 eco_sram_kind1 B eco_tx_hold}
eco_gate 44 AOI21xp5 eco_tx_held {A1 eco_sram_idle_hold_n A2 eco_sram_idle_hold_n B eco_access_flit}
eco_gate 51 AO22x1 eco_answer_data20_d {A1 _12701_ A2 _12701_ B1 eco_read_status B2 eco_tx_held}
eco_move _12701_ eco_answer_data20_d {u_apb/answer_data[20]$_DFFE_PP_ D}

# PICK
# The hold masks the resync and new-flit requests at flit_valid (_13595_),
# whose only loads are their two gates. Replays and new flits also need the
# credit test (_13597_, complement _13526_), which is masked too, so that the
# replay request itself stays off the NAK path. The complement is masked only
# where the next replay count reads it, as the other load tests for no credit. The control packet's gate alone gets the
# masked complement of the replay request (_24669_).
eco_gate 44 AO22x1 eco_flit_offered {A1 _13595_ A2 eco_tx_hold_n}
eco_move _13595_ eco_flit_offered {_44291_ B remap5425 C}
eco_gate 45 AO22x1 eco_credit_flit {A1 _13597_ A2 eco_tx_hold_n}
eco_move _13597_ eco_credit_flit {_44293_ A remap5445 A}
eco_gate 45 OAI21xp5 eco_credit_flit_n {A1 _13597_ B eco_tx_hold_n}
eco_move _13526_ eco_credit_flit_n {_62191_ B2}
eco_gate 45 NAND2xp5 eco_want_replay_n {A _24669_ B eco_tx_hold_n}
eco_move _13673_ eco_want_replay_n {_55260_ C}

# The control packet's gate also sees two bits of the replay count directly
# (_13623_, _13626_) through the OR5 that blocks it, so these are masked there
# alone. Their other loads compute the next replay count.
eco_gate 44 NAND2xp5 eco_replay_count_high_n {A _13623_ B eco_tx_hold_n}
eco_gate 44 INVx2 eco_replay_count_high {A eco_replay_count_high_n}
eco_move _13623_ eco_replay_count_high {_55258_ A}
eco_gate 45 AOI21xp5 eco_replay_count_mid_n {A1 _13626_ A2 eco_tx_hold_n}
eco_gate 45 INVx2 eco_replay_count_mid {A eco_replay_count_mid_n}
eco_move _13626_ eco_replay_count_mid {_55258_ B}

# Every net of the patch has one driver and a load
foreach net [$block getNets] {
  if {![string match eco_* [$net getName]]} {
    continue
  }
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || $loads == 0} {
    error "ECO: net [$net getName] has $drivers drivers and $loads loads"
  }
}

# ROUTING
# A net that lost a pin loses its wires and is routed again. A net that only
# gained pins keeps its wires, and the router adds the branches.
foreach name [lsort [dict keys $losing]] {
  set net [dict get $losing $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength $used] spares used, [dict size $touched] nets touched, [dict size $losing] of them routed anew"
global_route -end_incremental

# SPARES LEFT
foreach group [lsort -integer -unique [regsub -all {spare_([0-9]+)_[0-9]+} $used {\1}]] {
  set taken {}
  set left {}
  foreach inst [$block getInsts] {
    if {![regexp "^spare_${group}_\[0-9\]+\$" [$inst getName]]} {
      continue
    }
    set kind [regsub {_ASAP7_75t_.*} [[$inst getMaster] getName] ""]
    if {[lsearch $used [$inst getName]] >= 0} {
      lappend taken $kind
    } else {
      lappend left $kind
    }
  }
  puts "ECO: group $group used [join [lsort $taken] { }], left [join [lsort $left] { }]"
}

write_db $::env(ECO_OUTPUT_DB)
write_verilog $::env(ECO_OUTPUT_NETLIST)
