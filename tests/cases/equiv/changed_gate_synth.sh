#!/bin/sh
# Turns an AND2 of a synthesized netlist into an OR2, which has the same
# pins. Synthesis writes one pin a line, output first, so the case that reads
# the router's netlists does not apply. The AND2 taken is the first whose
# output drives the D pin of one flop and nothing else.
netlist=$1
line=$(python3 - "$netlist" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
uses = {}
for net in re.findall(r'\.\w+\(([^()]*?)\)', text):
    uses[net.strip()] = uses.get(net.strip(), 0) + 1
data_pins = {net.strip() for net in re.findall(r'\.D\(([^()]*?)\)', text)}
for match in re.finditer(r'^ *AND2x2_ASAP7_75t_R +\S+ *\((.*?)\);', text, re.M | re.S):
    pins = dict((pin, net.strip()) for pin, net in re.findall(r'\.(\w+)\(([^()]*?)\)', match.group(1)))
    net = pins.get('Y')
    if net and uses.get(net) == 2 and net in data_pins:
        print(text.count('\n', 0, match.start()) + 1)
        break
PY
)
[ -n "$line" ] || exit 1
sed -i "${line}s/AND2x2_ASAP7_75t_R/OR2x2_ASAP7_75t_R/" "$netlist"
echo "changed to OR2: $(sed -n "${line}p" "$netlist" | awk '{print $2}')"
