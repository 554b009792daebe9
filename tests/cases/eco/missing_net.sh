#!/bin/sh
# Renames the credit test's net in a copy of the patch script, so that the
# stage must stop on a net that the base database does not have.
sed 's/{A1 _13597_ A2 eco_tx_hold_n}/{A1 _13597x_ A2 eco_tx_hold_n}/' "$1" > "$2"
grep -q '_13597x_' "$2"
