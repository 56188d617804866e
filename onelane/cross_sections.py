#!/usr/bin/env python3
# ----------------------------------------------------------------
# cross_sections.py: nets across the one-lane memory bands
# ----------------------------------------------------------------
"""Nets that must pass a memory band vertically, and the tracks beside it.

usage: cross_sections.py netlist   SETTINGS.tcl NETLIST.v
       cross_sections.py placed    SETTINGS.tcl PLACED.def
       cross_sections.py selfcheck SETTINGS.tcl NETLIST.v PLACED.def FOLDER

The settings are read as the flow reads them: settings.tcl beside the
file first, then the file itself. The selfcheck writes a netlist
without memories and a DEF without nets into FOLDER and passes only if
both modes reject them.
"""

import os
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path


class Failure(Exception):
    pass


# ----------------------------------------------------------------
# Units and channels
# ----------------------------------------------------------------

# Each instance name takes the first group whose pattern matches its
# start. Wrapper cells go with their memory, because the wrapper holds
# only the memory's ties and its address and enable gates.
#   pattern                                              group              channel  reason
UNIT_MAP = [
    (r"g_lane\[0\]\.u_coef_ram\.",                       "K0",              "B1",    "K0 faces its pins down into B1"),
    (r"g_lane\[0\]\.",                                   "lane",            "B1",    "the lane fills B1"),
    (r"u_sort\.",                                        "sort",            "B1",    "the sort shares B1 with the lane"),
    (r"u_cand_ram0\.",                                   "C0",              "BK0",   "C0 faces its pins down into BK0"),
    (r"u_cand_ram1\.",                                   "C1",              "BK0",   "C1 faces its pins up into BK0"),
    (r"u_cand_ram2\.",                                   "C2",              "BK1",   "C2 faces its pins down into BK1"),
    (r"u_cand_ram3\.",                                   "C3",              "BK1",   "C3 faces its pins up into BK1"),
    (r"u_resolver\.g_candidate\[[01]\]\.",               "capture0",        "BK0",   "C0 and C1 read captures take the pins' data with no logic in front"),
    (r"u_resolver\.capture_enable\[[01]\]",              "capture0",        "BK0",   "each enable flop drives only its own capture's clock gate"),
    (r"u_resolver\.g_candidate\[[23]\]\.",               "capture1",        "BK1",   "C2 and C3 read captures take the pins' data with no logic in front"),
    (r"u_resolver\.capture_enable\[[23]\]",              "capture1",        "BK1",   "each enable flop drives only its own capture's clock gate"),
    (r"u_resolver\.u_match_skid\.",                      "output",          "B3",    "the output register drives the east pins in B3"),
    (r"u_resolver\.",                                    "resolver",        "B3",    "the loop stays beside O, with the unnamed bank selects and read mux"),
    (r"u_owner_ram\.",                                   "O",               "B3",    "O faces its pins up into B3"),
    (r"u_regs\.",                                        "regs",            "A1",    "the registers take the west channel beside B1"),
    (r"u_ring\.",                                        "ring",            "A1",    "the ring interface sits with the registers"),
    (r"u_fib_list0\.",                                   "F0",              "A1",    "F0 faces its pins down into A1"),
    (r"u_fib_list1\.",                                   "F1",              "A1",    "F1 faces its pins up into A1"),
    (r"u_window\.(fib_|g_capture\[\d+\]\.u_fib_gate)",   "window.fibre",    "A1",    "fibre list reads and captures sit at F0 and F1"),
    (r"u_window\.(up_|g_capture\[\d+\]\.u_up_gate)",     "window.upstream", "A2",    "upstream list reads and captures sit at U0 and U1"),
    (r"u_window\.",                                      "window.core",     "A1",    "merge and pair issue at A1's east end, with all unnamed window logic"),
    (r"u_fib_writer\.",                                  "fib_writer",      "head",  "the fibre writer sits at the corridor's head with the north pins"),
    (r"u_up_writer\.",                                   "up_writer",       "A2",    "the upstream writer sits with the west pins"),
    (r"u_up_list0\.",                                    "U0",              "A2",    "U0 faces its pins down into A2"),
    (r"u_up_list1\.",                                    "U1",              "A2",    "U1 faces its pins up into A2"),
    (r"u_(core|ring)_reset\.",                           "resets",          "foot",  "the reset roots sit at the corridor's foot"),
]

# Ports go by the edge that pin_sides gives them: the north and south
# pins lie at the corridor's head and foot, the west and east pins in
# the channel that holds their span.
PORT_CHANNELS = {"top": "head", "bottom": "foot"}

# Top-level cells that synthesis made at the units' boundaries have no
# unit in their names. Each joins a memory whose pins it reaches, or
# else the group that most of its nets reach, and a cell that reaches
# no group joins this one.
DEFAULT_GROUP = ("glue", "B3")

