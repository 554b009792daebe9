#!/bin/sh
# Turns an AND2 into an OR2, which has the same pins. The AND2 taken is the
# first whose output drives the D pin of one flop and nothing else, so the
# change shows at that register's next state alone.
netlist=$1
line=$(python3 - "$netlist" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
uses = {}
for net in re.findall(r'\.\w+\((\S+?)\)', text):
    uses[net] = uses.get(net, 0) + 1
data_pins = set(re.findall(r'\.D\((\S+?)\)', text))
for match in re.finditer(r'^ *AND2x2_ASAP7_75t_R \S+ \(.*?\.Y\((\S+?)\)\);', text, re.M | re.S):
    net = match.group(1)
    if uses.get(net) == 2 and net in data_pins:
        print(text.count('\n', 0, match.start()) + 1)
        break
PY
)
[ -n "$line" ] || exit 1
sed -i "${line}s/AND2x2_ASAP7_75t_R/OR2x2_ASAP7_75t_R/" "$netlist"
echo "changed to OR2: $(sed -n "${line}p" "$netlist" | awk '{print $2}')"
