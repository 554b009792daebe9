#!/bin/sh
# Passes only on a log that ends its checks with the pass line and read the
# constraints without a warning that one of them names nothing.
log=$1
status=0
if [ ! -s "$log" ]; then
  echo "ci-flow: no check log at $log"
  exit 1
fi
unmatched=$(sed -n '/^CHECK-SDC-BEGIN/,/^CHECK-SDC-END/p' "$log" | grep -E 'not found|nothing|keeps nothing')
if [ -n "$unmatched" ]; then
  echo "$unmatched"
  echo "ci-flow: constraints that match nothing"
  status=1
fi
if ! grep -q '^CHECK-SDC-END' "$log"; then
  echo "ci-flow: the constraints were not read to the end"
  status=1
fi
if ! grep -q '^CI CHECKS PASSED' "$log"; then
  grep '^FAIL\|^CI CHECKS' "$log"
  echo "ci-flow: checks failed or did not finish"
  status=1
fi
[ $status -eq 0 ] && echo "ci-flow: passed"
exit $status
