#!/bin/sh
# Usage: tools/netsim.sh netlist STAGE DIR
#        tools/netsim.sh scan|reset|rate DIR NETLIST [CHAINS]
#        tools/netsim.sh negative DIR CASE.edit...
#        tools/netsim.sh timed DIR
#        tools/netsim.sh rate-sdf DIR TIMED_DIR [CASE.edit]
#        tools/netsim.sh rate-sdf-all ROOT
# STAGE is synth, global_place, place or route. NETSIM_CORNER (SS or FF)
# picks the delays of timed and rate-sdf. NETSIM_PERIOD_PS (PTA_PERIOD_PS if
# unset) is the period of clk_g4 and clk_pcie in the rate runs, and
# rate-sdf-all runs every period of NETSIM_PERIODS. Each check prints its
# figures and exits 1 unless the simulator ran to the end and the bench passed.
# NETSIM_PART (default or derivative) picks the replay SRAM's model and
# Liberty view and the list of macro clock pins.
set -u
flow_home=${FLOW_HOME:-/opt/orfs/flow}
flow_build=${FLOW_BUILD:-build/flow}
results=$flow_build/results/asap7/pta/base
chains=$flow_build/scan_chains.txt
# The routed stage is the final layout, which may come from another variant
# and carry the chains of the database that it patched
final=${NETSIM_FINAL:-$results}
final_chains=${NETSIM_FINAL_CHAINS:-$chains}
cells=$flow_home/platforms/asap7/verilog/stdcell
threads=${NETSIM_THREADS:-2}
limit=${NETSIM_TIMEOUT:-1500}
seed=${NETSIM_SEED:-1}
corner=${NETSIM_CORNER:-SS}
period_ps=${NETSIM_PERIOD_PS:-${PTA_PERIOD_PS:-}}

# PART
part=${NETSIM_PART:-${PTA_PART:-default}}
case $part in
  default)
    replay_ram=fakeram_256x64
    part_defines=""
    macro_pins=tests/netsim/macro_clocks.txt
    macro_count=8 ;;
  derivative)
    replay_ram=fakeram_256x128
    part_defines=+define+PTA_REPLAY_2X128
    macro_pins=tests/netsim/macro_clocks_derivative.txt
    macro_count=6 ;;
  *)
    echo "FAIL: NETSIM_PART is default or derivative, not '$part'"
    exit 1 ;;
esac

fail() {
  echo "FAIL: $*"
  exit 1
}

# CLOCK PERIOD
# The rate bench takes the period in ns, prints it back with the pulse floor
# that it derives from it, and runs clk_g3 at twice the period.
clock_period() {
  period_ns=$(awk -v ps="$period_ps" 'BEGIN {
      if (ps !~ /^[0-9]+(\.[0-9]+)?$/ || ps + 0 <= 0) exit 1
      printf "%.6g\n", ps / 1000 }') \
    || fail "no clock period in ps from NETSIM_PERIOD_PS or PTA_PERIOD_PS ('$period_ps')"
}

# $1 folder of a finished run
clocks_ran() {
  clocks=$(grep -m1 '^CLOCKS period_ps ' $1/sim.log)
  echo "$clocks" | awk -v ps=$period_ps '{ exit !($3 - ps < 0.005 && ps - $3 < 0.005) }' \
    || fail "the bench ran at '${clocks:-no stated period}', not at $period_ps ps"
  echo "$clocks" | awk -v ps=$period_ps '{ printf "clocks: clk_g4 and clk_pcie %s ps, clk_g3 %g ps, pulse floor %.0f ps\n", ps, $5, $7 }'
}

