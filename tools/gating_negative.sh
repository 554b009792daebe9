#!/usr/bin/env bash
# Applies each patch in tests/cases/gating to a copy of the RTL and runs the unit testbench named in its "bench:" line, which must fail.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${UNIT_BUILD:-$root/build/unit}/gating_negative
limit=${UNIT_TIME_LIMIT:-600}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
kit=(
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
)
passed=0
failed=0

source "$root/tools/unit_verdict.sh"

for file in "${kit[@]}"; do
  if [ ! -f "$file" ]; then
    echo "FAIL gating patches: cell model $file not found"
    exit 1
  fi
done

# The cases named on the command line, or every committed gating case. A
# case named not_caught_* must be reported as not caught, so it is run only
# when named.
if [ $# -gt 0 ]; then
  patches=("$@")
else
  shopt -s nullglob
  patches=()
  for file in "$root"/tests/cases/gating/*.patch; do
    case $(basename "$file") in not_caught_*) continue ;; esac
    patches+=("$file")
  done
fi
if [ ${#patches[@]} -eq 0 ]; then
  echo "FAIL gating patches: none found in tests/cases/gating"
  exit 1
fi

for case_patch in "${patches[@]}"; do
  name=$(basename "$case_patch" .patch)
  bench=$(sed -n 's/^bench: *//p' "$case_patch" | head -1)
  if [ -z "$bench" ] || [ ! -f "$root/tests/unit/$bench.f" ]; then
    echo "FAIL $name: no unit testbench named by its bench line"
    failed=$((failed + 1))
    continue
  fi

  copy=$build/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$root/rtl" "$root/models" "$root/tests" "$copy/"
  if ! patch -s -p1 -d "$copy" < "$case_patch" > "$copy/patch.log" 2>&1; then
    echo "FAIL $name: patch does not apply"
    failed=$((failed + 1))
    continue
  fi

  # The patch must change the RTL, or the case proves nothing
  if diff -rq "$root/rtl" "$copy/rtl" > /dev/null && diff -rq "$root/models" "$copy/models" > /dev/null; then
    echo "FAIL $name: patch leaves the RTL and models unchanged"
    failed=$((failed + 1))
    continue
  fi

  # A failed RTL assertion shows in the exit status and an ERROR line, since
  # a testbench may still print its own pass line after one.
  log=$copy/run.log
  (cd "$copy" && timeout "$limit" poppy sim -f "tests/unit/$bench.f" "${kit[@]}" --top tb --seed 1 --timescale 1ps/1ps \
    -nospecify --threads 1 --build-threads 1 --status status.txt --status-ended +seed=1) > "$log" 2>&1
  if unit_verdict "$log" "$copy/status.txt" $?; then
    echo "PASS $name ($bench): $finding"
    passed=$((passed + 1))
  else
    echo "FAIL $name ($bench): $finding (log $log)"
    failed=$((failed + 1))
  fi
done

if [ "$failed" -eq 0 ]; then
  echo "gating patches PASS: $passed caught"
else
  echo "gating patches FAIL: $passed caught, $failed not caught"
fi
[ "$failed" -eq 0 ]
