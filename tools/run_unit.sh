#!/usr/bin/env bash
# Unit testbenches of the infrastructure modules: each in Poppy over several seeds, then in Verilator.
# The transmit bench runs on both replay memory organizations, with its line and branch
# coverage measured in Verilator and its failing cases in tests/cases/replay.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${UNIT_BUILD:-$root/build/unit}
seeds=${UNIT_SEEDS:-"1 2 3"}
limit=${UNIT_TIME_LIMIT:-600}   # seconds for one build or run, so a hung bench fails
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
kit=(
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
)

# name, file list, kit cells needed, top parameter
benches=(
  "fifo_depth7 fifo.f yes DEPTH=7"
  "fifo_depth6 fifo.f yes DEPTH=6"
  "wrappers wrappers.f yes -"
  "rate rate.f yes -"
  "apb apb.f yes -"
  "tx_port tx_port.f yes -"
  "crc64 crc64.f no -"
  "tx tx.f yes -"
  "tx_derivative tx_derivative.f yes -"
)

# Benches whose Verilator run records coverage of the replay path
covered="tx tx_derivative"
covered_files="rtl/pta_replay.sv rtl/pta_tx.sv rtl/pta_ingress.sv"

# Release 1.4's transmit bench (four 256x64 SRAMs) covered 316 of 316 lines
# and 158 of 158 branches of these files, which neither organization may
# fall below.
floor_lines_percent=100.0
floor_branches_percent=100.0

mkdir -p "$build/logs"
cd "$root"
passed=0
failed=0

record() {
  local result=$1 what=$2 log=$3
  if [ "$result" = pass ]; then
    passed=$((passed + 1))
    echo "PASS $what"
  else
    failed=$((failed + 1))
    echo "FAIL $what (log $log)"
  fi
  grep -h '^FIGURE' "$log" 2>/dev/null | sort -u | sed 's/^/  /'
}

for missing in poppy verilator; do
  if ! command -v "$missing" > /dev/null; then
    echo "FAIL $missing is not installed"
    failed=$((failed + 1))
  fi
done

for bench in "${benches[@]}"; do
  read -r name list needs_kit parameter <<< "$bench"
  extra=()
  if [ "$needs_kit" = yes ]; then
    for file in "${kit[@]}"; do
      if [ ! -f "$file" ]; then
        echo "FAIL $name: cell model $file not found"
        failed=$((failed + 1))
        continue 2
      fi
    done
    extra+=("${kit[@]}")
  fi
  poppy_parameter=()
  verilator_parameter=()
  if [ "$parameter" != - ]; then
    poppy_parameter=(-G "$parameter")
    verilator_parameter=("-G$parameter")
  fi

  for seed in $seeds; do
    log=$build/logs/${name}_poppy_$seed.log
    timeout "$limit" poppy sim -f "tests/unit/$list" "${extra[@]}" --top tb --seed "$seed" --timescale 1ps/1ps \
      -nospecify "${poppy_parameter[@]}" > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -q '^1 passed, 0 failed' "$log"; then
      record pass "$name simulator seed $seed" "$log"
    else
      record fail "$name simulator seed $seed" "$log"
    fi
  done

  log=$build/logs/${name}_verilator.log
  objects=$build/${name}_verilator
  coverage=()
  coverage_file=()
  if [[ " $covered " == *" $name "* ]]; then
    rm -f "$build/${name}_coverage.dat"
    coverage=(--coverage-line)
    coverage_file=("+verilator+coverage+file+$build/${name}_coverage.dat")
  fi
  timeout "$limit" verilator --binary --timing --timescale 1ps/1ps --assert -Wno-fatal -Wno-ZERODLY -Wno-SPECIFYIGN \
    -j 2 --top-module tb "${verilator_parameter[@]}" "${coverage[@]}" -Mdir "$objects" -o tb \
    -f "tests/unit/$list" "${extra[@]}" > "$log" 2>&1 \
    && timeout "$limit" "$objects/tb" +verilator+seed+1 "${coverage_file[@]}" >> "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q '^1 passed, 0 failed' "$log"; then
    record pass "$name Verilator" "$log"
  else
    record fail "$name Verilator" "$log"
  fi
done