# Sides of each cross-section. The C lines lie where both columns are
# closed: C0 beside F1, the gap between C1 and C2 beside U0, C3 beside
# U1 (below A2's rows). The F1-U0 line counts the west column's own
# nets; the east channels are counted at the C lines.
#   section                 above                     below
SECTIONS = [
    ("C0-C3 band at C0",    "head A1 B1",             "BK0 BK1 A2 A3 B3 foot"),
    ("C0-C3 band at C1/C2", "head A1 B1 BK0",         "BK1 A2 A3 B3 foot"),
    ("C0-C3 band at C3",    "head A1 B1 BK0 BK1 A2",  "A3 B3 foot"),
    ("F1-U0 band",          "head A1",                "A2 A3"),
]

REGISTER_GROUPS = {"regs", "ring"}
LANE_GROUPS = {"lane", "K0"}
LIST_GROUPS = ["F0", "F1", "U0", "U1"]

# Trunks leave the corridor's foot for every channel. Each is one net
# from its root through the buffers that synthesis put at the top level.
#   trunk            root
TRUNKS = [
    ("clk",          ("port", "clk")),
    ("ring_clk",     ("port", "ring_clk")),
    ("core reset",   ("flop", "u_core_reset.stage2")),
    ("ring reset",   ("flop", "u_ring_reset.stage2")),
    ("scan_en",      ("port", "scan_en")),
]


# ----------------------------------------------------------------
# Settings
# ----------------------------------------------------------------

def tcl_commands(text, path):
    index = 0
    length = len(text)
    while index < length:
        while index < length and text[index] in " \t\n;":
            index += 1
        if index >= length:
            break
        if text[index] == "#":
            while index < length and text[index] != "\n":
                if text[index] == "\\" and index + 1 < length:
                    index += 1
                index += 1
            continue
        words = []
        while index < length and text[index] not in "\n;":
            if text[index] in " \t":
                index += 1
                continue
            if text.startswith("\\\n", index):
                index += 2
                continue
            start = index
            if text[index] == "{":
                depth = 0
                while index < length:
                    if text[index] == "\\":
                        index += 2
                        continue
                    if text[index] == "{":
                        depth += 1
                    elif text[index] == "}":
                        depth -= 1
                        if depth == 0:
                            break
                    index += 1
                if index >= length:
                    raise Failure(f"{path}: unbalanced braces from offset {start}")
                words.append(("braced", text[start + 1:index]))
                index += 1
                continue
            word = []
            depth = 0
            while index < length:
                char = text[index]
                if char == "\\" and index + 1 < length:
                    word.append(text[index:index + 2])
                    index += 2
                    continue
                if char == "[":
                    depth += 1
                elif char == "]":
                    depth -= 1
                elif depth == 0 and char in " \t\n;":
                    break
                word.append(char)
                index += 1
            if depth != 0:
                raise Failure(f"{path}: unbalanced brackets from offset {start}")
            words.append(("bare", "".join(word)))
        if words:
            yield words


def substitute(value, values):
    def lookup(found):
        if found[1]:
            name = found[1]
            if name not in os.environ:
                raise Failure(f"settings: environment variable {name} not set")
            return os.environ[name]
        name = found[2]
        if name not in values:
            raise Failure(f"settings value missing: {name}")
        return substitute(values[name][1], values) if values[name][0] == "bare" else values[name][1]
    return re.sub(r"\$(?:::env\((\w+)\)|(\w+))", lookup, value)


def read_settings(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"no settings file {path}")
    files = [path]
    base = path.parent / "settings.tcl"
    if base.is_file() and base.resolve() != path.resolve():
        files.insert(0, base)
    values = {}
    for name in files:
        for words in tcl_commands(name.read_text(), name):
            if words[0] == ("bare", "set") and len(words) == 3:
                values[words[1][1]] = words[2]
    return Settings(values, files)


class Settings:
    def __init__(self, values, files):
        self.values = values
        self.files = files
        self.core_x = self.number("core_x")
        self.core_y = self.number("core_y")
        self.core_width = self.number("core_sites") * self.number("site_width")
        self.core_height = self.number("core_rows") * self.number("row_height")

    def raw(self, name):
        if name not in self.values:
            raise Failure(f"settings value missing: {name} (read {', '.join(map(str, self.files))})")
        return self.values[name][1]

    def number(self, name):
        text = substitute(self.raw(name), self.values)
        try:
            return float(text)
        except ValueError:
            raise Failure(f"settings value {name} is not a number: {text}") from None

    def text(self, name):
        return substitute(self.raw(name), self.values)

    def table(self, name, width):
        rows = []
        for line in self.raw(name).splitlines():
            line = line.split("#", 1)[0]
            if not line.strip():
                continue
            fields = line.split()
            if len(fields) != width:
                raise Failure(f"settings {name}: expected {width} fields: {line.strip()}")
            rows.append(fields)
        if not rows:
            raise Failure(f"settings value {name} is empty")
        return rows

    def regions(self):
        return {name: tuple(map(float, box)) for name, *box in self.table("regions", 5)}

    def pin_sides(self):
        sides = []
        for edge, low, high, patterns in tcl_list_rows(self.raw("pin_sides"), 4, "pin_sides"):
            sides.append((edge, float(low), float(high), patterns.split()))
        return sides

    def pairs(self, name):
        fields = tcl_words(self.raw(name), name)
        if not fields or len(fields) % 2:
            raise Failure(f"settings value {name} is not a list of pairs")
        return dict(zip(fields[0::2], fields[1::2]))


