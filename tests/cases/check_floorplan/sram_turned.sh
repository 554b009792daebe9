#!/bin/sh
# Writes a copy of the derivative's placed DEF in which the east
# fakeram_256x128 is mirrored (FN instead of N), so its pins face the east
# edge of the core instead of the logic.
set -e
in=$1
out=$2
awk '
  !done && /^ *- u_replay\\\/u_sram_1\\\/u_macro fakeram_256x128/ { turn = 1 }
  turn && / N / { sub(/ N /, " FN "); turn = 0; done = 1 }
  { print }
  END { if (!done) exit 1 }
' "$in" > "$out"
