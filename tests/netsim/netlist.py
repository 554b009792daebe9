#!/usr/bin/env python3
import argparse
import re
import sys

MODEL = re.compile(r"^\s*module\s+(\w+)_ASAP7_75t_R\s*(?:\((.*?)\))?\s*;(.*?)^\s*endmodule", re.S | re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.M)
IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(" + IDENTIFIER + r")\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(" + IDENTIFIER + r"(?:\[\d+\])?)?\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def read_models(paths):
    """Ports and their directions of every RVT cell model."""
    cells = {}
    for path in paths:
        with open(path) as model:
            text = model.read()
        for match in MODEL.finditer(text):
            cell, ports, body = match.groups()
            ports = [port.strip() for port in (ports or "").split(",") if port.strip()]
            directions = {}
            for kind, names in DECLARATION.findall(body):
                for name in names.split(","):
                    directions[name.strip()] = kind
            if any(port not in directions for port in ports):
                sys.exit(f"{path}: {cell}: a port without a direction")
            cells[cell] = [(port, directions[port]) for port in ports]
    if not cells:
        sys.exit("no RVT cell models found")
    return cells


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        with open(path) as netlist:
            self.text = netlist.read()
        self.instances = {}
        for match in INSTANCE.finditer(self.text):
            cell, name = match.group(1), clean(match.group(2))
            if cell in KEYWORDS:
                continue
            pins = {}
            for pin, net in CONNECTION.findall(match.group(3)):
                pins[pin] = clean(net) if net else None
            self.instances[name] = (cell, pins, match.span(3))
        if not self.instances:
            sys.exit(f"{path}: no instances")

    def drivers(self, outputs):
        found = {}
        for name, (cell, pins, _) in self.instances.items():
            for pin in outputs.get(base_cell(cell), ()):
                net = pins.get(pin)
                if net is not None:
                    found.setdefault(net, []).append((name, pin))
        return found


def base_cell(cell):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)


def read_chains(path):
    chains = {}
    with open(path) as chain_file:
        header = chain_file.readline().split()
        if header[:4] != ["chain", "position", "domain", "instance"]:
            sys.exit(f"{path}: unexpected header {header}")
        for number, line in enumerate(chain_file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"{path}:{number}: cannot parse {line!r}")
            chain, position, domain, instance = fields
            order = chains.setdefault(int(chain), [])
            if int(position) != len(order):
                sys.exit(f"{path}:{number}: position {position} out of order")
            order.append((domain, instance))
    return chains


# ALIASES
# The kit has models of its RVT cells alone, so each LVT or SLVT cell that
# the netlist uses becomes a wrapper around the RVT model of the same name.
def command_aliases(arguments):
    cells = read_models(arguments.models)
    with open(arguments.netlist) as netlist:
        used = sorted(set(re.findall(r"\b(\w+)_ASAP7_75t_(L|SL)\b", netlist.read())))
    missing = [f"{cell}_ASAP7_75t_{threshold}" for cell, threshold in used if cell not in cells]
    if missing:
        sys.exit(f"no RVT model for {', '.join(missing)}")
    lines = ["`timescale 1ns/10ps", ""]
    for cell, threshold in used:
        ports = cells[cell]
        names = ", ".join(port for port, _ in ports)
        connections = ", ".join(f".{port}({port})" for port, _ in ports)
        if not ports:
            lines += [f"module {cell}_ASAP7_75t_{threshold};", "endmodule", ""]
            continue
        lines.append(f"module {cell}_ASAP7_75t_{threshold} ({names});")
        lines += [f"  {direction} {port};" for port, direction in ports]
        lines.append(f"  {cell}_ASAP7_75t_R rvt ({connections});")
        lines += ["endmodule", ""]
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines))
    print(f"{len(used)} LVT and SLVT cells mapped onto RVT models")