# NETLIST
# The database and the chain file are copied first, so that a flow run in
# progress cannot change them between the two reads.
netlist() {
  stage=$1
  dir=$2
  mkdir -p $dir
  rm -f $dir/netlist.v $dir/scan_chains.txt $dir/source.txt
  case $stage in
    synth)
      [ -f $flow_build/synth/pta.v ] || fail "no synthesized netlist $flow_build/synth/pta.v"
      cp $flow_build/synth/pta.v $dir/netlist.v
      echo "netlist $flow_build/synth/pta.v $(date -r $flow_build/synth/pta.v '+%F %T')" > $dir/source.txt
      cat $dir/source.txt
      return ;;
    global_place|place)
      database=3_3_place_gp.odb
      [ $stage = place ] && database=3_place.odb
      # The clock tree stage reorders the chains in the chain file, and
      # keeps the stitched order beside it, which these databases hold.
      stitched=${chains%.txt}_stitched.txt
      [ -f $stitched ] && chains=$stitched ;;
    route) database=6_final.odb; results=$final; chains=$final_chains ;;
    *) fail "unknown stage $stage" ;;
  esac
  [ -f $results/$database ] || fail "no database $results/$database"
  [ -f $chains ] || fail "no chain file $chains"
  cp $results/$database $dir/design.odb
  cp $chains $dir/scan_chains.txt
  {
    echo "database $results/$database $(date -r $results/$database '+%F %T')"
    echo "chains $chains $(date -r $chains '+%F %T')"
  } > $dir/source.txt
  printf 'read_db %s\nwrite_verilog %s\n' $dir/design.odb $dir/netlist.v > $dir/write_netlist.tcl
  timeout 600 laypnr -exit -no_init -threads $threads $dir/write_netlist.tcl > $dir/write_netlist.log 2>&1 \
    || fail "netlist not written, see $dir/write_netlist.log"
  [ -s $dir/netlist.v ] || fail "empty netlist $dir/netlist.v"
  rm -f $dir/design.odb
  cat $dir/source.txt
}

# SIMULATOR
# Poppy's status file tells a bench that was never built and a run that did
# not end at the bench's own $finish apart from a bench that ran and failed.
# $1 folder, $2 exit of the run
sim_ended() {
  ran=$(sed -n 1p $1/sim.status 2>/dev/null)
  ended=$(sed -n 2p $1/sim.status 2>/dev/null)
  [ "$ran" = refused ] && fail "the simulator did not build the bench: $(grep -m1 ': error: ' $1/sim.log)"
  [ $2 -eq 124 ] && fail "simulation ran past $limit s, see $1/sim.log"
  case "$ran $ended" in
    "ran "[0-9]*" finish "*|"ran "[0-9]*" fatal "*) ;;
    *) fail "the simulation did not end at the bench's \$finish (status '$ran $ended', exit $2), see $1/sim.log" ;;
  esac
  [ $2 -eq 0 ] || fail "simulator exit $2, see $1/sim.log"
  return 0
}

# LVT and SLVT cells have no models in the kit, so a generated file maps
# each onto its RVT model. Netlists run without cell delays (-nospecify).
simulate() {
  dir=$1
  top=$2
  shift 2
  python3 tests/netsim/netlist.py aliases $dir/aliases.v $netlist $cells/asap7sc7p5t_*.v $cells/empty.v > $dir/aliases.log \
    || fail "cell aliases not written: $(cat $dir/aliases.log)"
  {
    for f in $cells/asap7sc7p5t_*.v $cells/empty.v $dir/aliases.v; do echo "-v $f"; done
    for d in $part_defines; do echo $d; done
    echo models/$replay_ram.v
    echo models/fakeregfile_128x64.v
    echo $netlist
    for f in $sources; do echo $f; done
  } > $dir/files.f
  rm -f $dir/sim.status
  status=0
  timeout $limit poppy sim -f $dir/files.f -nospecify --timescale 1ns/1ps --top $top --seed $seed \
    --threads $threads --build-threads $threads --status $dir/sim.status --status-ended +incdir+$dir "$@" \
    > $dir/sim.log 2>&1 || status=$?
  sim_ended $dir $status
}

