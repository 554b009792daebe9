#!/bin/sh
# Drops the semicolon that ends the first AND2 of a netlist, so the netlist
# cannot be read and the case must be reported as not caught.
netlist=$1
line=$(grep -n -m1 '^ *AND2x2_ASAP7_75t_R ' "$netlist" | cut -d: -f1)
[ -n "$line" ] || exit 1
end=$(awk -v from="$line" 'NR >= from && /\);[ \t]*$/ { print NR; exit }' "$netlist")
[ -n "$end" ] || exit 1
sed -i "${end}s/);[ \t]*\$/)/" "$netlist"
echo "semicolon dropped at line $end"
