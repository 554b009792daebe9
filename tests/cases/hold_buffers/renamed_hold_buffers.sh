#!/bin/sh
# Writes a copy of a DEF in which every hold buffer is renamed, so that the
# count must find none and fail.
set -e
in=$1
out=$2
sed 's/\bhold\([0-9][0-9]*\)\b/kept\1/g' "$in" > "$out"
if grep -q '^ *- hold[0-9]' "$out"; then
  exit 1
fi
