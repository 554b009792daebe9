#!/bin/sh
# Writes a copy of a placed DEF in which every spare cell stands at the
# south-west corner of the core, so the spare set no longer covers the die.
set -e
in=$1
out=$2
awk '
  /^ *- spare_[0-9]+_/ && / PLACED \( / { sub(/PLACED \( [0-9]+ [0-9]+ \)/, "PLACED ( 1080 1080 )"); moved++ }
  { print }
  END { if (!moved) exit 1 }
' "$in" > "$out"
