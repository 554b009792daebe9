#!/bin/sh
# Usage: tools/tb_build.sh BUILD_DIR [RTL_DIR]
# Builds the top-level testbench in Verilator against the RTL and macro models
# found under RTL_DIR (default: the work tree). PTA_PART=derivative builds the
# derivative part, whose replay buffer takes two 256x128 SRAMs.
set -e
out=$1
src=${2:-.}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
case ${PTA_PART:-default} in
  default)
    files=rtl/files.f
    defines=""
    replay_ram=fakeram_256x64 ;;
  derivative)
    files=rtl/files_derivative.f
    defines=+define+PTA_REPLAY_2X128
    replay_ram=fakeram_256x128 ;;
  *)
    echo "PTA_PART is default or derivative, not '$PTA_PART'"
    exit 1 ;;
esac
cells=""
for f in $flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v; do cells="$cells -v $f"; done
rtl=""
for f in $(cat $src/$files); do rtl="$rtl $src/$f"; done
mkdir -p $out
verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module pta_tb -Mdir $out/obj -o pta_tb $defines \
  $cells $src/models/$replay_ram.v $src/models/fakeregfile_128x64.v $rtl $(cat tb/files.f) \
  > $out/verilator.log 2>&1 || { grep %Error $out/verilator.log | head -20; exit 1; }
