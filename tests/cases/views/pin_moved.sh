#!/bin/sh
set -e
mkdir -p "$2"
for file in "$1"/pta*; do
  ln -sf "$file" "$2/"
done

# clk_g4 moved 0.192 um, its own height, along the west edge
rm -f "$2/pta.lef"
awk '$1 == "PIN" && $2 == "clk_g4" { pin = 1 }
  $1 == "END" && $2 == "clk_g4" { pin = 0 }
  pin && $1 == "RECT" && !moved { $3 = sprintf("%.3f", $3 + 0.192); $5 = sprintf("%.3f", $5 + 0.192); moved = 1; $0 = "        " $0 }
  { print }' "$1/pta.lef" > "$2/pta.lef"
if cmp -s "$1/pta.lef" "$2/pta.lef"; then
  echo "no pin clk_g4 to move" >&2
  exit 1
fi
