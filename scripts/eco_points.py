#!/usr/bin/env python3
"""Find the nets of a gate-level netlist that carry given RTL signals.

Both designs are simulated from the same random register and input values, and
a net matches a signal when their values agree (or are all inverted) over every
pattern. The RTL comes as a JSON netlist of simple gates written by Yosys, so
its named wires keep their names. A match is a candidate only: the patched
netlist is proved against the new RTL afterwards.

usage: eco_points.py GATES.v RTL.json LIB_DIR SIGNAL [SIGNAL ...]
SIGNAL is a wire of the RTL (u_tx.want_replay, u_apb.reg_addr[6]), or an
expression over registers after '=' (=R("u_apb/reg_addr[6]") & ...).
"""

import gzip
import hashlib
import json
import random
import re
import sys
from pathlib import Path

WIDTH = 4096
MACRO_OUTPUTS = ("rd_out", "rdata_out")
MASK = (1 << WIDTH) - 1


# LIBERTY
def read_cells(lib_dir):
    cells = {}
    for path in sorted(Path(lib_dir).glob("*_SS_*.lib*")):
        opener = gzip.open if path.suffix == ".gz" else open
        cell = pin = None
        with opener(path, "rt") as text:
            for line in text:
                line = line.strip()
                found = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)', line)
                if found:
                    cell = cells.setdefault(found.group(1), {"in": set(), "out": {}, "seq": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                if re.match(r"(ff|latch|statetable|clock_gating_integrated_cell)\b", line):
                    cell["seq"] = True
                found = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"direction\s*:\s*(\w+)", line)
                if found and pin:
                    (cell["in"].add(pin) if found.group(1) == "input" else cell["out"].setdefault(pin, None))
                found = re.match(r'function\s*:\s*"([^"]*)"', line)
                if found and pin:
                    cell["out"][pin] = found.group(1)
    return cells


def compile_function(expression):
    text = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"([A-Za-z_][A-Za-z0-9_]*)", r"v['\1']", text)
    return compile(text.strip(), expression, "eval")


