#!/bin/sh
# Takes the flop of group 56 twice in a copy of the patch script, so that the
# stage must stop on a spare that is already used.
sed 's/^eco_gate 56 INVx2 eco_tx_hold {A eco_tx_hold_n}$/&\neco_gate 56 DFFHQNx1 eco_second_flop {D eco_tx_hold}/' "$1" > "$2"
grep -q 'eco_second_flop' "$2"