# REPLAY COVERAGE
# Lines and branches of the replay path that the Verilator run reached, from
# the lcov records of verilator_coverage
for name in $covered; do
  data=$build/${name}_coverage.dat
  info=$build/${name}_coverage.info
  if [ ! -s "$data" ] || ! verilator_coverage --write-info "$info" "$data" > "$build/logs/${name}_coverage.log" 2>&1; then
    echo "FAIL $name coverage: no coverage data in $data"
    failed=$((failed + 1))
    continue
  fi
  figures=$(awk -F'[:,]' -v files="$covered_files" '
    BEGIN { split(files, list, " "); for (i in list) wanted[list[i]] = 1 }
    /^SF:/ { file = $2; keep = (file in wanted); if (keep) seen[file] = 1 }
    keep && /^DA:/ { lines++; if ($3 > 0) lines_hit++ }
    keep && /^BRDA:/ { branches++; if ($5 != "-" && $5 > 0) branches_hit++ }
    END {
      for (f in wanted) if (!(f in seen)) { print "missing " f; exit 1 }
      printf "%d %d %d %d\n", lines_hit, lines, branches_hit, branches
    }' "$info")
  if [ $? -ne 0 ] || [ -z "$figures" ]; then
    echo "FAIL $name coverage: ${figures:-no records} in $info"
    failed=$((failed + 1))
    continue
  fi
  read -r lines_hit lines branches_hit branches <<< "$figures"
  verdict=$(awk -v lh="$lines_hit" -v l="$lines" -v bh="$branches_hit" -v b="$branches" \
      -v fl="$floor_lines_percent" -v fb="$floor_branches_percent" 'BEGIN {
    lp = l ? 100 * lh / l : 0; bp = b ? 100 * bh / b : 0
    printf "%s lines %d of %d (%.1f %%), branches %d of %d (%.1f %%), release 1.4 %.1f %% and %.1f %%\n",
      (l && b && lp >= fl && bp >= fb) ? "PASS" : "FAIL", lh, l, lp, bh, b, bp, fl, fb }')
  echo "${verdict%% *} $name coverage of ${covered_files// /, }: ${verdict#* }"
  echo "  FIGURE unit_${name}_lines_percent $(awk -v h="$lines_hit" -v t="$lines" 'BEGIN { printf "%.1f", t ? 100 * h / t : 0 }')"
  echo "  FIGURE unit_${name}_branches_percent $(awk -v h="$branches_hit" -v t="$branches" 'BEGIN { printf "%.1f", t ? 100 * h / t : 0 }')"
  if [ "${verdict%% *}" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

# REPLAY FAILING CASES
# Each patch in tests/cases/replay runs on the benches of its "bench:" line,
# and the transmit rule cases also on the derivative's bench, where the
# transmit logic is the same. Every run must fail in the bench itself.
source "$root/tools/unit_verdict.sh"
cases=()
for file in tests/cases/replay/*.patch; do
  case $(basename "$file") in not_caught_*) continue ;; esac
  for bench in $(sed -n 's/^bench: *//p' "$file" | head -1); do
    cases+=("$file:$bench")
  done
done
for file in tests/cases/protocol_rules/no_outside_nak.patch tests/cases/protocol_rules/no_reset_wait.patch; do
  cases+=("$file:tx_derivative")
done
if [ ! -f tests/cases/replay/window_33_flits.patch ]; then
  echo "FAIL replay cases: tests/cases/replay is incomplete"
  failed=$((failed + 1))
fi

for entry in "${cases[@]}"; do
  file=${entry%%:*}
  bench=${entry##*:}
  name=$(basename "$file" .patch)
  copy=$build/replay_cases/${name}_$bench
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$root/rtl" "$root/models" "$root/tests" "$copy/"
  if [ ! -f "tests/unit/$bench.f" ] || ! patch -s -p1 -d "$copy" < "$file" > "$copy/patch.log" 2>&1; then
    echo "FAIL $name ($bench): not caught, no bench or the patch does not apply"
    failed=$((failed + 1))
    continue
  fi
  (cd "$copy" && timeout "$limit" poppy sim -f "tests/unit/$bench.f" "${kit[@]}" --top tb --seed 1 --timescale 1ps/1ps \
    -nospecify --threads 1 --build-threads 1 --status status.txt --status-ended) > "$copy/run.log" 2>&1
  if unit_verdict "$copy/run.log" "$copy/status.txt" $?; then
    echo "PASS $name ($bench): $finding"
    passed=$((passed + 1))
  else
    echo "FAIL $name ($bench): $finding (log $copy/run.log)"
    failed=$((failed + 1))
  fi
done

echo "unit: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
