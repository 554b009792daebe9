#!/bin/sh
set -e
mkdir -p "$2"
for file in "$1"/pta*; do
  ln -sf "$file" "$2/"
done

# The 1.1 GHz constraints in place of the 1.0 GHz mode's
rm -f "$2/pta_func_g4_1g0.sdc"
cp "$1/pta_func_g4.sdc" "$2/pta_func_g4_1g0.sdc"
if cmp -s "$1/pta_func_g4_1g0.sdc" "$2/pta_func_g4_1g0.sdc"; then
  echo "the two speed grades' constraints are already equal" >&2
  exit 1
fi
