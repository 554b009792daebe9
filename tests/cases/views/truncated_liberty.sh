#!/bin/sh
set -e
mkdir -p "$2"
for file in "$1"/pta*; do
  ln -sf "$file" "$2/"
done

rm -f "$2/pta_scan_shift_FF.lib"
size=$(wc -c < "$1/pta_scan_shift_FF.lib")
head -c $((size / 2)) "$1/pta_scan_shift_FF.lib" > "$2/pta_scan_shift_FF.lib"