# CHAIN TRACE
# Each chain is followed from its scan_out port back to scan_in through
# buffers, inverters and the QN to SI links of the scan flops.
def command_trace(arguments):
    cells = read_models(arguments.models)
    outputs = {cell: [port for port, kind in ports if kind == "output"] for cell, ports in cells.items()}
    outputs.update({"fakeram_256x64": ["rd_out"], "fakeram_256x128": ["rd_out"], "fakeregfile_128x64": ["rdata_out"]})
    netlist = Netlist(arguments.netlist)
    drivers = netlist.drivers(outputs)
    chains = read_chains(arguments.chains)

    failures = 0
    traced = open(arguments.traced, "w") if arguments.traced else None
    if traced:
        traced.write("chain\tposition\tdomain\tinstance\n")
    report = open(arguments.output, "w")
    report.write("chain\tlength\tinverters\tbuffers\texpected_length\tverdict\n")
    for chain in range(arguments.count):
        flops, inverters, buffers = [], 0, 0
        net = f"scan_out[{chain}]"
        problem = None
        while net != f"scan_in[{chain}]":
            driven = drivers.get(net, [])
            if len(driven) != 1:
                problem = f"net {net} has {len(driven)} drivers"
                break
            name, pin = driven[0]
            cell, pins, _ = netlist.instances[name]
            kind = base_cell(cell)
            if kind.startswith(("BUF", "HB")) and pin == "Y":
                buffers += 1
                net = pins.get("A")
            elif kind.startswith(("INV", "CKINV")) and pin == "Y":
                inverters += 1
                net = pins.get("A")
            elif kind.startswith("SDFH") and pin == "QN":
                flops.append(name)
                inverters += 1
                net = pins.get("SI")
            else:
                problem = f"net {net} is driven by {name} ({cell}) pin {pin}"
                break
            if net is None or len(flops) > 100000:
                problem = f"chain broken at {name}"
                break
        flops.reverse()
        if traced:
            traced.writelines(f"{chain}\t{position}\t-\t{name}\n" for position, name in enumerate(flops))
        expected = [instance for _, instance in chains.get(chain, [])]
        if problem is None and flops != expected:
            for position, (found, wanted) in enumerate(zip(flops, expected)):
                if found != wanted:
                    problem = f"position {position} holds {found}, the chain file has {wanted}"
                    break
            else:
                problem = f"{len(flops)} flops traced, the chain file has {len(expected)}"
        verdict = "ok" if problem is None else f"FAIL {problem}"
        failures += problem is not None
        report.write(f"{chain}\t{len(flops)}\t{inverters}\t{buffers}\t{len(expected)}\t{verdict}\n")
    report.close()
    if traced:
        traced.close()
    with open(arguments.output) as result:
        print(result.read(), end="")
    if failures:
        sys.exit(f"{failures} chains differ from the chain file")


# MACRO CLOCK PINS
# Each listed pin is looked up by its instance and pin name and followed to
# the cell output that drives its net. Every listed instance that is in the
# netlist goes into the include file, even with a pin that is cut, so that
# the bench can still count the others and see the cut pin float.
MACRO_CLOCKS = {"fakeram_256x64": ("clk",), "fakeram_256x128": ("clk",), "fakeregfile_128x64": ("wclk", "rclk")}


def command_clocks(arguments):
    cells = read_models(arguments.models)
    outputs = {cell: [port for port, kind in ports if kind == "output"] for cell, ports in cells.items()}
    netlist = Netlist(arguments.netlist)
    drivers = netlist.drivers(outputs)
    for port in re.findall(r"^\s*input\s+(\w+)\s*;", netlist.text, re.M):
        drivers.setdefault(port, []).append(("port", port))

    listed = []
    with open(arguments.pins) as pins:
        for line in pins:
            words = line.split("#")[0].split()
            if words:
                listed.append((words[0], words[1]))

    failures = 0
    found = []
    for name, pin in listed:
        problem = None
        net = None
        if name not in netlist.instances:
            problem = "not found: no such instance"
        else:
            cell, pins, _ = netlist.instances[name]
            net = pins.get(pin)
            if pin not in pins:
                problem = f"not found: {cell} has no connection {pin}"
            elif net is None:
                problem = "not driven: pin left open"
            elif len(drivers.get(net, [])) != 1:
                problem = f"not driven: net {net} has {len(drivers.get(net, []))} drivers"
            found.append((name, pin))
        if problem is None:
            source, source_pin = drivers[net][0]
            print(f"{name} {pin} net {net} driver {source}.{source_pin} ok")
        else:
            print(f"{name} {pin} net {net or '-'} FAIL {problem}")
            failures += 1

    for name, (cell, pins, _) in sorted(netlist.instances.items()):
        for pin in MACRO_CLOCKS.get(cell, ()):
            if (name, pin) not in listed:
                print(f"{name} {pin} net {pins.get(pin) or '-'} FAIL not in {arguments.pins}")
                failures += 1

    with open(arguments.output, "w") as output:
        if found:
            output.write(f"localparam int MACRO_CLOCK_COUNT = {len(found)};\n")
            names = ", ".join(f'"{name} {pin}"' for name, pin in found)
            output.write(f"localparam string MACRO_CLOCK_NAME [MACRO_CLOCK_COUNT] = '{{{names}}};\n")
            output.write("wire [MACRO_CLOCK_COUNT-1:0] macro_clocks;\n")
            for index, (name, pin) in enumerate(found):
                output.write(f"assign macro_clocks[{index}] = dut.\\{name} .{pin};\n")
    if failures:
        sys.exit(f"{failures} of {len(listed)} macro clock pins not found or not driven")


