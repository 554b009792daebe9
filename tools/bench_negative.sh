#!/bin/sh
# Usage: tools/bench_negative.sh BUILD_DIR
# Every case in tests/cases/bench must make the top-level testbench fail. An
# .args file holds plusargs for the bench as committed; a .patch is applied
# to a copy of tb/ and rtl/ before the bench is built, and runs the test named
# on its "run:" line (the errors test when it has none). Patched cases are
# built and run NEGATIVE_JOBS at a time (default 4).
set -e
root=$(pwd)
out=$1
jobs=${NEGATIVE_JOBS:-4}

expect_fail() {
  if grep -q "^BENCH FAIL" $2; then
    echo "$1: fails as it must ($(grep -m1 '^ERROR' $2))"
  else
    echo "$1: the bench did not fail"
    return 1
  fi
}

# One patched case: tools/bench_negative.sh --case BUILD_DIR PATCH
if [ "$1" = "--case" ]; then
  out=$2
  case=$3
  name=$(basename $case .patch)
  args=$(sed -n 's/^run: //p' $case | head -1)
  rm -rf $out/$name
  mkdir -p $out/$name
  cp -r tb rtl models $out/$name/
  # A patched copy runs one short test, so its C++ is compiled without
  # optimization, which makes the build several times faster
  if (cd $out/$name && patch -p1 -s < $root/$case \
      && MAKEFLAGS="-- OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" $root/tools/tb_build.sh build .) \
      > $out/$name.build.log 2>&1; then
    $out/$name/build/obj/pta_tb ${args:-+test=errors} +period_ns=1.0 > $out/$name.log 2>&1 || true
  else
    echo "BUILD FAILED" > $out/$name.log
  fi
  expect_fail $name $out/$name.log > $out/$name.verdict || true
  exit 0
fi

mkdir -p $out
status=0

tools/tb_build.sh $out/clean
for case in tests/cases/bench/*.args; do
  name=$(basename $case .args)
  $out/clean/obj/pta_tb $(cat $case) +period_ns=1.0 > $out/$name.log 2>&1 || true
  expect_fail $name $out/$name.log || status=1
done

rm -f $out/*.verdict
ls tests/cases/bench/*.patch | xargs -P $jobs -n 1 $0 --case $out
for case in tests/cases/bench/*.patch; do
  name=$(basename $case .patch)
  if [ -s $out/$name.verdict ]; then
    cat $out/$name.verdict
    grep -q "fails as it must" $out/$name.verdict || status=1
  else
    echo "$name: no verdict"
    status=1
  fi
done
exit $status