# TIMED NETLIST
# The corner's cell libraries are the platform's own list for it, over the
# threshold voltages that the flow uses. The macros have one timing view,
# which serves both corners.
corner_libraries() {
  case $corner in
    SS) list=WC_NLDM_LIB_FILES ;;
    FF) list=BC_NLDM_LIB_FILES ;;
    *) fail "unknown corner $corner, SS or FF" ;;
  esac
  vts=$(sed -n 's/^export ASAP7_USE_VT *= *//p' flow/config.mk)
  printf 'include $(PLATFORM_DIR)/config.mk\nlibraries:\n\t@echo $(%s)\n' $list \
    | env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -s -f - libraries \
        PLATFORM_DIR=$flow_home/platforms/asap7 ASAP7_USE_VT="$vts"
}

# The routed database and its SPEF are copied, then one laypnr session with
# only the corner's libraries writes the netlist and its SDF, so that the
# names agree. A folder whose sources and script are unchanged is kept.
timed_netlist() {
  dir=$1
  results=$final
  mkdir -p $dir
  for file in 6_final.odb 6_final.spef; do
    [ -f $results/$file ] || fail "no routed view $results/$file"
  done
  {
    echo "corner $corner"
    echo "database $results/6_final.odb $(date -r $results/6_final.odb '+%F %T')"
    echo "parasitics $results/6_final.spef $(date -r $results/6_final.spef '+%F %T')"
  } > $dir/source.new
  libraries=$(corner_libraries) || fail "no $corner libraries from the platform"
  [ -n "$libraries" ] || fail "the platform lists no $corner libraries"
  for lib in $libraries; do
    [ -f $lib ] || fail "no library $lib"
  done
  macros=$flow_home/platforms/asap7/lib/NLDM
  {
    for lib in $libraries $macros/$replay_ram.lib $macros/fakeregfile_128x64.lib; do
      echo "read_liberty $lib"
    done
    echo "read_db $dir/design.odb"
    echo "read_spef $dir/design.spef"
    echo "write_verilog $dir/netlist.v"
    echo "write_sdf -divider . $dir/netlist.sdf"
  } > $dir/write_sdf.new
  if cmp -s $dir/source.new $dir/source.txt && cmp -s $dir/write_sdf.new $dir/write_sdf.tcl \
      && [ -s $dir/netlist.v ] && [ -s $dir/netlist.sdf ] && [ -s $dir/models.v ]; then
    rm -f $dir/source.new $dir/write_sdf.new
    echo "timed netlist kept, $(tr '\n' ' ' < $dir/source.txt)"
    return 0
  fi
  rm -f $dir/netlist.v $dir/netlist.sdf $dir/models.v $dir/source.txt
  mv $dir/write_sdf.new $dir/write_sdf.tcl
  cp $results/6_final.odb $dir/design.odb
  cp $results/6_final.spef $dir/design.spef
  timeout 900 laypnr -exit -no_init -threads $threads $dir/write_sdf.tcl > $dir/write_sdf.log 2>&1 \
    || fail "SDF not written, see $dir/write_sdf.log"
  [ -s $dir/netlist.v ] && [ -s $dir/netlist.sdf ] || fail "no netlist or SDF in $dir"
  timed_models $dir/models.v
  rm -f $dir/design.odb $dir/design.spef
  mv $dir/source.new $dir/source.txt
  cat $dir/source.txt
}

# The kit models RVT cells only, and a wrapper holds no specify block for the
# SDF to annotate. LVT and SLVT cells therefore get renamed copies of the RVT
# models and of the empty filler and tap modules, without the primitives
# that the RVT files already define.
timed_models() {
  output=$1
  : > $output
  for suffix in L SL; do
    for file in $cells/asap7sc7p5t_*_RVT_*.v $cells/empty.v; do
      awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' $file \
        | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$suffix/g" >> $output
    done
  done
}

