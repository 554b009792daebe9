#!/bin/sh
# Writes a copy of a placed DEF in which the first fakeregfile_128x64 stands
# 2.7 um (half a strap pitch) further east, so its rails reach only one M5
# strap of a net.
set -e
in=$1
out=$2
awk '
  !done && /^ *- .* fakeregfile_128x64 / { move = 1 }
  move && /PLACED|FIXED|FIRM/ {
    match($0, /\( *[0-9]+ +[0-9]+ *\)/)
    split(substr($0, RSTART + 1, RLENGTH - 2), xy, " ")
    $0 = substr($0, 1, RSTART - 1) "( " xy[1] + 2700 " " xy[2] " )" substr($0, RSTART + RLENGTH)
    move = 0; done = 1
  }
  { print }
  END { if (!done) exit 1 }
' "$in" > "$out"