def tcl_words(text, name):
    return [value for kind, value in next(tcl_commands("x " + text.replace("\n", " "), name))[1:]]


def tcl_list_rows(text, width, name):
    words = tcl_words(text, name)
    if not words or len(words) % width:
        raise Failure(f"settings {name}: {len(words)} words, not rows of {width}")
    return [words[index:index + width] for index in range(0, len(words), width)]


# ----------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------

def read_lef(path, masters):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"no LEF file {path}")
    macro = pin = None
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "MACRO":
            macro = {"size": None, "pins": {}, "directions": {}}
            masters[fields[1]] = macro
        elif macro is None:
            continue
        elif fields[0] == "SIZE":
            macro["size"] = (float(fields[1]), float(fields[3]))
        elif fields[0] == "PIN":
            pin = fields[1]
        elif fields[0] == "DIRECTION" and pin:
            macro["directions"][pin] = fields[1]
        elif fields[0] == "RECT" and pin and pin not in macro["pins"]:
            x0, y0, x1, y1 = map(float, fields[1:5])
            macro["pins"][pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
        elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
            pin = None


def read_libraries(settings):
    masters = {}
    read_lef(settings.text("cell_lef"), masters)
    placement = settings.table("macro_placement", 5)
    for master in sorted({row[1] for row in placement}):
        read_lef(Path(settings.text("kit_dir")) / "sg13g2_sram" / "lef" / f"{master}.lef", masters)
        if masters.get(master, {}).get("size") is None:
            raise Failure(f"no SIZE for {master} in its LEF")
    return masters


def memory_boxes(settings, masters):
    boxes = {}
    for instance, master, side, y, orient in settings.table("macro_placement", 5):
        width, height = masters[master]["size"]
        if side == "west":
            x = 0.0
        elif side == "east":
            x = settings.core_width - width
        elif side == "strip":
            x = settings.core_width - settings.number("east_strip") - width
        else:
            raise Failure(f"macro_placement: unknown side {side} for {instance}")
        y = settings.core_height - height if y == "top" else float(y)
        boxes[instance] = (x, y, x + width, y + height)
    return boxes


# Short names of the memories as the floorplan names them
MEMORY_NAMES = {
    "u_fib_list0": "F0", "u_fib_list1": "F1", "u_up_list0": "U0", "u_up_list1": "U1",
    "g_lane[0].u_coef_ram": "K0", "u_cand_ram0": "C0", "u_cand_ram1": "C1",
    "u_cand_ram2": "C2", "u_cand_ram3": "C3", "u_owner_ram": "O",
}


# ----------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------

def expand(expression, widths, where):
    bits = []
    text = expression.strip()
    if text.startswith("{"):
        if not text.endswith("}"):
            raise Failure(f"{where}: unclosed concatenation")
        text = text[1:-1]
    for part in split_top(text):
        part = part.strip()
        if not part:
            continue
        if re.fullmatch(r"\d*'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+", part):
            continue
        found = re.fullmatch(r"(?:\\(\S+)|([A-Za-z_][A-Za-z_0-9$]*))\s*(?:\[(\d+)(?::(\d+))?\])?", part)
        if not found:
            raise Failure(f"{where}: cannot read connection {part}")
        name = found[1] or found[2]
        if found[3] is None:
            if name in widths and widths[name] is not None:
                high, low = widths[name]
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
            else:
                bits.append(name)
        elif found[4] is None:
            bits.append(f"{name}[{found[3]}]")
        else:
            high, low = int(found[3]), int(found[4])
            step = -1 if high >= low else 1
            bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
    return bits


def split_top(text):
    parts, depth, start = [], 0, 0
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = re.compile(r"\s").search(text, index)
            index = end.end() if end else len(text)
            continue
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
        index += 1
    parts.append(text[start:])
    return parts


def read_netlist(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"no netlist {path}")
    widths = {}
    ports = []
    instances = {}
    current = None
    header = False
    in_comment = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{number}"
        if in_comment:
            if "*/" in line:
                in_comment = False
                line = line.split("*/", 1)[1]
            else:
                continue
        line = re.sub(r"/\*.*?\*/", "", line)
        if "/*" in line:
            line, in_comment = line.split("/*", 1)[0], True
        line = re.sub(r"//.*", "", line)
        stripped = line.strip()
        if not stripped:
            continue
        if header:
            header = not stripped.endswith(");")
            continue
        if current is not None:
            if stripped == ");":
                current = None
                continue
            found = re.fullmatch(r"\.(\w+)\((.*)\),?", stripped)
            if not found:
                raise Failure(f"{where}: cannot read pin connection: {stripped}")
            instances[current][1][found[1]] = expand(found[2], widths, where)
            continue
        if stripped.startswith("module "):
            header = not stripped.endswith(");")
            continue
        if stripped == "endmodule":
            continue
        found = re.fullmatch(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(?:\\(\S+)|(\w+))\s*;", stripped)
        if found:
            name = found[4] or found[5]
            widths[name] = (int(found[2]), int(found[3])) if found[2] else None
            if found[1] != "wire":
                ports.append(name)
            continue
        found = re.fullmatch(r"(\w+)\s+(?:\\(\S+)|(\w+))\s*\(", stripped)
        if found:
            current = found[2] or found[3]
            if current in instances:
                raise Failure(f"{where}: instance {current} appears twice")
            instances[current] = (found[1], {})
            continue
        raise Failure(f"{where}: cannot read line: {stripped[:100]}")
    if current is not None:
        raise Failure(f"{path}: instance {current} is not closed")
    if not instances:
        raise Failure(f"{path}: no instances")
    port_bits = [bit for name in ports for bit in expand(name, widths, str(path))]
    return instances, port_bits


def memories_of(instances, settings):
    masters = {row[1] for row in settings.table("macro_placement", 5)}
    found = {name: master for name, (master, pins) in instances.items() if master in masters}
    if not found:
        raise Failure("no memory instances in the netlist (masters " + ", ".join(sorted(masters)) + ")")
    for instance, master, *rest in settings.table("macro_placement", 5):
        leaf = f"{instance}.u_macro"
        if found.get(leaf) != master:
            raise Failure(f"memory {leaf} ({master}) of macro_placement not in the netlist")
    return found


# ----------------------------------------------------------------
# Groups
# ----------------------------------------------------------------

def port_channels(settings, regions):
    channels = {}
    for edge, low, high, patterns in settings.pin_sides():
        if edge in PORT_CHANNELS:
            channel = PORT_CHANNELS[edge]
        else:
            middle = (low + high) / 2
            west = regions["corridor"][0]
            inside = [name for name, (x0, y0, x1, y1) in regions.items()
                      if name not in ("corridor", "foot") and y0 <= middle <= y1
                      and ((edge == "left") == (x1 <= west))]
            if len(inside) != 1:
                raise Failure(f"pin_sides {edge} {low} {high}: no single channel holds the span")
            channel = inside[0]
        for pattern in patterns:
            channels[pattern] = (f"ports.{edge}", channel)
    return channels


def port_group(bit, channels):
    for pattern, value in channels.items():
        if re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), bit):
            return value
    return None


