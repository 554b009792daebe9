#!/bin/sh
# Writes a copy of a placed DEF whose die is one row (0.27 um) taller than
# the planned outline, everything else unchanged.
set -e
in=$1
out=$2
awk '
  !done && /^DIEAREA / { $0 = "DIEAREA ( 0 0 ) ( 197100 98820 ) ;"; done = 1 }
  { print }
  END { if (!done) exit 1 }
' "$in" > "$out"
