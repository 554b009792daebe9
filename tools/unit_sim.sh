#!/bin/sh
# Usage: tools/unit_sim.sh NAME [SEED]
# Runs the unit testbench listed in tests/unit/NAME.f in Poppy, then in Verilator.
set -e
name=$1
seed=${2:-1}
build=build/tx/unit/$name

poppy sim -f tests/unit/$name.f --top tb --seed $seed

mkdir -p $build
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
  -f tests/unit/$name.f --top-module tb -Mdir $build > $build/verilator.log 2>&1 \
  || { tail -20 $build/verilator.log; exit 1; }
$build/Vtb +verilator+seed+$seed