command=${1:-}
[ $# -ge 1 ] && shift

case $command in
  netlist)
    netlist "$@"
    ;;

  # BROKEN NETLISTS
  # Each case names its check and the line that the check must print when it
  # fails. The broken netlist is the stage's netlist with the case's edits. A
  # case is caught only when the check failed after its bench was built and
  # ran to its own $finish, and printed the expected line, which comes from
  # the bench or from the check's own lookups around it. A case named
  # not_caught_* must be reported as not caught.
  negative)
    base=$1
    shift
    [ $# -ge 1 ] || fail "no broken netlists given"
    failures=0
    for edits in "$@"; do
      name=$(basename $edits .edit)
      dir=$base/cases/$name
      check=$(sed -n 's/^# check: //p' $edits)
      expect=$(sed -n 's/^# expect: //p' $edits)
      [ -n "$check" ] && [ -n "$expect" ] || fail "$edits names no check or expected line"
      rm -rf $dir
      mkdir -p $dir
      if ! python3 tests/netsim/netlist.py edit --chains $base/scan_chains.txt $base/netlist.v $edits \
          $dir/netlist.v > $dir/edit.log 2>&1; then
        echo "FAIL $name: not caught, edit not applied"
        cat $dir/edit.log
        failures=$((failures + 1))
        continue
      fi
      $0 $check $dir $dir/netlist.v $base/scan_chains.txt > $dir/check.log 2>&1
      code=$?
      ran=$(sed -n 1p $dir/sim.status 2>/dev/null)
      ended=$(sed -n 2p $dir/sim.status 2>/dev/null)
      if [ $code -eq 0 ]; then
        echo "FAIL $name: not caught, the $check check passed a broken netlist"
      elif [ "$ran" = refused ]; then
        echo "FAIL $name: not caught, the $check bench did not build: $(grep -m1 ': error: ' $dir/sim.log)"
      elif ! echo "$ran $ended" | grep -Eq '^ran [0-9]+ (finish|fatal) '; then
        echo "FAIL $name: not caught, the $check bench did not run to its end (status '$ran $ended'): $(grep -m1 '^FAIL' $dir/check.log)"
      elif ! grep -Eq "$expect" $dir/check.log; then
        echo "FAIL $name: not caught, the $check check failed without the line $expect, see $dir/check.log"
      else
        echo "PASS $name: caught by the $check check: $(grep -E -m1 "$expect" $dir/check.log)"
        continue
      fi
      failures=$((failures + 1))
    done
    if [ $failures -ne 0 ]; then
      echo "NETSIM NEGATIVE FAIL: $failures of $# broken netlists not caught"
      exit 1
    fi
    echo "NETSIM NEGATIVE PASS"
    ;;

  # SCAN SHIFT
  scan)
    dir=$1
    netlist=$2
    chains=${3:-}
    mkdir -p $dir
    [ -n "$chains" ] && [ -f "$chains" ] || fail "no chain file: the scan check needs a stitched netlist"
    trace=0
    python3 tests/netsim/netlist.py trace $netlist $chains $dir/trace.txt $cells/asap7sc7p5t_*.v \
      > $dir/trace.log 2>&1 || trace=1
    [ -s $dir/trace.txt ] || fail "chain trace did not run, see $dir/trace.log"
    # The flops have QN outputs alone, so a chain inverts once a flop, and
    # once more for each inverter that the layout put between two flops. A
    # chain that the trace could not follow to scan_in counts its flops alone.
    awk -F'\t' 'NR > 1 {
        inverted = $6 ~ /^FAIL (net|chain broken)/ ? $5 % 2 : ($5 + $3 - $2) % 2
        length_list = length_list sep $5
        inverted_list = inverted_list sep inverted
        sep = ", "
        count++
      }
      END {
        printf "localparam int CHAIN_COUNT = %d;\n", count
        printf "localparam int CHAIN_LENGTH [CHAIN_COUNT] = %s{%s};\n", "\047", length_list
        printf "localparam bit CHAIN_INVERTED [CHAIN_COUNT] = %s{%s};\n", "\047", inverted_list
      }' $dir/trace.txt > $dir/chains.svh

    # The macro clock pins are looked up before the simulation. A pin that is
    # found but not driven still goes to the bench, which reports it too.
    pins=$macro_pins
    lookup=0
    rm -f $dir/macro_clocks.svh
    python3 tests/netsim/netlist.py clocks $netlist $pins $dir/macro_clocks.svh $cells/asap7sc7p5t_*.v \
      > $dir/clocks.log 2>&1 || lookup=1
    sed 's/^/macro clock: /' $dir/clocks.log
    [ -s $dir/macro_clocks.svh ] || fail "no macro clock pin found, see $dir/clocks.log"

    sources=tests/netsim/netsim_scan_tb.sv
    simulate $dir netsim_scan_tb
    grep -h '^CHAIN \|^SHIFT_EDGES\|^scan_out\|^MACRO_CLOCK' $dir/sim.log
    sed 's/^/trace: /' $dir/trace.txt
    [ $trace -eq 0 ] || fail "chain order differs from $chains"
    grep -q '^SCAN SHIFT PASS' $dir/sim.log || fail "scan shift, see $dir/sim.log"

    # Every listed pin must have its count line
    [ $lookup -eq 0 ] || fail "macro clock pins not found or not driven, see $dir/clocks.log"
    failed=$(grep '^MACRO_CLOCK .* FAIL$' $dir/sim.log | cut -d' ' -f2,3 | paste -sd, -)
    [ -z "$failed" ] || fail "macro clock pins undriven or unknown after the first load: $failed"
    listed=$(grep -c '^[^#[:space:]]' $pins)
    counted=$(grep -Ec '^MACRO_CLOCK [^ ]+ [^ ]+ edges [0-9]+ unknown [0-9]+ shift_cycles [0-9]+ loaded_edges [0-9]+ loaded_cycles [0-9]+ ok$' \
      $dir/sim.log)
    [ "$counted" -eq "$listed" ] || fail "$counted of $listed macro clock pins counted, see $dir/sim.log"
    grep -Eq "^MACRO_CLOCK_TOTAL pins $listed edges [0-9]+ shift_cycles [0-9]+ loaded_edges [0-9]+ loaded_cycles [0-9]+$" $dir/sim.log \
      || fail "no macro clock total, see $dir/sim.log"
    grep -q '^MACRO CLOCK COUNT PASS' $dir/sim.log || fail "macro clock count, see $dir/sim.log"
    echo "SCAN SHIFT PASS"
    ;;

  # UNKNOWNS AFTER RESET
  reset)
    dir=$1
    netlist=$2
    mkdir -p $dir
    sources=tests/netsim/netsim_reset_tb.sv
    simulate $dir netsim_reset_tb
    grep -h 'released at\|^UNKNOWN\|^SAMPLES\|^SETTLE' $dir/sim.log
    grep -q '^RESET X PASS' $dir/sim.log || fail "unknown outputs after reset, see $dir/sim.log"
    echo "RESET X PASS"
    ;;

  # RATE SWITCH
  rate)
    dir=$1
    netlist=$2
    mkdir -p $dir
    clock_period
    sources="$(cat tb/files.f) tests/netsim/netsim_rate_tb.sv"
    simulate $dir netsim_rate_tb +test=rate_switch +seed=$seed +period_ns=$period_ns
    clocks_ran $dir
    grep -h '^NOTE.*\(RATE_SWITCH\|ingress:\|egress:\)\|^PULSES\|^MACRO_PULSES\|^SWITCHES\|^clk_core\|^macro clock\|^BENCH\|^ERROR\|FAIL' \
      $dir/sim.log | head -20
    grep -q '^BENCH PASS' $dir/sim.log || fail "rate switch bench, see $dir/sim.log"
    grep -q '^NETSIM PULSE PASS' $dir/sim.log || fail "core or macro clock pulses or switch count, see $dir/sim.log"
    echo "RATE SWITCH NETLIST PASS"
    ;;

  # TIMED NETLIST OF ONE CORNER
  timed)
    timed_netlist $1
    ;;

  # RATE SWITCH WITH DELAYS
  # Cell and wire delays from the corner's SDF, timing checks off. The models
  # drive inputs 400 ps after the pin edge, after the clock insertion (about
  # 250 ps for the core clock, 190 ps for clk_pcie at SS) and the hold margin,
  # and before the PCIe input budget ends at 590 ps. They read outputs at
  # 770 ps, after the PCIe outputs settle (760 ps) and while Gen4 transport
  # inputs driven then still meet their budget (800 ps). At FF the clocks
  # reach the registers earlier (about 100 to 150 ps) and every path is
  # faster, so the same times serve it. At 909.1 ps the next edge comes
  # earlier, but its output changes still follow the 770 ps read by far, so
  # the same times serve both speed grades. An edit file, if given, is applied
  # to the netlist first.
  rate-sdf)
    dir=$1
    timed=$2
    edits=${3:-}
    clock_period
    mkdir -p $dir
    rm -f $dir/sim.log $dir/summary.txt
    [ -s $timed/netlist.v ] && [ -s $timed/netlist.sdf ] && [ -s $timed/models.v ] \
      || fail "no timed netlist in $timed"
    grep -qx "corner $corner" $timed/source.txt || fail "$timed holds no $corner netlist"
    netlist=$timed/netlist.v
    if [ -n "$edits" ]; then
      python3 tests/netsim/netlist.py edit $netlist $edits $dir/edited.v > $dir/edit.log 2>&1 \
        || fail "edit $edits not applied, see $dir/edit.log"
      netlist=$dir/edited.v
    fi
    {
      for f in $cells/asap7sc7p5t_*.v $cells/empty.v $timed/models.v; do echo "-v $f"; done
      for d in $part_defines; do echo $d; done
      echo models/$replay_ram.v
      echo models/fakeregfile_128x64.v
      echo $netlist
      cat tb/files.f
      echo tests/netsim/netsim_rate_tb.sv
    } > $dir/files.f
    cp $timed/source.txt $dir/source.txt

    # SS takes the maximum delays of its SDF and FF the minimum, so that the
    # two corners bracket the delays.
    case $corner in
      FF) extreme=min ;;
      *) extreme=max ;;
    esac
    rm -f $dir/sim.status
    status=0
    timeout $limit poppy sim -f $dir/files.f --timescale 1ns/1ps --top netsim_rate_tb --seed $seed \
      --threads $threads --build-threads $threads --status $dir/sim.status --status-ended -notimingchecks \
      -sdf $extreme:netsim_rate_tb.bench.dut=$timed/netlist.sdf \
      +test=rate_switch +seed=$seed +period_ns=$period_ns +drive_ps=400 +sample_ps=770 > $dir/sim.log 2>&1 || status=$?

    # One line of figures, written before any check can stop the script
    awk -v corner=$corner -v seed=$seed -v period=$period_ps -v status=$status '
      function value(x) { return x == "" ? "?" : x }
      /^CLOCKS period_ps / { floor = sprintf("%.0f", $7) }
      /^PULSES/ { for (i = 1; i < NF; i++) pulse[$i] = $(i + 1) }
      /^MACRO_PULSES/ { for (i = 1; i < NF; i++) macro[$i] = $(i + 1) }
      /^SWITCHES/ { switches = $3 "/" $5 }
      / ingress: [0-9]+ sent,/ {
        for (i = 1; i < NF; i++) if ($(i + 1) == "sent,") { ingress = $i "/" $(i + 2); ingress_lost = $(i + 8); break }
      }
      / egress: [0-9]+ sent,/ {
        for (i = 1; i < NF; i++) if ($(i + 1) == "sent,") { egress = $i "/" $(i + 2); egress_lost = $(i + 4); repeated = $(i + 6); break }
      }
      /(committed ingress|delivered) flit [0-9]+, expected/ { reordered++ }
      /^BENCH / { bench = $2 }
      /^NETSIM PULSE / { pulses = $3 }
      END {
        high = pulse["shortest_high_ps"]
        low = pulse["shortest_low_ps"]
        if (pulse["high"] + 0 == 0)
          high = low = ""
        shortest = (high == "" || low == "") ? "" : (low + 0 < high + 0 ? low : high)
        macro_high = macro["shortest_high_ps"]
        macro_low = macro["shortest_low_ps"]
        if (macro["high"] + 0 == 0)
          macro_high = macro_low = ""
        macro_shortest = (macro_high == "" || macro_low == "") ? "" : (macro_low + 0 < macro_high + 0 ? macro_low : macro_high)
        printf "%s seed %s  period %s ps  floor %s ps  shortest phase %s ps (high %s, low %s)  macro clocks %s ps  switches %s  ingress %s lost %s  egress %s lost %s repeated %s  out of order %d  bench %s  pulses %s  exit %s\n",
          corner, seed, period, value(floor), value(shortest), value(high), value(low), value(macro_shortest), value(switches), value(ingress), value(ingress_lost),
          value(egress), value(egress_lost), value(repeated), reordered, value(bench), value(pulses), status
      }' $dir/sim.log > $dir/summary.txt

    sim_ended $dir $status
    clocks_ran $dir

    grep -h '^NOTE.*\(RATE_SWITCH\|ingress:\|egress:\)\|^PULSES\|^MACRO_PULSES\|^SWITCHES\|^clk_core\|^macro clock\|^BENCH\|^ERROR\|FAIL' \
      $dir/sim.log | head -20

    # Every cell, pin and macro annotated
    annotation=$(grep -m1 '^\[sdf\]' $dir/sim.log)
    echo "$annotation" | cut -c1-400
    [ -n "$annotation" ] || fail "no SDF annotation, see $dir/sim.log"
    echo "$annotation" | grep -Eq 'cells ([0-9]+)/\1 matched \(0 not found, 0 CELLTYPE mismatch\)' \
      || fail "cells not annotated"
    echo "$annotation" | grep -q ' 0 unresolved' || fail "interconnect not annotated"
    echo "$annotation" | grep -q 'parse errors 0' || fail "SDF parse errors"
    echo "$annotation" | grep -q "macro shells: $macro_count/$macro_count matched" || fail "macros not annotated"

    # Flits lost, repeated or reordered
    grep -q '^BENCH PASS' $dir/sim.log || fail "rate switch bench, see $dir/sim.log"
    grep -Eq 'ingress: ([0-9]+) sent, \1 committed at the far end, 0 lost' $dir/sim.log \
      || fail "ingress flits lost"
    grep -Eq 'egress: ([0-9]+) sent, \1 delivered, 0 lost, 0 repeated' $dir/sim.log \
      || fail "egress flits lost or repeated"
    grep -q '^NETSIM PULSE PASS' $dir/sim.log || fail "core or macro clock pulses or switch count, see $dir/sim.log"
    cat $dir/summary.txt
    echo "RATE SWITCH SDF PASS"
    ;;

  # BOTH CORNERS AND THREE SEEDS AT EVERY PERIOD
  # The two timed netlists are written side by side and serve every period.
  # The runs then go four at a time with one simulator thread each. A run
  # that could not start counts as failed.
  rate-sdf-all)
    root=$1
    periods=${NETSIM_PERIODS:-$period_ps}
    corners=${NETSIM_CORNERS:-SS FF}
    seeds=${NETSIM_SEEDS:-1 2 3}
    jobs=${NETSIM_JOBS:-4}
    [ -n "$periods" ] || fail "no clock period in ps from NETSIM_PERIODS, NETSIM_PERIOD_PS or PTA_PERIOD_PS"
    mkdir -p $root
    start=$(date +%s)

    for c in $corners; do
      rm -f $root/timed_$c.exit
      (
        NETSIM_CORNER=$c NETSIM_THREADS=2 $0 timed $root/$c > $root/timed_$c.log 2>&1
        echo $? > $root/timed_$c.exit
      ) &
    done
    wait

    for p in $periods; do
      for c in $corners; do
        for s in $seeds; do
          rm -f $root/${p}ps/${c}_seed$s/exit.txt $root/${p}ps/${c}_seed$s/summary.txt
          echo $p $c $s
        done
      done
    done | xargs -P $jobs -n 3 sh -c '
      run="$0/${2}ps/${3}_seed$4"
      mkdir -p "$run"
      if [ "$(cat "$0/timed_$3.exit" 2>/dev/null)" != 0 ]; then
        echo "FAIL: no $3 timed netlist, see $0/timed_$3.log" > "$run/check.log"
        echo 1 > "$run/exit.txt"
        exit 0
      fi
      NETSIM_PERIOD_PS=$2 NETSIM_CORNER=$3 NETSIM_SEED=$4 NETSIM_THREADS=1 "$1" rate-sdf "$run" "$0/$3" \
        > "$run/check.log" 2>&1
      echo $? > "$run/exit.txt"' $root $0

    failures=0
    total=0
    runs=$(( $(echo $corners | wc -w) * $(echo $seeds | wc -w) ))
    for p in $periods; do
      passed=0
      for c in $corners; do
        for s in $seeds; do
          run=$root/${p}ps/${c}_seed$s
          total=$((total + 1))
          if [ "$(cat $run/exit.txt 2>/dev/null)" = 0 ]; then
            passed=$((passed + 1))
            echo "PASS $(cat $run/summary.txt)"
          else
            failures=$((failures + 1))
            reason=$(grep -h '^FAIL' $run/check.log 2>/dev/null | head -1)
            if [ -s $run/summary.txt ]; then
              echo "FAIL $(cat $run/summary.txt)  ${reason:-}"
            else
              echo "FAIL $c seed $s  period $p ps  not run: ${reason:-no log}"
            fi
          fi
        done
      done

      # Shortest phases of the period at each corner, over its seeds
      for c in $corners; do
        for s in $seeds; do
          cat $root/${p}ps/${c}_seed$s/summary.txt 2>/dev/null
        done
      done | awk -v period=$p -v corners="$corners" -v passed=$passed -v runs=$runs '
        function shorter(old, new) { return new !~ /^[0-9]+$/ ? old : (old == "" || new + 0 < old + 0 ? new : old) }
        $4 == "period" && $8 ~ /^[0-9]+$/ { floor = $8 }
        { phase[$1] = shorter(phase[$1], $12); macro[$1] = shorter(macro[$1], $20) }
        END {
          count = split(corners, names, " ")
          for (i = 1; i <= count; i++) {
            mux = mux sprintf(" %s %s ps", names[i], phase[names[i]] == "" ? "?" : phase[names[i]])
            gated = gated sprintf(" %s %s ps", names[i], macro[names[i]] == "" ? "?" : macro[names[i]])
          }
          printf "PERIOD %s ps  pulse floor %s ps  shortest phase at the mux output%s  at the macro clock pins%s  %d of %d runs passed\n",
            period, floor == "" ? "?" : floor, mux, gated, passed, runs
        }'
    done
    elapsed=$(( $(date +%s) - start ))
    [ $total -gt 0 ] || fail "no runs given"
    [ $failures -eq 0 ] || fail "$failures of $total timed rate switch runs failed in $elapsed s"
    echo "RATE SWITCH SDF PASS $total of $total runs in $elapsed s"
    ;;

  *)
    fail "usage: tools/netsim.sh netlist|scan|reset|rate|timed|rate-sdf|rate-sdf-all|negative ..."
    ;;
esac
