#!/bin/sh
# Writes a copy of a placed DEF in which the first fakeram_256x64 stands
# unmirrored (N instead of FN), so its pins face away from the channel.
set -e
in=$1
out=$2
awk '
  !done && /^ *- .* fakeram_256x64 / { flip = 1 }
  flip && / FN / { sub(/ FN /, " N "); flip = 0; done = 1 }
  { print }
  END { if (!done) exit 1 }
' "$in" > "$out"