def build_nets(instances, port_bits):
    nets = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, bits in pins.items():
            for bit in bits:
                nets[bit].append((name, pin))
    for bit in port_bits:
        nets[bit].append(("PORT", bit))
    return nets


def trunk_nets(instances, nets, masters):
    # Follow each root through top-level buffers and inverters, and
    # through the scan bypass mux behind each reset synchronizer.
    roots = {}
    for trunk, (kind, name) in TRUNKS:
        if kind == "port":
            if name not in nets:
                raise Failure(f"trunk {trunk}: no port {name}")
            roots[trunk] = name
        else:
            flops = [instance for instance in instances if instance.startswith(name)]
            if len(flops) != 1:
                raise Failure(f"trunk {trunk}: {len(flops)} flops named {name}")
            outputs = [bit for pin, bits in instances[flops[0]][1].items() if pin.startswith("Q") for bit in bits]
            if len(outputs) != 1:
                raise Failure(f"trunk {trunk}: {flops[0]} has no single output")
            roots[trunk] = outputs[0]
    members = {}
    cells = {}
    for trunk, root in roots.items():
        tree = {root}
        pending = [root]
        while pending:
            net = pending.pop()
            for instance, pin in nets[net]:
                if instance == "PORT" or not re.fullmatch(r"_\d+_", instance):
                    continue
                master = instances[instance][0]
                if not re.match(r"sg13g2_(buf|inv|mux2|clkbuf|dlygate)", master):
                    continue
                directions = masters.get(master, {}).get("directions", {})
                if directions.get(pin) != "INPUT":
                    continue
                cells[instance] = trunk
                for other, bits in instances[instance][1].items():
                    if directions.get(other) == "OUTPUT":
                        for bit in bits:
                            if bit not in tree:
                                tree.add(bit)
                                pending.append(bit)
        for net in tree:
            members[net] = trunk
    return roots, members, cells


def tie_nets(instances):
    ties = {}
    for name, (master, pins) in instances.items():
        if re.match(r"sg13g2_tie(lo|hi)", master):
            for bits in pins.values():
                for bit in bits:
                    ties[bit] = master
    return ties


