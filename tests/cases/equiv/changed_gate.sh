#!/bin/sh
# Turns the first AND2 of a netlist into an OR2, which has the same pins.
netlist=$1
line=$(grep -n -m1 '^ *AND2x2_ASAP7_75t_R ' "$netlist" | cut -d: -f1)
[ -n "$line" ] || exit 1
sed -i "${line}s/AND2x2_ASAP7_75t_R/OR2x2_ASAP7_75t_R/" "$netlist"
echo "changed to OR2: $(sed -n "${line}p" "$netlist" | awk '{print $2}')"