# GATE NETLIST
def read_gates(path):
    text = Path(path).read_text()
    body = text[text.index(");") + 2:]
    instances = []
    pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\]./]*)\s*\((.*?)\);", re.S | re.M)
    for master, name, pins in pattern.findall(body):
        if master in ("input", "output", "wire", "assign", "inout"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^\s()]+)?\s*\)", pins):
            if net.startswith("{"):
                members = [m.strip().lstrip("\\") for m in net.strip("{} ").split(",")]
                for index, member in enumerate(reversed(members)):
                    connections[f"{pin}[{index}]"] = member
            elif net:
                connections[pin] = net.lstrip("\\")
        instances.append((master, name.lstrip("\\"), connections))
    assigns = re.findall(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*;", body)
    return instances, [(a.lstrip("\\"), b.lstrip("\\")) for a, b in assigns]


def register_key(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name.lstrip("\\")).replace(".", "/")


# SIMULATION
class Source:
    """Random values shared by both designs, keyed by register or port bit."""

    def __init__(self, seed):
        self.seed = seed
        self.values = {}

    def get(self, key):
        if key not in self.values:
            digest = hashlib.sha256(f"{self.seed}/{key}".encode()).digest()
            self.values[key] = random.Random(digest).getrandbits(WIDTH)
        return self.values[key]


def simulate_gates(instances, assigns, cells, source):
    value = {"1'b0": 0, "1'b1": MASK}
    drivers = {}
    for master, name, pins in instances:
        cell = cells.get(master)
        if cell is None or cell["seq"] or not cell["in"]:
            # macros, flops, ties, clock gates: outputs are free
            for pin, net in pins.items():
                if cell is not None and pin in cell["in"]:
                    continue
                if cell is None and not pin.startswith(MACRO_OUTPUTS):
                    continue
                if cell is not None and not cell["in"] and cell["out"]:
                    function = cell["out"].get(pin)
                    if function in ("0", "1"):
                        value[net] = MASK if function == "1" else 0
                        continue
                if cell is not None and cell["seq"]:
                    key = register_key(name)
                    bit = source.get(key)
                    value[net] = (~bit & MASK) if pin.startswith("QN") else bit
                else:
                    value[net] = source.get(name.replace(".", "/") + "/" + pin)
            continue
        for pin in cell["out"]:
            if pin in pins:
                drivers[pins[pin]] = (master, name, pins, pin)
    order = []
    state = {}

    def visit(net):
        stack = [(net, False)]
        while stack:
            current, done = stack.pop()
            if current in value or state.get(current) == 2:
                continue
            if done:
                state[current] = 2
                order.append(current)
                continue
            if state.get(current) == 1:
                continue
            state[current] = 1
            stack.append((current, True))
            driver = drivers.get(current)
            if driver:
                master, _, pins, _ = driver
                for pin in cells[master]["in"]:
                    if pin in pins:
                        stack.append((pins[pin], False))

    for net in list(drivers):
        visit(net)
    functions = {}
    for net in order:
        driver = drivers.get(net)
        if driver is None:
            value[net] = source.get("port/" + net)
            continue
        master, _, pins, pin = driver
        key = (master, pin)
        if key not in functions:
            functions[key] = compile_function(cells[master]["out"][pin])
        inputs = {p: value.get(pins.get(p), 0) for p in cells[master]["in"]}
        value[net] = eval(functions[key], {}, {"v": inputs}) & MASK
    for target, origin in assigns:
        value[target] = value.get(origin, source.get("port/" + origin))
    return value


def simulate_rtl(path, source, registers):
    module = next(m for m in json.load(open(path))["modules"].values() if m.get("attributes", {}).get("top"))
    bits = {0: 0, 1: MASK, "0": 0, "1": MASK, "x": 0, "z": 0}
    aliases = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            aliases.setdefault(bit, []).append(f"{name}[{index}]" if len(net["bits"]) > 1 else name)
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for index, bit in enumerate(port["bits"]):
                bits[bit] = source.get("port/" + (f"{name}[{index}]" if len(port["bits"]) > 1 else name))
    gates = {}
    for name, cell in module["cells"].items():
        kind = cell["type"]
        if "DFF" in kind or "DLATCH" in kind:
            for bit in cell["connections"]["Q"]:
                keys = sorted(register_key(a) for a in aliases.get(bit, [name]) if not a.startswith("$"))
                keys = keys or [register_key(name)]
                known = [k for k in keys if k in registers]
                bits[bit] = source.get(known[0] if known else keys[0])
        elif kind.startswith("$_"):
            for bit in cell["connections"]["Y"]:
                gates[bit] = (kind, cell["connections"])
        else:
            # macros and memories: outputs are free, keyed by a wire name where
            # there is one, as cell names of memories are numbered
            for pin, pin_bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "output":
                    for index, bit in enumerate(pin_bits):
                        wires = sorted(a for a in aliases.get(bit, []) if not a.startswith("$"))
                        key = "wire/" + wires[0] if wires else name.replace(".", "/") + "/" + pin + f"[{index}]"
                        bits[bit] = source.get(key)

    def get(bit):
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in bits:
                stack.pop()
                continue
            kind, pins = gates[current]
            missing = [p[0] for k, p in pins.items() if k != "Y" and p[0] not in bits]
            if missing:
                stack.extend(missing)
                continue
            a = bits[pins["A"][0]]
            b = bits[pins["B"][0]] if "B" in pins else 0
            if kind == "$_NOT_":
                out = ~a
            elif kind == "$_AND_":
                out = a & b
            elif kind == "$_OR_":
                out = a | b
            elif kind == "$_XOR_":
                out = a ^ b
            elif kind == "$_NAND_":
                out = ~(a & b)
            elif kind == "$_NOR_":
                out = ~(a | b)
            elif kind == "$_XNOR_":
                out = ~(a ^ b)
            elif kind == "$_ANDNOT_":
                out = a & ~b
            elif kind == "$_ORNOT_":
                out = a | ~b
            elif kind == "$_MUX_":
                s = bits[pins["S"][0]]
                out = (a & ~s) | (b & s)
            elif kind == "$_BUF_":
                out = a
            else:
                raise SystemExit(f"unknown gate {kind}")
            bits[current] = out & MASK
            stack.pop()
        return bits[bit]

    return module, get


def main():
    gates_path, rtl_path, lib_dir, *signals = sys.argv[1:]
    cells = read_cells(lib_dir)
    instances, assigns = read_gates(gates_path)
    source = Source(1)
    registers = {register_key(name) for master, name, _ in instances if cells.get(master, {}).get("seq")}
    module, rtl_value = simulate_rtl(rtl_path, source, registers)
    gate_values = simulate_gates(instances, assigns, cells, source)
    by_value = {}
    for net, value in gate_values.items():
        by_value.setdefault(value, []).append(net)
    status = 0
    for signal in signals:
        if signal.startswith("="):
            # an expression over registers: R("u_apb/reg_addr[6]"), with ~ & | ^
            value = eval(signal[1:], {"R": lambda key: source.get(key)}) & MASK
            same = by_value.get(value, [])
            inverted = by_value.get(~value & MASK, [])
            print(f"{signal}: {len(same)} equal {' '.join(sorted(same)[:12])} | {len(inverted)} inverted {' '.join(sorted(inverted)[:12])}")
            continue
        base, _, index = signal.partition("[")
        net = module["netnames"].get(base)
        if net is None:
            print(f"{signal}: no such RTL wire")
            status = 1
            continue
        bit = net["bits"][int(index.rstrip("]")) if index else 0]
        value = rtl_value(bit)
        same = by_value.get(value, [])
        inverted = by_value.get(~value & MASK, [])
        print(f"{signal}: {len(same)} equal {' '.join(sorted(same)[:12])} | {len(inverted)} inverted {' '.join(sorted(inverted)[:12])}")
        if not same and not inverted:
            status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
