#!/bin/sh
# Usage: tools/bench_negative.sh BUILD_DIR [CASE...]
# Every case in tests/cases/bench must make the top-level testbench fail. An
# .args file holds plusargs for the bench as committed; a .patch is applied
# to a copy of tb/ and rtl/ before the bench is built, and runs the test named
# on its "run:" line (the errors test when it has none). Patched cases are
# built and run NEGATIVE_JOBS at a time (default 4).
# Without CASE every committed case runs except those named not_caught_*,
# which must be reported as not caught and run only when named.
root=$(pwd)
out=$1
jobs=${NEGATIVE_JOBS:-4}
limit=${NEGATIVE_TIME_LIMIT:-900}

# VERDICT
# A case is caught when the bench was built, its run ended with exit 0 at the
# bench's own $finish, the last verdict line is BENCH FAIL, and the bench
# printed an ERROR line other than its watchdog's. A build failure, a run
# killed at the time limit, a crash or a simulator error, and a failure by the
# watchdog alone are reported as not caught.
# $1 name, $2 run log, $3 exit of the run or "build", $4 build log
judge() {
  if [ "$3" = build ]; then
    echo "FAIL $1: not caught, the bench did not build: $(grep -m1 '%Error\|^patch\|FAILED' $4 | cut -c1-160)"
    return 1
  fi
  if [ "$3" = 124 ]; then
    echo "FAIL $1: not caught, the run was killed after $limit s"
    return 1
  fi
  if [ "$3" != 0 ]; then
    echo "FAIL $1: not caught, the run ended with exit $3: $(grep -m1 '%Error\|Segmentation\|Assertion' $2 | cut -c1-160)"
    return 1
  fi
  verdict=$(grep -E '^BENCH (PASS|FAIL)$' $2 | tail -1)
  if [ "$verdict" != "BENCH FAIL" ]; then
    echo "FAIL $1: not caught, the bench printed ${verdict:-no verdict}"
    return 1
  fi
  first=$(grep '^ERROR' $2 | grep -v ': watchdog: ' | head -1)
  if [ -z "$first" ]; then
    echo "FAIL $1: not caught, only the watchdog failed the run"
    return 1
  fi
  echo "PASS $1: caught: $first"
}

# ONE PATCHED CASE
# tools/bench_negative.sh --case BUILD_DIR PATCH writes BUILD_DIR/NAME.verdict
if [ "$1" = "--case" ]; then
  out=$2
  case=$3
  name=$(basename $case .patch)
  args=$(sed -n 's/^run: //p' $case | head -1)
  rm -rf $out/$name $out/$name.log
  mkdir -p $out/$name
  cp -r tb rtl models $out/$name/
  # A patched copy runs one short test, so its C++ is compiled without
  # optimization, which makes the build several times faster
  if (cd $out/$name && patch -p1 -s < $root/$case \
      && MAKEFLAGS="-- OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" timeout 1800 $root/tools/tb_build.sh build .) \
      > $out/$name.build.log 2>&1 && [ -x $out/$name/build/obj/pta_tb ]; then
    timeout $limit $out/$name/build/obj/pta_tb ${args:-+test=errors} +period_ns=1.0 > $out/$name.log 2>&1
    code=$?
  else
    code=build
  fi
  judge $name $out/$name.log $code $out/$name.build.log > $out/$name.verdict
  exit 0
fi

[ -n "$out" ] || { echo "usage: tools/bench_negative.sh BUILD_DIR [CASE...]"; exit 1; }
shift
if [ $# -gt 0 ]; then
  cases="$*"
else
  cases=$(ls tests/cases/bench/*.args tests/cases/bench/*.patch | grep -v '/not_caught_')
fi
[ -n "$cases" ] || { echo "bench cases FAIL: none found in tests/cases/bench"; exit 1; }
mkdir -p $out
caught=0
missed=0
for case in $cases; do
  case $case in
    *.args|*.patch) [ -f $case ] && continue ;;
  esac
  echo "FAIL $case: not caught, no such .args or .patch case"
  missed=$((missed + 1))
done

# CASES ON THE COMMITTED BENCH
args_cases=$(echo $cases | tr ' ' '\n' | grep '\.args$')
if [ -n "$args_cases" ]; then
  clean=build
  timeout 1800 tools/tb_build.sh $out/clean > $out/clean.build.log 2>&1 && [ -x $out/clean/obj/pta_tb ] && clean=ok
  for case in $args_cases; do
    name=$(basename $case .args)
    rm -f $out/$name.log
    if [ $clean = ok ]; then
      timeout $limit $out/clean/obj/pta_tb $(cat $case) +period_ns=1.0 > $out/$name.log 2>&1
      code=$?
    else
      code=build
    fi
    if judge $name $out/$name.log $code $out/clean.build.log; then
      caught=$((caught + 1))
    else
      missed=$((missed + 1))
    fi
  done
fi

# PATCHED CASES
patch_cases=$(echo $cases | tr ' ' '\n' | grep '\.patch$')
for case in $patch_cases; do
  rm -f $out/$(basename $case .patch).verdict
done
echo $patch_cases | tr ' ' '\n' | grep . | xargs -P $jobs -n 1 $0 --case $out
for case in $patch_cases; do
  name=$(basename $case .patch)
  if [ -s $out/$name.verdict ]; then
    cat $out/$name.verdict
  else
    echo "FAIL $name: not caught, no verdict written"
  fi
  if grep -q '^PASS' $out/$name.verdict 2>/dev/null; then
    caught=$((caught + 1))
  else
    missed=$((missed + 1))
  fi
done

if [ $missed -eq 0 ]; then
  echo "bench cases PASS: $caught caught"
else
  echo "bench cases FAIL: $caught caught, $missed not caught"
  exit 1
fi
