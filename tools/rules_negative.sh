#!/usr/bin/env bash
# Applies each patch in tests/cases/protocol_rules to a copy of the RTL and runs the unit testbench named in its "bench:" line, which must fail.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${UNIT_BUILD:-$root/build/unit}/rules_negative
limit=${UNIT_TIME_LIMIT:-900}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
kit=("$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v")   # clock gate cell of the macro wrappers
passed=0
failed=0

source "$root/tools/unit_verdict.sh"

if [ ! -f "${kit[0]}" ]; then
  echo "FAIL rule patches: cell model ${kit[0]} not found"
  exit 1
fi

# The cases named on the command line, or every committed rule case. A case
# named not_caught_* must be reported as not caught, so it is run only when
# named.
if [ $# -gt 0 ]; then
  patches=("$@")
else
  patches=()
  for file in "$root"/tests/cases/protocol_rules/*.patch; do
    case $(basename "$file") in not_caught_*) continue ;; esac
    patches+=("$file")
  done
fi
if [ ${#patches[@]} -eq 0 ]; then
  echo "FAIL rule patches: none found in tests/cases/protocol_rules"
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

  log=$copy/run.log
  (cd "$copy" && timeout "$limit" poppy sim -f "tests/unit/$bench.f" "${kit[@]}" --top tb -nospecify --seed 1 \
    --threads 1 --build-threads 1 --status status.txt --status-ended +seed=1) > "$log" 2>&1
  if unit_verdict "$log" "$copy/status.txt" $?; then
    echo "PASS $name ($bench): $finding"
    passed=$((passed + 1))
  else
    echo "FAIL $name ($bench): $finding (log $log)"
    failed=$((failed + 1))
  fi
done

if [ "$failed" -eq 0 ]; then
  echo "rule patches PASS: $passed caught"
else
  echo "rule patches FAIL: $passed caught, $failed not caught"
fi
[ "$failed" -eq 0 ]
