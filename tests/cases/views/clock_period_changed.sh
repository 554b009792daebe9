#!/bin/sh
set -e
mkdir -p "$2"
for file in "$1"/pta*; do
  ln -sf "$file" "$2/"
done

# clk_g4 from 1.0 to 0.8 GHz
rm -f "$2/pta_func_g4.sdc"
sed 's/^\(create_clock -name clk_g4 -period\) 1000\.000 /\1 1250.000 /' "$1/pta_func_g4.sdc" > "$2/pta_func_g4.sdc"
if cmp -s "$1/pta_func_g4.sdc" "$2/pta_func_g4.sdc"; then
  echo "no period of clk_g4 to change" >&2
  exit 1
fi