def assign_groups(instances, port_bits, nets, excluded, trunk_cells, channels, memories):
    compiled = [(re.compile(pattern), group, channel) for pattern, group, channel, reason in UNIT_MAP]
    groups = {}
    channel_of = {group: channel for pattern, group, channel, reason in UNIT_MAP}
    channel_of[DEFAULT_GROUP[0]] = DEFAULT_GROUP[1]
    unmatched = []
    for name, (master, pins) in instances.items():
        if name in trunk_cells:
            groups[name] = "trunk"
            continue
        for pattern, group, channel in compiled:
            if pattern.match(name):
                groups[name] = group
                break
        else:
            if re.match(r"sg13g2_tie(lo|hi)", master):
                groups[name] = "tie"
            else:
                unmatched.append(name)
    unmatched_ports = []
    for bit in port_bits:
        found = port_group(bit, channels)
        if found is None:
            unmatched_ports.append(bit)
            groups[("PORT", bit)] = DEFAULT_GROUP[0]
        else:
            groups[("PORT", bit)] = found[0]
            channel_of[found[0]] = found[1]

    # Unmatched cells go to a memory whose pin they reach, since they
    # drive or take its pins, or else by the groups their nets reach.
    placed_by = {}
    pending = list(unmatched)
    while pending:
        left = []
        for name in pending:
            votes = Counter()
            pins = Counter()
            for bits in instances[name][1].values():
                for bit in bits:
                    if bit in excluded:
                        continue
                    for other, pin in nets[bit]:
                        key = ("PORT", pin) if other == "PORT" else other
                        group = groups.get(key)
                        if other != name and group not in (None, "trunk", "tie"):
                            votes[group] += 1
                            if other in memories:
                                pins[group] += 1
            if pins:
                votes = pins
            if votes:
                best = max(votes.values())
                order = [group for pattern, group, channel, reason in UNIT_MAP] + sorted(votes)
                groups[name] = next(group for group in order if votes.get(group) == best)
                placed_by[name] = "memory" if pins else "neighbours"
            else:
                left.append(name)
        if len(left) == len(pending):
            for name in left:
                groups[name] = DEFAULT_GROUP[0]
                placed_by[name] = "default"
            break
        pending = left
    return groups, channel_of, unmatched, unmatched_ports, placed_by


def net_groups(nets, groups, excluded):
    joined = {}
    for net, pins in nets.items():
        if net in excluded:
            continue
        members = set()
        for instance, pin in pins:
            key = ("PORT", pin) if instance == "PORT" else instance
            members.add(groups[key])
        members.discard("trunk")
        members.discard("tie")
        if len(members) > 1:
            joined[net] = members
    return joined


def compress_names(names):
    numbers = sorted(int(name.strip("_")) for name in names if re.fullmatch(r"_\d+_", name))
    others = sorted(name for name in names if not re.fullmatch(r"_\d+_", name))
    spans = []
    for number in numbers:
        if spans and number == spans[-1][1] + 1:
            spans[-1][1] = number
        else:
            spans.append([number, number])
    text = [f"_{low}_" if low == high else f"_{low}_.._{high}_" for low, high in spans]
    return ", ".join(text + others)


# ----------------------------------------------------------------
# Netlist mode
# ----------------------------------------------------------------

def print_table(title, rows, total_label="total"):
    print(title)
    if not rows:
        print("  (none)")
        print()
        return
    width = max(len(label) for label, count in rows)
    width = max(width, len(total_label))
    for label, count in rows:
        print(f"  {label:<{width}}  {count:>5}")
    print(f"  {total_label:<{width}}  {sum(count for label, count in rows):>5}")
    print()


def side_label(groups, order):
    return "+".join(sorted(groups, key=lambda group: (order.get(group, 99), group)))


