#!/bin/sh
set -e
def=$1

# RATE_SEL TO THE EAST EDGE
# Same height and layer, as pin_off_edge.patch places it in the pin plan
awk '
  /^DIEAREA/ { east = $7 }
  /^    - rate_sel \+ NET/ { pin = 1 }
  pin && /\+ (FIXED|PLACED) \(/ {
    x = $4
    sub(/\( [0-9]+ /, "( " (east - x) " ")
    pin = 0
    moved = 1
  }
  { print }
  END { if (!moved) exit 1 }
' "$def" > "$def.moved"
mv "$def.moved" "$def"
grep -A3 '^    - rate_sel + NET' "$def"