# EDITS
# One edit a line:
#   connect INSTANCE PIN NET    reconnect a pin to a net or to INSTANCE.PIN's net
#   float INSTANCE PIN          leave a pin undriven
# An instance is a regular expression that must match exactly one name, or
# @CHAIN:POSITION from the chain file.
def command_edit(arguments):
    netlist = Netlist(arguments.netlist)
    chains = read_chains(arguments.chains) if arguments.chains else {}

    def instance(reference):
        if reference.startswith("@"):
            chain, position = reference[1:].split(":")
            try:
                name = chains[int(chain)][int(position)][1]
            except (KeyError, IndexError):
                sys.exit(f"no flop at chain {chain} position {position}")
        else:
            matches = [name for name in netlist.instances if re.fullmatch(reference, name)]
            if len(matches) != 1:
                sys.exit(f"{reference} matches {len(matches)} instances")
            name = matches[0]
        if name not in netlist.instances:
            sys.exit(f"instance {name} is not in the netlist")
        return name

    def escaped(net):
        return net if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", net) else f"\\{net} "

    changes = []
    floating = 0
    with open(arguments.edits) as edits:
        for number, line in enumerate(edits, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "connect" and len(words) == 4:
                name, pin, target = instance(words[1]), words[2], words[3]
                if "." in target and not target.startswith("\\"):
                    source, source_pin = target.rsplit(".", 1)
                    net = netlist.instances[instance(source)][1].get(source_pin)
                    if net is None:
                        sys.exit(f"{arguments.edits}:{number}: {source}.{source_pin} is unconnected")
                else:
                    net = target
            elif words[0] == "float" and len(words) == 3:
                name, pin = instance(words[1]), words[2]
                net = f"netsim_floating_{floating}"
                floating += 1
            else:
                sys.exit(f"{arguments.edits}:{number}: cannot parse {line.strip()!r}")
            cell, pins, span = netlist.instances[name]
            if pin not in pins:
                sys.exit(f"{arguments.edits}:{number}: {name} ({cell}) has no pin {pin}")
            changes.append((span, pin, net))
            print(f"{name} ({cell}) pin {pin}: {pins[pin]} -> {net}")

    text = netlist.text
    for (start, end), pin, net in sorted(changes, key=lambda change: -change[0][0]):
        body = text[start:end]
        body, count = re.subn(r"\.%s\s*\(\s*(%s(?:\[\d+\])?)?\s*\)" % (pin, IDENTIFIER),
                              lambda _: f".{pin}({escaped(net)})", body, count=1)
        if count != 1:
            sys.exit(f"pin {pin} not found in its instance text")
        text = text[:start] + body + text[end:]
    if floating:
        header_end = text.index(";", text.index("module")) + 1
        wires = "".join(f"\n wire netsim_floating_{index};" for index in range(floating))
        text = text[:header_end] + wires + text[header_end:]
    with open(arguments.output, "w") as output:
        output.write(text)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    aliases = commands.add_parser("aliases")
    aliases.add_argument("output")
    aliases.add_argument("netlist")
    aliases.add_argument("models", nargs="+")
    trace = commands.add_parser("trace")
    trace.add_argument("--count", type=int, default=10)
    trace.add_argument("--traced", help="write the chains as found, in the chain file's format")
    trace.add_argument("netlist")
    trace.add_argument("chains")
    trace.add_argument("output")
    trace.add_argument("models", nargs="+")
    edit = commands.add_parser("edit")
    edit.add_argument("--chains")
    edit.add_argument("netlist")
    edit.add_argument("edits")
    edit.add_argument("output")
    clocks = commands.add_parser("clocks")
    clocks.add_argument("netlist")
    clocks.add_argument("pins")
    clocks.add_argument("output")
    clocks.add_argument("models", nargs="+")
    arguments = parser.parse_args()
    handlers = {"aliases": command_aliases, "trace": command_trace, "edit": command_edit, "clocks": command_clocks}
    handlers[arguments.command](arguments)


if __name__ == "__main__":
    main()