def netlist_mode(settings_path, netlist_path):
    settings = read_settings(settings_path)
    regions = settings.regions()
    for name in ("A1", "A2", "A3", "B1", "BK0", "BK1", "B3", "foot", "corridor"):
        if name not in regions:
            raise Failure(f"settings regions: no region {name}")
    masters = read_libraries(settings)
    instances, port_bits = read_netlist(netlist_path)
    unknown = sorted({master for master, pins in instances.values() if master not in masters})
    if unknown:
        raise Failure(f"{netlist_path}: masters not in the LEF files: {', '.join(unknown[:5])}")
    memories = memories_of(instances, settings)
    nets = build_nets(instances, port_bits)
    roots, trunk_members, trunk_cells = trunk_nets(instances, nets, masters)
    ties = tie_nets(instances)
    excluded = set(trunk_members) | set(ties)
    channels = port_channels(settings, regions)
    groups, channel_of, unmatched, unmatched_ports, placed_by = assign_groups(
        instances, port_bits, nets, excluded, trunk_cells, channels, memories)
    joined = net_groups(nets, groups, excluded)
    order = {group: index for index, (pattern, group, channel, reason) in enumerate(UNIT_MAP)}

    print(f"netlist {netlist_path}: {len(instances)} instances, {len(memories)} memories, "
          f"{len(nets)} nets, {len(port_bits)} port bits")
    print(f"settings {', '.join(map(str, settings.files))}")
    print()

    # Names without a group
    trunk_names = list(trunk_cells)
    tie_names = [name for name, group in groups.items() if group == "tie"]
    print(f"names that matched no unit: {len(unmatched) + len(trunk_names) + len(tie_names)} cells, "
          f"{len(unmatched_ports)} port bits")
    print(f"  trunk buffers and bypass muxes ({len(trunk_names)}): {compress_names(trunk_names)}")
    print(f"  tie cells ({len(tie_names)}): {compress_names(tie_names)}")
    by_group = defaultdict(list)
    for name in unmatched:
        by_group[(groups[name], placed_by[name])].append(name)
    for (group, how), names in sorted(by_group.items(), key=lambda item: -len(item[1])):
        rule = {"memory": "they reach its memory's pins", "neighbours": "most of their nets reach it",
                "default": "default group, no net reaches a unit"}[how]
        print(f"  {group} ({channel_of[group]}), {rule} ({len(names)}): {compress_names(names)}")
    for bit in unmatched_ports:
        print(f"  port {bit}: default group {DEFAULT_GROUP[0]} ({DEFAULT_GROUP[1]})")
    print()

    # Cross-sections
    variant = dict(channel_of, **{"window.core": "A3"})
    totals = {}
    for section, above, below in SECTIONS:
        rows = section_rows(joined, channel_of, above, below, order)
        totals[section] = (sum(rows.values()), sum(section_rows(joined, variant, above, below, order).values()))
        print_table(f"{section}: {above} above, {below} below",
                    sorted(rows.items(), key=lambda item: (-item[1], item[0])))

    # Window split
    window = [name for name in instances if name.startswith("u_window.")]
    sides = Counter(groups[name] for name in window)
    unnamed = sum(1 for name in window if groups[name] == "window.core" and re.search(r"\._\d+_$", name))
    print(f"u_window by name: {sides['window.fibre']} fibre side, {sides['window.upstream']} upstream side, "
          f"{sides['window.core']} core, of which {unnamed} unnamed cells that no name puts on a side")
    rows = Counter()
    for net, members in joined.items():
        if members & {"window.fibre", "window.upstream", "window.core"}:
            for group in LIST_GROUPS:
                if group in members:
                    rows[f"u_window | {group}"] += 1
    print_table("nets between u_window and each list memory (wrapper and memory)", sorted(rows.items()))

    # Registers to the lane
    rows = Counter()
    for net, members in joined.items():
        if members & REGISTER_GROUPS and members & LANE_GROUPS:
            rows[f"{side_label(members & REGISTER_GROUPS, order)} | {side_label(members & LANE_GROUPS, order)}"] += 1
    print_table("registers to lane and K0: nets between u_regs/u_ring and g_lane[0]", sorted(rows.items()))

    # Trunks
    print("trunks through the corridor, one net each, not in the tables above")
    print(f"  {'trunk':<11} {'root':<20} {'nets':>4} {'pins':>5}  channels reached")
    for trunk, (kind, root) in TRUNKS:
        tree = [net for net, owner in trunk_members.items() if owner == trunk]
        pins = [(instance, pin) for net in tree for instance, pin in nets[net]]
        reached = set()
        for instance, pin in pins:
            group = groups[("PORT", pin) if instance == "PORT" else instance]
            if group not in ("trunk", "tie"):
                reached.add(channel_of[group])
        print(f"  {trunk:<11} {root:<20} {len(tree):>4} {len(pins):>5}  {' '.join(sorted(reached))}")
    print(f"  {'total':<11} {'':<20} {len(TRUNKS):>4}")
    print(f"  ties: {len(ties)} nets ({', '.join(sorted(ties))}) not counted, because the flow gives the")
    print("  memories' tied pins tie cells of their own")
    print()

    # Summary
    print("summary (nets; window core in A3 instead of A1 in the last column)")
    print(f"  {'section':<21} {'nets':>5} {'with trunks':>12} {'core in A3':>11}")
    for section, above, below in SECTIONS:
        total, moved = totals[section]
        print(f"  {section:<21} {total:>5} {total + len(TRUNKS):>12} {moved:>11}")


def section_rows(joined, channel_of, above, below, order):
    above, below = set(above.split()), set(below.split())
    rows = Counter()
    for net, members in joined.items():
        up = {group for group in members if channel_of[group] in above}
        down = {group for group in members if channel_of[group] in below}
        if up and down:
            rows[f"{side_label(up, order)} | {side_label(down, order)}"] += 1
    return rows


# ----------------------------------------------------------------
# DEF
# ----------------------------------------------------------------

def def_statements(lines, start, end_marker, path):
    statement = []
    for index in range(start, len(lines)):
        line = lines[index].strip()
        if line.startswith(end_marker):
            if statement:
                raise Failure(f"{path}:{index + 1}: statement not closed before {end_marker}")
            return index
        if not line or line.startswith("#"):
            continue
        statement.append(line)
        if line.endswith(";"):
            yield " ".join(statement)
            statement = []
    raise Failure(f"{path}: no {end_marker}")


