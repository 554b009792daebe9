#!/bin/sh
set -e
mkdir -p "$2"
for file in "$1"/pta*; do
  ln -sf "$file" "$2/"
done

rm -f "$2/pta.lef"
size=$(wc -c < "$1/pta.lef")
head -c $((size / 2)) "$1/pta.lef" > "$2/pta.lef"
