#!/usr/bin/env python3
# ----------------------------------------------------------------
# scan_chains.py: trace scan chains through a stitched netlist
# ----------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

# Chains 0 to 6 shift on clk and chain 7 on ring_clk
CHAIN_CLOCKS = {0: "clk", 1: "clk", 2: "clk", 3: "clk", 4: "clk", 5: "clk", 6: "clk", 7: "ring_clk"}

SCAN_DATA_PIN = "SCD"
SCAN_ENABLE_PIN = "SCE"
CLOCK_PIN = "CLK"

# Cells that pass a signal from one input to their output
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate4sd\d)_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
SCAN_FLOP = re.compile(r"^sg13g2_sdf\w+$")

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.=:])
""", re.VERBOSE)


class NetlistError(Exception):
    pass


def plain_name(name):
    return name.replace("\\", "").replace("/", ".")


# ----------------------------------------------------------------
# Cell pin directions from the kit's Verilog models
# ----------------------------------------------------------------

def read_directions(paths):
    outputs = {}
    for path in paths:
        module = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*module\s+(\w+)", line)
                if found:
                    module = found.group(1)
                    outputs.setdefault(module, set())
                    continue
                found = re.match(r"\s*output\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", line)
                if found and module:
                    for port in found.group(1).split(","):
                        outputs[module].add(port.strip())
    if not outputs:
        raise NetlistError("no cell models read")
    return outputs


# ----------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------

def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    position = 0
    for found in TOKEN.finditer(text):
        gap = text[position:found.start()]
        if gap.strip():
            raise NetlistError(f"unparsed text near: {gap.strip()[:60]}")
        position = found.end()
        kind = found.lastgroup
        value = found.group(kind)
        if kind == "escaped":
            value = value[1:]
        yield kind, value
    if text[position:].strip():
        raise NetlistError(f"unparsed text near: {text[position:].strip()[:60]}")


def read_netlist(path, top):
    """Instances {name: (master, {pin: net})}, ports {name: direction}, aliases."""
    stream = list(tokens(open(path).read()))
    index = 0

    def take():
        nonlocal index
        item = stream[index]
        index += 1
        return item

    def expression():
        # A single net, a bit of a vector or a constant; a concatenation
        # (memory buses) is skipped and returned as None.
        kind, value = take()
        if value == "{":
            depth = 1
            while depth:
                _, item = take()
                depth += {"{": 1, "}": -1}.get(item, 0)
            return None
        if kind == "constant":
            return "const:" + value
        name = value
        if index < len(stream) and stream[index][1] == "[":
            take()
            _, bit = take()
            if stream[index][1] == ":":
                raise NetlistError(f"part select of {name} in a connection")
            take()
            name = f"{name}[{bit}]"
        return name

    instances = {}
    ports = {}
    aliases = []
    widths = {}
    found_top = False
    while index < len(stream):
        kind, value = take()
        if value != "module":
            continue
        _, module = take()
        while take()[1] != ";":
            pass
        inside = module == top
        found_top = found_top or inside
        while True:
            kind, value = take()
            if value == "endmodule":
                break
            if value in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
                width = None
                names = []
                while True:
                    kind, item = take()
                    if item == ";":
                        break
                    if item == "[":
                        _, high = take()
                        take()
                        _, low = take()
                        take()
                        width = (int(high), int(low))
                    elif kind in ("name", "escaped"):
                        names.append(item)
                if inside and value in ("input", "output", "inout"):
                    for name in names:
                        ports[name] = value
                        widths[name] = width
                continue
            if value == "assign":
                left = expression()
                take()
                right = expression()
                if take()[1] != ";":
                    raise NetlistError("assign with more than one term")
                if inside:
                    aliases.append((left, right))
                continue
            if kind not in ("name", "escaped"):
                raise NetlistError(f"unexpected {value} in module {module}")
            master = value
            _, name = take()
            if take()[1] != "(":
                raise NetlistError(f"instance {name}: no connection list")
            pins = {}
            while True:
                _, item = take()
                if item == ")":
                    break
                if item == ",":
                    continue
                if item != ".":
                    raise NetlistError(f"instance {name}: connection by order")
                _, pin = take()
                take()
                if stream[index][1] == ")":
                    net = None
                else:
                    net = expression()
                take()
                pins[pin] = net
            if take()[1] != ";":
                raise NetlistError(f"instance {name}: no closing semicolon")
            if inside:
                instances[name] = (master, pins)
    if not found_top:
        raise NetlistError(f"no module {top}")

    # Vector ports by bit
    bit_ports = {}
    for name, direction in ports.items():
        width = widths[name]
        if width is None:
            bit_ports[name] = direction
        else:
            high, low = width
            for bit in range(min(high, low), max(high, low) + 1):
                bit_ports[f"{name}[{bit}]"] = direction
    return instances, bit_ports, aliases


# ----------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------

class Design:
    def __init__(self, instances, ports, aliases, outputs):
        self.instances = instances
        self.ports = ports
        self.canonical = {}
        for left, right in aliases:
            if left and right:
                self.union(left, right)
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        unknown = set()
        for name, (master, pins) in instances.items():
            if master not in outputs:
                unknown.add(master)
                continue
            for pin, net in pins.items():
                if net is None or net.startswith("const:"):
                    continue
                net = self.find(net)
                if pin in outputs[master]:
                    self.drivers[net].append((name, pin))
                else:
                    self.loads[net].append((name, pin))
        if unknown:
            raise NetlistError("cells without a model: " + " ".join(sorted(unknown)))
        self.port_of = defaultdict(list)
        for port in ports:
            self.port_of[self.find(port)].append(port)

    def union(self, left, right):
        self.canonical[self.find(left)] = self.find(right)

    def find(self, net):
        while net in self.canonical:
            net = self.canonical[net]
        return net

    def net(self, instance, pin):
        net = self.instances[instance][1].get(pin)
        if net is None:
            return None
        if net.startswith("const:"):
            return net
        return self.find(net)

    def master(self, instance):
        return self.instances[instance][0]

    def source(self, net, through, limit=256):
        """Walks back from a net through cells that 'through' accepts.

        Returns (kind, name, inversions): kind is "port", "cell" (the first
        cell that is not passed), "constant" or "open".
        """
        inversions = 0
        for _ in range(limit):
            if net is None:
                return "open", None, inversions
            if net.startswith("const:"):
                return "constant", net[6:], inversions
            inputs = [port for port in self.port_of.get(net, []) if self.ports[port] == "input"]
            if inputs:
                return "port", inputs[0], inversions
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return ("open" if not drivers else "multiple"), net, inversions
            instance, pin = drivers[0]
            step = through(self.master(instance), pin)
            if step is None:
                return "cell", (instance, pin), inversions
            input_pin, inverts = step
            inversions += inverts
            net = self.net(instance, input_pin)
        raise NetlistError(f"no source within {limit} cells of {net}")


def data_step(master, pin):
    if REPEATER.match(master):
        return "A", 1 if INVERTER.match(master) else 0
    return None


def clock_step(master, pin):
    if REPEATER.match(master):
        return "A", 1 if INVERTER.match(master) else 0
    if CLOCK_GATE.match(master) and pin == "GCLK":
        return "CLK", 0
    return None


# ----------------------------------------------------------------
# Chains
# ----------------------------------------------------------------

def trace(design, faults):
    flops = sorted(name for name, (master, _) in design.instances.items() if SCAN_FLOP.match(master))
    previous = {}
    inverted = {}
    for flop in flops:
        kind, what, inversions = design.source(design.net(flop, SCAN_DATA_PIN), data_step)
        if kind == "port" and what.startswith("scan_in["):
            previous[flop] = ("port", what)
        elif kind == "cell" and SCAN_FLOP.match(design.master(what[0])) and what[1] == "Q":
            previous[flop] = ("flop", what[0])
        else:
            previous[flop] = ("other", f"{kind} {what}")
        inverted[flop] = inversions % 2

    following = defaultdict(list)
    for flop, link in previous.items():
        following[link].append(flop)

    chains = {}
    chained = set()
    for index, clock in CHAIN_CLOCKS.items():
        port = f"scan_in[{index}]"
        members = []
        parity = 0
        link = ("port", port)
        while True:
            after = following.get(link, [])
            if len(after) > 1:
                faults.append(f"chain {index}: {len(after)} registers shift from {link[1]}: "
                              + ", ".join(plain_name(flop) for flop in after[:4]))
            if not after:
                break
            flop = after[0]
            if flop in chained:
                faults.append(f"chain {index}: loop at {plain_name(flop)}")
                break
            members.append(flop)
            chained.add(flop)
            parity ^= inverted[flop]
            link = ("flop", flop)

        output = f"scan_out[{index}]"
        if output not in design.ports:
            faults.append(f"chain {index}: no port {output}")
            chains[index] = (members, parity)
            continue
        kind, what, inversions = design.source(design.find(output), data_step)
        last = members[-1] if members else None
        if kind != "cell" or what[1] != "Q" or what[0] != last:
            faults.append(f"chain {index}: {output} is driven by {kind} {what}, "
                          f"not by the last register {plain_name(last) if last else '(none)'}")
        parity ^= inversions % 2
        if not members:
            faults.append(f"chain {index}: no register shifts from scan_in[{index}]")

        # Every register of the chain on the chain's own clock
        foreign = defaultdict(int)
        for flop in members:
            kind, what, _ = design.source(design.net(flop, CLOCK_PIN), clock_step)
            source = what if kind == "port" else f"{kind} {what}"
            if source != clock:
                foreign[source] += 1
        for source, count in sorted(foreign.items()):
            faults.append(f"chain {index}: {count} registers clocked from {source}, not {clock}")
        chains[index] = (members, parity)

    unchained = [flop for flop in flops if flop not in chained]
    for flop in unchained[:10]:
        faults.append(f"register {plain_name(flop)} is on no chain (shifts from {previous[flop][1]})")
    if len(unchained) > 10:
        faults.append(f"{len(unchained) - 10} more registers on no chain")

    # The scan enable reaches every scan register, as the port itself
    for flop in flops:
        kind, what, inversions = design.source(design.net(flop, SCAN_ENABLE_PIN), data_step)
        if kind != "port" or what != "scan_en" or inversions % 2:
            faults.append(f"register {plain_name(flop)}: {SCAN_ENABLE_PIN} from {kind} {what}")
            break
    return chains, len(flops)


def read_report(path):
    chains = defaultdict(list)
    with open(path) as handle:
        header = None
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                if header[:3] != ["chain", "position", "register"]:
                    raise NetlistError(f"{path}:{number}: unknown header {line.strip()}")
                continue
            if len(fields) != len(header):
                raise NetlistError(f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
            chains[int(fields[0])].append((int(fields[1]), fields[2], fields[3] if len(fields) > 3 else ""))
    return {index: sorted(rows) for index, rows in chains.items()}


# ----------------------------------------------------------------
# Main
# ----------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a stitched netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="sma")
    parser.add_argument("--models", nargs="+", required=True, help="Verilog models of the cells and macros")
    parser.add_argument("--report", help="the flow's chain report (chain, position, register, clock)")
    parser.add_argument("--plusargs", required=True, help="chain lengths for the shift testbench")
    arguments = parser.parse_args()

    faults = []
    try:
        outputs = read_directions(arguments.models)
        instances, ports, aliases = read_netlist(arguments.netlist, arguments.top)
        design = Design(instances, ports, aliases, outputs)
        chains, flop_count = trace(design, faults)
        report = read_report(arguments.report) if arguments.report else None
    except (NetlistError, OSError, IndexError, ValueError) as problem:
        print(f"scan chains: cannot trace {arguments.netlist}: {problem}")
        print("scan chains FAIL")
        return 1

    print(f"scan chains: {arguments.netlist}, {len(instances)} cells, {flop_count} scan registers")
    if report is None:
        print("scan chains: no chain report given, lengths from the netlist alone")
    else:
        print(f"scan chains: chain report {arguments.report}")
        for index in sorted(set(report) - set(CHAIN_CLOCKS)):
            faults.append(f"chain report names chain {index}, which the netlist does not have")

    print(f"{'chain':>5} {'clock':<9} {'netlist':>8} {'report':>8} {'inverted':>8}")
    total = 0
    for index, (members, parity) in sorted(chains.items()):
        total += len(members)
        reported = "-"
        if report is not None:
            rows = report.get(index, [])
            reported = str(len(rows))
            if [position for position, _, _ in rows] != list(range(len(rows))):
                faults.append(f"chain {index}: report positions are not 0 to {len(rows) - 1}")
            names = [plain_name(name) for _, name, _ in rows]
            netlist_names = [plain_name(flop) for flop in members]
            if names != netlist_names:
                first = next((position for position, (left, right)
                              in enumerate(zip(names, netlist_names)) if left != right),
                             min(len(names), len(netlist_names)))
                faults.append(f"chain {index}: report and netlist differ from position {first}")
            clocks = {clock for _, _, clock in rows if clock}
            if clocks - {CHAIN_CLOCKS[index]}:
                faults.append(f"chain {index}: report gives clocks {sorted(clocks)}")
        print(f"{index:>5} {CHAIN_CLOCKS[index]:<9} {len(members):>8} {reported:>8} {parity:>8}")
    print(f"scan chains: {total} of {flop_count} scan registers on the 8 chains")

    # The testbench expects the report's lengths where there is a report,
    # so that a netlist that lost or gained a register fails there too.
    with open(arguments.plusargs, "w") as handle:
        for index, (members, parity) in sorted(chains.items()):
            length = len(report.get(index, [])) if report is not None else len(members)
            handle.write(f"+length{index}={length} +invert{index}={parity}\n")

    for fault in faults:
        print(f"fault: {fault}")
    print("scan chains " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