def unescape(name):
    return name.replace("\\", "")


ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def transform(point, size, orient):
    x, y = point
    width, height = size
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def read_def(path, masters):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"no DEF {path}")
    lines = path.read_text().splitlines()
    units = None
    sections = {}
    for index, line in enumerate(lines):
        found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+) ;", line)
        if found:
            units = int(found[1])
        found = re.match(r"(COMPONENTS|PINS|NETS) (\d+) ;", line)
        if found:
            sections[found[1]] = (index + 1, int(found[2]))
    if units is None:
        raise Failure(f"{path}: no UNITS DISTANCE MICRONS")
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in sections:
            raise Failure(f"{path}: no {name} section")

    components = {}
    start, count = sections["COMPONENTS"]
    for statement in def_statements(lines, start, "END COMPONENTS", path):
        found = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not found or found[6] not in ORIENTS:
            raise Failure(f"{path}: component not placed or not read: {statement[:100]}")
        master = found[2]
        if master not in masters or masters[master]["size"] is None:
            raise Failure(f"{path}: master {master} of {found[1]} not in the LEF files")
        components[unescape(found[1])] = (master, int(found[4]) / units, int(found[5]) / units, found[6])
    if len(components) != count:
        raise Failure(f"{path}: {len(components)} components read, header says {count}")

    ports = {}
    start, count = sections["PINS"]
    read = 0
    for statement in def_statements(lines, start, "END PINS", path):
        read += 1
        found = re.match(r"- (\S+) \+ NET (\S+)", statement)
        if not found:
            raise Failure(f"{path}: pin not read: {statement[:100]}")
        if "+ SPECIAL" in statement or re.search(r"\+ USE (POWER|GROUND)", statement):
            continue
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        if not placed:
            raise Failure(f"{path}: pin {found[1]} is not placed")
        ports[unescape(found[1])] = (int(placed[2]) / units, int(placed[3]) / units)
    if read != count:
        raise Failure(f"{path}: {read} pins read, header says {count}")

    nets = {}
    start, count = sections["NETS"]
    for statement in def_statements(lines, start, "END NETS", path):
        found = re.match(r"- (\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)", statement)
        if not found:
            raise Failure(f"{path}: net not read: {statement[:100]}")
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", found[2])
        nets[unescape(found[1])] = [(unescape(owner), unescape(pin)) for owner, pin in pins]
    if len(nets) != count:
        raise Failure(f"{path}: {len(nets)} nets read, header says {count}")
    return components, ports, nets


# ----------------------------------------------------------------
# Placed mode
# ----------------------------------------------------------------

def pin_point(owner, pin, components, ports, masters, memories, path):
    if owner == "PIN":
        if pin not in ports:
            raise Failure(f"{path}: net pin PIN {pin} has no placed pin")
        return ports[pin]
    if owner not in components:
        raise Failure(f"{path}: net names component {owner}, which is not in COMPONENTS")
    master, x, y, orient = components[owner]
    macro = masters[master]
    size = macro["size"]
    if master in memories:
        if pin not in macro["pins"]:
            raise Failure(f"{path}: {owner} has no pin {pin} in the LEF of {master}")
        dx, dy = transform(macro["pins"][pin], size, orient)
    else:
        width, height = size if orient in ("N", "S", "FN", "FS") else size[::-1]
        dx, dy = width / 2, height / 2
    return x + dx, y + dy


def free_widths(boxes, low, high, core_width):
    edges = sorted({low, high} | {y for box in boxes.values() for y in (box[1], box[3]) if low < y < high})
    spans = []
    for bottom, top in zip(edges, edges[1:]):
        middle = (bottom + top) / 2
        intervals = sorted((box[0], box[2]) for box in boxes.values() if box[1] < middle < box[3])
        covered, reach = 0.0, None
        for x0, x1 in intervals:
            if reach is None or x0 > reach:
                covered += x1 - x0
                reach = x1
            elif x1 > reach:
                covered += x1 - reach
                reach = x1
        spans.append((core_width - covered, bottom, top))
    return spans


