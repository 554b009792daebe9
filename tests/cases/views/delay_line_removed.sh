#!/bin/sh
set -e
mkdir -p "$2"
for file in "$1"/pta*; do
  ln -sf "$file" "$2/"
done

# The hold bound of one scan output
rm -f "$2/pta_scan_shift.sdc"
grep -v '^set_output_delay .* -min .*\[get_ports {scan_out\[0\]}\]$' "$1/pta_scan_shift.sdc" > "$2/pta_scan_shift.sdc"
if cmp -s "$1/pta_scan_shift.sdc" "$2/pta_scan_shift.sdc"; then
  echo "no minimum output delay on scan_out[0] to remove" >&2
  exit 1
fi
