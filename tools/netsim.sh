#!/bin/sh
# Usage: tools/netsim.sh netlist STAGE DIR
#        tools/netsim.sh scan|reset|rate DIR NETLIST [CHAINS]
#        tools/netsim.sh negative DIR CASE.edit...
# STAGE is synth, global_place, place or route. Each check prints its figures
# and exits 1 unless the simulator ran to the end and the bench passed.
set -u
flow_home=${FLOW_HOME:-/opt/orfs/flow}
flow_build=${FLOW_BUILD:-build/flow}
results=$flow_build/results/asap7/pta/base
cells=$flow_home/platforms/asap7/verilog/stdcell
threads=${NETSIM_THREADS:-2}
limit=${NETSIM_TIMEOUT:-1500}
seed=${NETSIM_SEED:-1}

fail() {
  echo "FAIL: $*"
  exit 1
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
    global_place) database=3_3_place_gp.odb ;;
    place) database=3_place.odb ;;
    route) database=6_final.odb ;;
    *) fail "unknown stage $stage" ;;
  esac
  [ -f $results/$database ] || fail "no database $results/$database"
  [ -f $flow_build/scan_chains.txt ] || fail "no chain file $flow_build/scan_chains.txt"
  cp $results/$database $dir/design.odb
  cp $flow_build/scan_chains.txt $dir/scan_chains.txt
  {
    echo "database $results/$database $(date -r $results/$database '+%F %T')"
    echo "chains $flow_build/scan_chains.txt $(date -r $flow_build/scan_chains.txt '+%F %T')"
  } > $dir/source.txt
  printf 'read_db %s\nwrite_verilog %s\n' $dir/design.odb $dir/netlist.v > $dir/write_netlist.tcl
  timeout 600 laypnr -exit -no_init -threads $threads $dir/write_netlist.tcl > $dir/write_netlist.log 2>&1 \
    || fail "netlist not written, see $dir/write_netlist.log"
  [ -s $dir/netlist.v ] || fail "empty netlist $dir/netlist.v"
  rm -f $dir/design.odb
  cat $dir/source.txt
}

# SIMULATOR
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
    echo models/fakeram_256x64.v
    echo models/fakeregfile_128x64.v
    echo $netlist
    for f in $sources; do echo $f; done
  } > $dir/files.f
  status=0
  timeout $limit poppy sim -f $dir/files.f -nospecify --timescale 1ns/1ps --top $top --seed $seed \
    --threads $threads --build-threads $threads +incdir+$dir "$@" > $dir/sim.log 2>&1 || status=$?
  [ $status -eq 124 ] && fail "simulation ran past $limit s, see $dir/sim.log"
  [ $status -eq 0 ] || fail "simulator exit $status, see $dir/sim.log"
  return 0
}

command=${1:-}
[ $# -ge 1 ] && shift

case $command in
  netlist)
    netlist "$@"
    ;;

  # BROKEN NETLISTS
  # Each case names its check and the line that the check must print when it
  # fails. The broken netlist is the stage's netlist with the case's edits.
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
      mkdir -p $dir
      if ! python3 tests/netsim/netlist.py edit --chains $base/scan_chains.txt $base/netlist.v $edits \
          $dir/netlist.v > $dir/edit.log 2>&1; then
        echo "$name: edit not applied"
        cat $dir/edit.log
        failures=$((failures + 1))
        continue
      fi
      if $0 $check $dir $dir/netlist.v $base/scan_chains.txt > $dir/check.log 2>&1; then
        echo "$name: the $check check passed a broken netlist"
        failures=$((failures + 1))
      elif grep -Eq "$expect" $dir/check.log; then
        echo "$name: the $check check failed, as it must: $(grep -E -m1 "$expect" $dir/check.log)"
      else
        echo "$name: the $check check failed without the line $expect, see $dir/check.log"
        failures=$((failures + 1))
      fi
    done
    [ $failures -eq 0 ] || fail "$failures broken netlists not caught as expected"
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
    sources=tests/netsim/netsim_scan_tb.sv
    simulate $dir netsim_scan_tb
    grep -h '^CHAIN \|^SHIFT_EDGES\|^scan_out' $dir/sim.log
    sed 's/^/trace: /' $dir/trace.txt
    [ $trace -eq 0 ] || fail "chain order differs from $chains"
    grep -q '^SCAN SHIFT PASS' $dir/sim.log || fail "scan shift, see $dir/sim.log"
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
    sources="$(cat tb/files.f) tests/netsim/netsim_rate_tb.sv"
    simulate $dir netsim_rate_tb +test=rate_switch +seed=$seed +period_ns=1.0
    grep -h '^NOTE.*\(RATE_SWITCH\|ingress:\|egress:\)\|^PULSES\|^SWITCHES\|^clk_core\|^BENCH\|^ERROR\|FAIL' \
      $dir/sim.log | head -20
    grep -q '^BENCH PASS' $dir/sim.log || fail "rate switch bench, see $dir/sim.log"
    grep -q '^NETSIM PULSE PASS' $dir/sim.log || fail "core clock pulses or switch count, see $dir/sim.log"
    echo "RATE SWITCH NETLIST PASS"
    ;;

  *)
    fail "usage: tools/netsim.sh netlist|scan|reset|rate|negative ..."
    ;;
esac