def placed_mode(settings_path, def_path):
    settings = read_settings(settings_path)
    regions = settings.regions()
    if "corridor" not in regions:
        raise Failure("settings regions: no corridor")
    masters = read_libraries(settings)
    boxes = memory_boxes(settings, masters)
    pitch = settings.number("track_x_pitch")
    layers = settings.pairs("margin_layers").get("vertical", "").split()
    if not layers:
        raise Failure("settings margin_layers: no vertical layers")
    adjustments = {layer: float(value) for layer, value in settings.pairs("route_adjustments").items()}
    for layer in layers:
        if layer not in adjustments:
            raise Failure(f"settings route_adjustments: no value for {layer}")
    components, ports, nets = read_def(def_path, masters)

    # Memories as placed must match the settings
    placement = settings.table("macro_placement", 5)
    for instance, master, *rest in placement:
        leaf = f"{instance}.u_macro"
        if leaf not in components or components[leaf][0] != master:
            raise Failure(f"{def_path}: memory {leaf} ({master}) not placed")
        x, y = components[leaf][1] - settings.core_x, components[leaf][2] - settings.core_y
        if abs(x - boxes[instance][0]) > 0.01 or abs(y - boxes[instance][1]) > 0.01:
            raise Failure(f"{def_path}: {leaf} at {x:.2f} {y:.2f}, settings give "
                          f"{boxes[instance][0]:.2f} {boxes[instance][1]:.2f}")

    # Pins in core coordinates
    memories = {row[1] for row in placement}
    points = {}
    for net, pins in nets.items():
        points[net] = [(x - settings.core_x, y - settings.core_y) for x, y in
                       (pin_point(owner, pin, components, ports, masters, memories, def_path) for owner, pin in pins)]

    corridor = regions["corridor"]
    reach = {"west": (float("-inf"), corridor[2]), "east": (corridor[0], float("inf"))}

    bands = []
    names = {MEMORY_NAMES.get(instance, instance): instance for instance, *rest in placement}
    side = {instance: ("west" if where == "west" else "east") for instance, master, where, *rest in placement}

    def span(*short):
        return min(boxes[names[name]][1] for name in short), max(boxes[names[name]][3] for name in short)

    bands.append(("C0-C3", "east", *span("C0", "C1", "C2", "C3")))
    bands.append(("F1-U0", "west", *span("F1", "U0")))
    for instance, *rest in placement:
        bands.append((MEMORY_NAMES.get(instance, instance), side[instance], boxes[instance][1], boxes[instance][3]))

    print(f"placed layout {def_path}: {len(components)} components, {len(ports)} signal pins, {len(nets)} nets")
    print(f"settings {', '.join(map(str, settings.files))}")
    print(f"vertical layers {' '.join(layers)} at {pitch} um; router adjustments "
          + ", ".join(f"{layer} {adjustments[layer]:.2f}" for layer in layers))
    print()
    print(f"{'':<7} {'':<4} {'':>15} {'':>16} {'':>8} {'tracks':>12}  {'column nets':>20}  {'all nets':>14}")
    header = (f"{'band':<7} {'col':<4} {'y (core um)':>15} {'binding y':>16} {'free um':>8} {'all':>5} {'adj':>6}  "
              f"{'nets':>5} {'share':>6} {'adj':>7}  {'nets':>5} {'adj':>8}")
    print(header)
    print("-" * len(header))
    for name, column, low, high in bands:
        spans = free_widths(boxes, low, high, settings.core_width)
        width = min(free for free, bottom, top in spans)
        binding = [(bottom, top) for free, bottom, top in spans if abs(free - width) < 1e-6]
        per_layer = int(width / pitch + 1e-6)
        tracks = per_layer * len(layers)
        adjusted = sum(int(per_layer * (1 - adjustments[layer]) + 1e-6) for layer in layers)
        column_nets = all_nets = 0
        x0, x1 = reach[column]
        for net, where in points.items():
            if any(y > high for x, y in where) and any(y < low for x, y in where):
                all_nets += 1
                if any(x0 <= x <= x1 for x, y in where):
                    column_nets += 1
        first = binding[0]
        more = "+" if len(binding) > 1 else " "
        print(f"{name:<7} {column:<4} {low:7.2f}-{high:<7.2f} {first[0]:7.2f}-{first[1]:<7.2f}{more} {width:8.2f} "
              f"{tracks:>5} {adjusted:>6}  {column_nets:>5} {100 * column_nets / tracks:5.1f}% "
              f"{100 * column_nets / adjusted:6.1f}%  {all_nets:>5} {100 * all_nets / adjusted:7.1f}%")
    print()
    print("column nets have at least one pin above the band, one below it and one in the band's column or")
    print(f"the corridor (x < {corridor[2]:.2f} west, x > {corridor[0]:.2f} east, core um); all nets drop the last rule.")
    print("Cell pins are taken at the cell's centre, memory pins at their LEF shapes, ports at their placed")
    print("point; pins within the band's height count on neither side. free um is the core's width less the")
    print("memories at the band's narrowest height (+: at more than one height), tracks are free um over the")
    print("pitch on each vertical layer, adj after the router's layer adjustments, and shares are nets over")
    print("tracks (all nets over adj).")


# ----------------------------------------------------------------
# Self-check
# ----------------------------------------------------------------

def selfcheck(settings_path, netlist_path, def_path, folder):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    script = Path(__file__).resolve()

    # Netlist without memories
    text = Path(netlist_path).read_text()
    bad_netlist = folder / "no_memories.v"
    kept = []
    skipping = False
    for line in text.splitlines():
        if re.match(r"^  RM_IHPSG13_\S+ ", line):
            skipping = True
        if not skipping:
            kept.append(line)
        elif line.strip() == ");":
            skipping = False
    bad_netlist.write_text("\n".join(kept) + "\n")

    # DEF without its NETS section
    bad_def = folder / "no_nets.def"
    kept = []
    skipping = False
    for line in Path(def_path).read_text().splitlines():
        if re.match(r"^NETS \d+ ;", line):
            skipping = True
        if not skipping:
            kept.append(line)
        elif line.startswith("END NETS"):
            skipping = False
    bad_def.write_text("\n".join(kept) + "\n")

    passed = failed = 0
    for mode, settings, bad in (("netlist", settings_path, bad_netlist), ("placed", settings_path, bad_def)):
        run = subprocess.run([sys.executable, str(script), mode, str(settings), str(bad)],
                             capture_output=True, text=True)
        message = (run.stderr or run.stdout).strip().splitlines()
        shown = message[-1] if message else "(no message)"
        if run.returncode == 1 and message:
            passed += 1
            print(f"{mode} mode on {bad}: exit 1 as required: {shown}")
        else:
            failed += 1
            print(f"{mode} mode on {bad}: exit {run.returncode}, required 1 with a message: {shown}")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


def main():
    usage = __doc__.split("\n\n")[1]
    try:
        if len(sys.argv) == 4 and sys.argv[1] == "netlist":
            netlist_mode(sys.argv[2], sys.argv[3])
        elif len(sys.argv) == 4 and sys.argv[1] == "placed":
            placed_mode(sys.argv[2], sys.argv[3])
        elif len(sys.argv) == 6 and sys.argv[1] == "selfcheck":
            return selfcheck(*sys.argv[2:])
        else:
            print(usage, file=sys.stderr)
            return 1
    except Failure as failure:
        print(f"cross_sections: {failure}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
