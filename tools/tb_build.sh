#!/bin/sh
# Usage: tools/tb_build.sh BUILD_DIR [RTL_DIR]
# Builds the top-level testbench in Verilator against the RTL and macro models
# found under RTL_DIR (default: the work tree).
set -e
out=$1
src=${2:-.}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=""
for f in $flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v; do cells="$cells -v $f"; done
rtl=""
for f in $(cat $src/rtl/files.f); do rtl="$rtl $src/$f"; done
mkdir -p $out
verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module pta_tb -Mdir $out/obj -o pta_tb \
  $cells $src/models/fakeram_256x64.v $src/models/fakeregfile_128x64.v $rtl $(cat tb/files.f) \
  > $out/verilator.log 2>&1 || { grep %Error $out/verilator.log | head -20; exit 1; }
