#!/usr/bin/env python3
# ----------------------------------------------------------------
# capture_patterns.py: scan capture patterns, sticky bit and gated registers
# ----------------------------------------------------------------

import argparse
import os
import random
import re
import sys
from collections import deque

# The shift check's netlist reader, imported without leaving bytecode
# in its folder
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan_shift"))
import scan_chains  # noqa: E402
from scan_chains import NetlistError, plain_name  # noqa: E402

STICKY = r"u_resolver\.overflow_sticky_register.*"
DATA_BIT_1 = r"u_regs\.access_data\[1\].*"

# Registers behind the set and the STATUS write strobe, by RTL name.
# Synthesis flattens bank_flags[1:0][11:1], so the window overflow flag
# (bit 1) of bank b is bit 11 b.
SET_STATE = (r"u_resolver\.state\[(\d+)\].*", 3)
SET_BANK = r"u_resolver\.bank(\$.*)?"
SET_FLAGS = (r"u_resolver\.bank_flags\[0\](\$.*)?", r"u_resolver\.bank_flags\[11\](\$.*)?")
STROBE_STATE = (r"u_regs\.state\[(\d+)\].*", 3)
STROBE_WRITE = r"u_regs\.access_write(\$.*)?"
STROBE_ADDRESS = (r"u_regs\.access_address\[(\d+)\].*", 6)

# RTL encodings
STATE_TRAILER = 3
STATE_REGISTER = 1
ADDRESS_STATUS = 0x00

CAPTURE_CLOCK = "clk"
NEIGHBOURS = 2
FILL_SEEDS = 64
SEARCH_BUDGET = 200000

# Ports as the testbench holds them at the capture pulse: test mode,
# resets released, every functional input low
CAPTURE_PORTS = {"scan_en": 0, "scan_mode": 1, "rst_n": 1, "ring_rst_n": 1,
                 "up_valid": 0, "fib_valid": 0, "match_ready": 0, "ring_in_frame": 0}
ZERO_BUSES = {"up_data": 48, "fib_data": 48, "ring_in_data": 8}

# Case: name, set, write strobe, write data bit 1, register before the
# pulse, and the bank whose flag sets it (one case each). None leaves a
# signal free.
CASES = [
    ("set",            1, 0, None, 0, 0),
    ("clear",          0, 1, 1,    1, None),
    ("keep",           0, 0, None, 1, None),
    ("keep_write",     0, 1, 0,    1, None),
    ("set_over_clear", 1, 1, 1,    1, 1),
]


def sticky_rule(set_bit, strobe, data_1, held):
    return int(set_bit or (held and not (strobe and data_1)))


# Cases of a register behind a clock gate: name, gate enable, register
# before the pulse, and its next state. A closed gate must hold a
# register whose next state differs.
GATED_CASES = [
    ("gate_open_1",  1, 0, 1),
    ("gate_open_0",  1, 1, 0),
    ("gate_closed",  0, 1, 0),
]


# ----------------------------------------------------------------
# Cell functions from the kit's Liberty file
# ----------------------------------------------------------------

GROUP = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;")
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


class Cell:
    def __init__(self, name):
        self.name = name
        self.functions = {}
        self.register = None
        self.gate = None
        self.test_pins = []


def parse_function(text):
    items = []
    position = 0
    text = text.strip()
    while position < len(text):
        found = FUNCTION_TOKEN.match(text, position)
        if not found:
            raise NetlistError(f"unparsed function {text}")
        items.append(found.group(1))
        position = found.end()
    index = 0

    def peek():
        return items[index] if index < len(items) else None

    def take():
        nonlocal index
        index += 1
        return items[index - 1]

    def primary():
        item = take()
        if item == "(":
            node = either()
            if take() != ")":
                raise NetlistError(f"unbalanced function {text}")
        elif item == "!":
            node = ("not", primary())
        elif item in ("0", "1"):
            node = ("const", int(item))
        elif re.match(r"[A-Za-z_]", item):
            node = ("pin", item)
        else:
            raise NetlistError(f"unexpected {item} in function {text}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def both():
        node = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    node = either()
    if index != len(items):
        raise NetlistError(f"unparsed function {text}")
    return node


def function_pins(node):
    if node[0] == "pin":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(function_pins(child) for child in node[1:]))


def evaluate(node, value):
    """Three-valued: 0, 1 or None for unknown."""
    kind = node[0]
    if kind == "const":
        return node[1]
    if kind == "pin":
        return value(node[1])
    if kind == "not":
        result = evaluate(node[1], value)
        return None if result is None else 1 - result
    left = evaluate(node[1], value)
    if kind == "and" and left == 0:
        return 0
    if kind == "or" and left == 1:
        return 1
    right = evaluate(node[2], value)
    if kind == "and":
        return 0 if right == 0 else (1 if left == right == 1 else None)
    if kind == "or":
        return 1 if right == 1 else (0 if left == right == 0 else None)
    return None if left is None or right is None else left ^ right


def read_liberty(path):
    cells = {}
    stack = []
    with open(path) as handle:
        for line in handle:
            group = GROUP.match(line)
            opens = line.count("{")
            if group:
                stack.append((group.group(1), group.group(2).strip().strip('"'), {}, []))
                opens -= 1
            stack.extend(("", "", {}, []) for _ in range(opens))
            attribute = None if group else ATTRIBUTE.match(line)
            if attribute and stack:
                stack[-1][2][attribute.group(1)] = attribute.group(2).strip('"')
            for _ in range(line.count("}")):
                item = stack.pop()
                if item[0] == "cell":
                    cells[item[1]] = cell_from_group(item)
                elif item[0] in ("pin", "ff") and stack:
                    stack[-1][3].append(item)
    if not cells:
        raise NetlistError(f"no cells in {path}")
    return cells


def cell_from_group(group):
    _, name, attributes, children = group
    cell = Cell(name)
    clock = output = None
    enables = []
    for kind, pin, pin_attributes, _ in children:
        if kind == "ff":
            stored, inverse = (part.strip() for part in pin.split(","))
            cell.register = {
                "stored": stored,
                "inverse": inverse,
                "next": parse_function(pin_attributes["next_state"]),
                "clock": pin_attributes["clocked_on"].strip(),
                "clear": parse_function(pin_attributes["clear"]) if "clear" in pin_attributes else None,
                "preset": parse_function(pin_attributes["preset"]) if "preset" in pin_attributes else None,
            }
            continue
        if pin_attributes.get("direction") == "output" and "function" in pin_attributes:
            cell.functions[pin] = parse_function(pin_attributes["function"])
        if pin_attributes.get("clock_gate_clock_pin") == "true":
            clock = pin
        if pin_attributes.get("clock_gate_out_pin") == "true":
            output = pin
        if "true" in (pin_attributes.get("clock_gate_enable_pin"), pin_attributes.get("clock_gate_test_pin")):
            enables.append(pin)
        if pin_attributes.get("clock_gate_test_pin") == "true":
            cell.test_pins.append(pin)
    if "clock_gating_integrated_cell" in attributes:
        if clock is None or output is None or not enables:
            raise NetlistError(f"clock gate {name} without clock, output or enable pins")
        cell.gate = (clock, enables, output)
    return cell


# ----------------------------------------------------------------
# Netlist logic
# ----------------------------------------------------------------

class Logic:
    def __init__(self, design, cells, ports):
        self.design = design
        self.cells = cells
        self.ports = ports
        self.state = {}
        self.memo = {}

    def load(self, state):
        self.state = state
        self.memo = {}

    def cell(self, instance):
        return self.cells.get(self.design.master(instance))

    def pin_value(self, instance, pin):
        return self.net_value(self.design.net(instance, pin))

    def net_value(self, net):
        if net is None:
            return None
        if net.startswith("const:"):
            digit = net[-1]
            return int(digit) if digit in "01" else None
        if net not in self.memo:
            self.memo[net] = self.driven_value(net)
        return self.memo[net]

    def driven_value(self, net):
        for port in self.design.port_of.get(net, []):
            if self.design.ports[port] == "input":
                return self.ports.get(port)
        drivers = self.design.drivers.get(net, [])
        if len(drivers) != 1:
            return None
        instance, pin = drivers[0]
        cell = self.cell(instance)
        if cell is None or pin not in cell.functions:
            return None
        function = cell.functions[pin]
        if cell.register and function[0] == "pin" and function[1] in (cell.register["stored"],
                                                                       cell.register["inverse"]):
            held = self.state.get(instance)
            if held is None or function[1] == cell.register["stored"]:
                return held
            return 1 - held
        return evaluate(function, lambda input_pin: self.pin_value(instance, input_pin))

    def source(self, net):
        """The register, port or other end that drives a net, and its kind."""
        for port in self.design.port_of.get(net, []):
            if self.design.ports[port] == "input":
                return "port", port
        drivers = self.design.drivers.get(net, [])
        if len(drivers) != 1:
            return "open", net
        instance, pin = drivers[0]
        cell = self.cell(instance)
        if cell is None or pin not in cell.functions:
            return "other", instance
        if cell.register:
            return "register", instance
        return "cell", instance

    def cone(self, nets):
        """Registers and other ends behind nets, nearest first."""
        registers = []
        ends = []
        seen = set()
        queue = deque(nets)
        while queue:
            net = queue.popleft()
            if net is None or net in seen:
                continue
            seen.add(net)
            if net.startswith("const:"):
                continue
            kind, name = self.source(net)
            if kind == "register":
                if name not in registers:
                    registers.append(name)
            elif kind == "cell":
                instance = name
                pin = self.design.drivers[net][0][1]
                for input_pin in sorted(function_pins(self.cell(instance).functions[pin])):
                    queue.append(self.design.net(instance, input_pin))
            elif f"{kind} {plain_name(name)}" not in ends:
                ends.append(f"{kind} {plain_name(name)}")
        return registers, ends

    def clock_path(self, register):
        """Clock port that reaches a register and the gates on the way."""
        cell = self.cell(register)
        net = self.design.net(register, cell.register["clock"])
        gates = []
        for _ in range(256):
            if net is None or net.startswith("const:"):
                return None, gates
            kind, name = self.source(net)
            if kind == "port":
                return name, gates
            drivers = self.design.drivers.get(net, [])
            if len(drivers) != 1:
                return None, gates
            instance, pin = drivers[0]
            driver = self.cell(instance)
            if driver is None:
                return None, gates
            if driver.gate and pin == driver.gate[2]:
                gates.append(instance)
                net = self.design.net(instance, driver.gate[0])
                continue
            function = driver.functions.get(pin)
            inputs = function_pins(function) if function else set()
            if len(inputs) != 1:
                return None, gates
            net = self.design.net(instance, inputs.pop())
        return None, gates

    def gate_enable(self, gate):
        values = [self.pin_value(gate, pin) for pin in self.cell(gate).gate[1]]
        if 1 in values:
            return 1
        return 0 if all(value == 0 for value in values) else None

    def clocked(self, register):
        port, gates = self.clock_path(register)
        if port is None:
            return None
        if port != CAPTURE_CLOCK:
            return 0
        enables = [self.gate_enable(gate) for gate in gates]
        if 0 in enables:
            return 0
        return None if None in enables else 1

    def captured(self, register):
        """The register's value after one capture pulse on clk."""
        model = self.cell(register).register
        value = lambda pin: self.pin_value(register, pin)  # noqa: E731
        clear = evaluate(model["clear"], value) if model["clear"] else 0
        preset = evaluate(model["preset"], value) if model["preset"] else 0
        if clear is None or preset is None:
            return None
        if clear or preset:
            return 0 if clear else 1
        held = self.state.get(register)
        clocked = self.clocked(register)
        if clocked == 0:
            return held
        following = evaluate(model["next"], value)
        if clocked is None:
            return following if following == held else None
        return following


# ----------------------------------------------------------------
# Sticky register and the registers of its rule
# ----------------------------------------------------------------

def find_register(design, pattern):
    found = [name for name in design.instances if re.fullmatch(pattern, plain_name(name))]
    if len(found) != 1:
        raise NetlistError(f"{len(found)} instances match {pattern}")
    return found[0]


def find_bus(design, pattern, width):
    """Registers of a bus, bit 0 first."""
    bits = {}
    for name in design.instances:
        found = re.fullmatch(pattern, plain_name(name))
        if found:
            bits.setdefault(int(found.group(1)), []).append(name)
    if sorted(bits) != list(range(width)) or any(len(names) != 1 for names in bits.values()):
        raise NetlistError(f"{pattern} matches bits {sorted(bits)}, not each of 0 to {width - 1} once")
    return [bits[bit][0] for bit in range(width)]


def equals(bits, value):
    node = None
    for index, bit in enumerate(bits):
        term = ("pin", bit) if value >> index & 1 else ("not", ("pin", bit))
        node = term if node is None else ("and", node, term)
    return node


def bus_label(bits):
    return re.sub(r"\[0\].*", f"[{len(bits) - 1}:0]", plain_name(bits[0]))


def driver_of(design, net):
    drivers = design.drivers.get(net, []) if net and not net.startswith("const:") else []
    return drivers[0][0] if len(drivers) == 1 else None


def rule_sources(design, logic, sticky):
    """Set and strobe as functions of the registers that the RTL names.

    D's cone must hold exactly these registers, the data bit and the
    sticky one, and no other end.
    """
    d_net = design.net(sticky, "D")
    logic.load({})
    constant = logic.net_value(d_net)
    if constant is not None:
        raise NetlistError(f"D of {plain_name(sticky)} is tied to {constant} (net {plain_name(str(d_net))})")

    state = find_bus(design, *SET_STATE)
    bank = find_register(design, SET_BANK)
    flags = [find_register(design, pattern) for pattern in SET_FLAGS]
    access_state = find_bus(design, *STROBE_STATE)
    access_write = find_register(design, STROBE_WRITE)
    address = find_bus(design, *STROBE_ADDRESS)
    data_register = find_register(design, DATA_BIT_1)

    flag = ("or", ("and", ("not", ("pin", bank)), ("pin", flags[0])), ("and", ("pin", bank), ("pin", flags[1])))
    set_function = ("and", equals(state, STATE_TRAILER), flag)
    strobe_function = ("and", ("and", equals(access_state, STATE_REGISTER), ("pin", access_write)),
                       equals(address, ADDRESS_STATUS))

    named = {sticky, data_register, bank, access_write, *state, *flags, *access_state, *address}
    support, ends = logic.cone([d_net])
    if ends:
        raise NetlistError(f"D of {plain_name(sticky)} depends on {', '.join(ends)}, which the rule does not name")
    extra = [plain_name(name) for name in support if name not in named]
    missing = sorted(plain_name(name) for name in named - set(support))
    if extra or missing:
        raise NetlistError(f"D of {plain_name(sticky)}: registers outside the rule "
                           f"{', '.join(extra) or 'none'}; registers of the rule not reached "
                           f"{', '.join(missing) or 'none'}")
    return {
        "d": d_net, "driver": driver_of(design, d_net), "support": support,
        "set": set_function, "strobe": strobe_function, "bank": bank, "flags": flags,
        "state": state, "access_state": access_state, "access_write": access_write, "address": address,
        "data_register": data_register,
    }


# ----------------------------------------------------------------
# Pattern search
# ----------------------------------------------------------------

def justify(logic, objectives, order, fixed, rng):
    """Register values that meet every objective, with the rest unknown.

    A depth-first search over the registers in order, pruned as soon as
    the three-valued netlist logic decides an objective against it.
    """
    assignment = dict(fixed)
    steps = 0

    def verdict():
        logic.load(assignment)
        results = [function() for _, function, _ in objectives]
        if any(result is not None and result != want for result, (_, _, want) in zip(results, objectives)):
            return False
        return True if all(result == want for result, (_, _, want) in zip(results, objectives)) else None

    def search(index):
        nonlocal steps
        steps += 1
        if steps > SEARCH_BUDGET:
            raise NetlistError(f"no pattern within {SEARCH_BUDGET} steps")
        outcome = verdict()
        if outcome is not None:
            return outcome
        while index < len(order) and order[index] in assignment:
            index += 1
        if index == len(order):
            return False
        register = order[index]
        for bit in rng.sample([0, 1], 2):
            assignment[register] = bit
            if search(index + 1):
                return True
        del assignment[register]
        return False

    if not search(0):
        return None, steps
    return assignment, steps


# ----------------------------------------------------------------
# Registers behind clock gates
# ----------------------------------------------------------------

def gated_register(design, name):
    return find_register(design, re.escape(name) + r"(\$.*)?")


def gate_test_faults(design, cells):
    """Clock gates whose test pin is not the scan_en port itself."""
    gates = [name for name in design.instances if cells.get(design.master(name)) is not None
             and cells[design.master(name)].gate]
    faults = []
    for gate in gates:
        pins = cells[design.master(gate)].test_pins
        if not pins:
            faults.append(f"{plain_name(gate)} has no test pin")
        for pin in pins:
            kind, what, inversions = design.source(design.net(gate, pin), scan_chains.data_step)
            if kind != "port" or what != "scan_en" or inversions % 2:
                faults.append(f"{plain_name(gate)}: {pin} from {kind} {what}"
                              + (" inverted" if inversions % 2 else ""))
    return gates, faults


def gated_cases(logic, register, layout, rng, seed):
    """Patterns that open and close the gates in front of a register.

    Each case fixes the register, and the search sets the registers
    behind its gates, D and reset so that the gates' enable and the
    next state are known. The fill is chosen so that the registers
    beside it on its chain capture another value where they can.
    """
    design = logic.design
    port, gates = logic.clock_path(register)
    if port != CAPTURE_CLOCK or not gates:
        raise NetlistError(f"{plain_name(register)} is clocked from {port} through {len(gates)} gates, "
                           f"not from {CAPTURE_CLOCK} through a clock gate")
    model = logic.cell(register).register
    pins = function_pins(model["next"]) - {scan_chains.SCAN_DATA_PIN}
    for pin in ("clear", "preset"):
        if model[pin]:
            pins |= function_pins(model[pin])
    nets = [design.net(register, pin) for pin in sorted(pins)]
    nets += [design.net(gate, pin) for gate in gates for pin in logic.cell(gate).gate[1]]
    order, ends = logic.cone(nets)
    chain, position = next((index, place) for index, layout_chain in layout.items()
                           for place, member in enumerate(layout_chain["members"]) if member == register)
    members = layout[chain]["members"]
    value = lambda pin: logic.pin_value(register, pin)  # noqa: E731
    inactive = lambda function: 0 if function is None else evaluate(function, value)  # noqa: E731

    print(f"gated     {plain_name(register)}, chain {chain} position {position}, {CAPTURE_CLOCK} through "
          + ", ".join(plain_name(gate) for gate in gates))
    print(f"cone      {len(order)} registers behind D, the gate enables and the reset"
          + (f", other ends: {', '.join(ends)}" if ends else ""))

    registers = [name for name in design.instances if logic.cell(name) and logic.cell(name).register]
    cases = []
    for number, (name, enable, held, following) in enumerate(GATED_CASES):
        objectives = [
            ("clocked", lambda: logic.clocked(register), enable),
            ("next", lambda: evaluate(model["next"], value), following),
            ("clear", lambda: inactive(model["clear"]), 0),
            ("preset", lambda: inactive(model["preset"]), 0),
        ]
        assignment, steps = justify(logic, objectives, order, {register: held}, rng)
        if assignment is None:
            raise NetlistError(f"{plain_name(register)} {name}: no register values give the case")

        best = None
        for attempt in range(FILL_SEEDS):
            fill = random.Random(seed * 1000003 + attempt * 101 + number + 7919)
            state = {other: fill.randint(0, 1) for other in registers}
            state.update(assignment)
            logic.load(state)
            captured = logic.captured(register)
            sides = sum(0 <= position + offset < len(members)
                        and logic.captured(members[position + offset]) not in (None, captured)
                        for offset in (-1, 1))
            if best is None or sides > best[0]:
                best = (sides, attempt, state, captured)
        sides, attempt, state, captured = best
        want = following if enable else held
        if captured != want:
            raise NetlistError(f"{plain_name(register)} {name}: the netlist captures {captured}, not {want}")
        cases.append({"name": name, "assignment": assignment, "steps": steps, "state": state,
                      "watch": [(chain, position)], "values": {(chain, position): captured},
                      "row": (enable, held, following, captured, sides, attempt)})

    print(f"{'case':<15} {'gate':>4} {'held':>4} {'next':>4} {'captured':>8} {'beside':>6} {'fill':>4} {'steps':>6}")
    for case in cases:
        enable, held, following, captured, sides, attempt = case["row"]
        print(f"{case['name']:<15} {enable:>4} {held:>4} {following:>4} {captured:>8} {sides:>4}/2 {attempt:>4} "
              f"{case['steps']:>6}")
    print(f"{'cone register':<56} " + " ".join(f"{case['name']:>14}" for case in cases))
    for other in order:
        values = []
        for case in cases:
            bit = str(case["state"][other])
            values.append(f"{bit if other in case['assignment'] else bit + ' (fill)':>14}")
        print(f"{plain_name(other):<56} " + " ".join(values))
    return cases


# ----------------------------------------------------------------
# Plain registers and their cases
# ----------------------------------------------------------------

CASE_NAME = re.compile(r"\w{1,15}")
LABEL = re.compile(r"[A-Za-z_]\w*")


def instance_named(design, name):
    return find_register(design, re.escape(name) + r"(\$.*)?")


def plain_groups(design, cells, specs):
    """Plain registers by label, bit 0 first, from [LABEL=]NAME[,NAME...]."""
    groups = {}
    for spec in specs:
        label, _, names = spec.rpartition("=")
        names = names.split(",")
        if not label:
            if len(names) != 1:
                raise NetlistError(f"--register {spec}: a group of registers needs a label")
            label = names[0]
        elif not LABEL.fullmatch(label):
            raise NetlistError(f"--register {spec}: the label {label} is not a name")
        if label in groups:
            raise NetlistError(f"--register {spec}: {label} is given twice")
        registers = [instance_named(design, name) for name in names]
        for register in registers:
            cell = cells.get(design.master(register))
            if cell is None or cell.register is None:
                raise NetlistError(f"--register {spec}: {plain_name(register)} ({design.master(register)}) "
                                   f"is not a register")
        groups[label] = registers
    listed = [register for registers in groups.values() for register in registers]
    twice = sorted({plain_name(register) for register in listed if listed.count(register) > 1})
    if twice:
        raise NetlistError(f"--register: {', '.join(twice)} in more than one group")
    return groups


def net_named(design, name):
    net = design.find(name)
    if net not in design.drivers and net not in design.loads and net not in design.port_of:
        raise NetlistError(f"no register or net {name}")
    return net


def parse_case(text, design, cells, groups):
    """A case from 'NAME: SIGNAL=VALUE ... [-> LABEL=VALUE ...]'.

    A SIGNAL is a label of --register, whose registers are loaded with
    the value's bits, a register, loaded with a bit, or a net, given by
    name or as INSTANCE/PIN, that the search must drive to a bit. The
    values after the arrow are the captures that the case states.
    """
    head, colon, body = text.partition(":")
    name = head.strip()
    if not colon or not CASE_NAME.fullmatch(name):
        raise NetlistError(f"--case {text}: no case name of 1 to 15 letters, digits or _ before a colon")
    given, _, stated = body.partition("->")
    case = {"name": name, "text": " ".join(text.split()), "fixed": {}, "nets": [], "stated": {}}

    def term_value(term):
        signal, equal, value = term.partition("=")
        if not equal or not signal:
            raise NetlistError(f"--case {name}: {term} is not SIGNAL=VALUE")
        return signal, int(value, 0)

    for term in given.split():
        signal, value = term_value(term)
        if signal in groups:
            registers = groups[signal]
            if not 0 <= value < 1 << len(registers):
                raise NetlistError(f"--case {name}: {value} does not fit the {len(registers)} bits of {signal}")
            case["fixed"].update({register: value >> bit & 1 for bit, register in enumerate(registers)})
            continue
        if value not in (0, 1):
            raise NetlistError(f"--case {name}: {signal} takes a bit, not {value}")
        instance, slash, pin = signal.partition("/")
        if slash:
            net = design.net(instance_named(design, instance), pin)
            if net is None:
                raise NetlistError(f"--case {name}: {signal} is not connected")
            case["nets"].append((signal, net, value))
            continue
        pattern = re.escape(signal) + r"(\$.*)?"
        found = [other for other in design.instances if re.fullmatch(pattern, plain_name(other))]
        if len(found) == 1 and cells.get(design.master(found[0])) and cells[design.master(found[0])].register:
            case["fixed"][found[0]] = value
        else:
            case["nets"].append((signal, net_named(design, signal), value))
    for term in stated.split():
        signal, value = term_value(term)
        if signal not in groups:
            raise NetlistError(f"--case {name}: {signal} after the arrow is no label of --register")
        case["stated"][signal] = value
    return case


def group_value(registers, values):
    if any(values.get(register) is None for register in registers):
        return None
    return sum(values[register] << bit for bit, register in enumerate(registers))


def group_text(registers, value):
    if value is None:
        return "x" * ((len(registers) + 3) // 4)
    if len(registers) == 1:
        return str(value)
    return f"{value:0{(len(registers) + 3) // 4}x}"


def plain_cases(logic, groups, specs, layout, rng, seed):
    """Patterns that load each case's state into the plain registers.

    The search sets the registers behind the plain registers' D, reset
    and the case's nets until every plain register's capture is known
    with its reset inactive. The fill is chosen so that the most window
    bits are known and the registers beside each plain register differ
    from it. A register beside one is checked only where its capture is
    known without the plain registers' states, so that a netlist whose
    plain registers take other logic fails on them alone.
    """
    design = logic.design
    listed = [register for registers in groups.values() for register in registers]
    places = {member: (index, position) for index, chain in layout.items()
              for position, member in enumerate(chain["members"])}
    nets = []
    for label, registers in groups.items():
        for bit, register in enumerate(registers):
            port, gates = logic.clock_path(register)
            if port != CAPTURE_CLOCK or gates:
                raise NetlistError(f"{plain_name(register)} is clocked from {port} through {len(gates)} gates, "
                                   f"not from {CAPTURE_CLOCK} alone")
            if register not in places:
                raise NetlistError(f"{plain_name(register)} is on no chain")
            model = logic.cell(register).register
            pins = function_pins(model["next"]) - {scan_chains.SCAN_DATA_PIN}
            for pin in ("clear", "preset"):
                if model[pin]:
                    pins |= function_pins(model[pin])
            nets += [design.net(register, pin) for pin in sorted(pins)]
            d_net = design.net(register, "D")
            driver = driver_of(design, d_net)
            chain, position = places[register]
            print(f"plain     {label + (f'[{bit}]' if len(registers) > 1 else ''):<14} {plain_name(register)}, "
                  f"chain {chain} position {position}, D {plain_name(str(d_net))}"
                  + (f" from {plain_name(driver)} ({design.master(driver)})" if driver else ""))
    for spec in specs:
        nets += [net for _, net, _ in spec["nets"]]
    order, ends = logic.cone(nets)
    print(f"cone      {len(order)} registers behind D and RESET_B of the plain registers and the cases' nets"
          + (f", other ends: {', '.join(ends)}" if ends else ""))

    window = []
    for register in listed:
        chain, position = places[register]
        length = len(layout[chain]["members"])
        window += [(chain, place) for place in range(position - NEIGHBOURS, position + NEIGHBOURS + 1)
                   if 0 <= place < length and (chain, place) not in window]

    registers = [name for name in design.instances if logic.cell(name) and logic.cell(name).register]
    unset = dict.fromkeys(listed)
    cases = []
    failed = False
    for number, spec in enumerate(specs):
        objectives = []
        for register in listed:
            model = logic.cell(register).register
            value = lambda pin, register=register: logic.pin_value(register, pin)  # noqa: E731
            for pin in ("clear", "preset"):
                if model[pin]:
                    objectives.append((f"{pin} {plain_name(register)}",
                                       lambda function=model[pin], value=value: evaluate(function, value), 0))
            objectives.append((f"capture {plain_name(register)}",
                               lambda register=register: None if logic.captured(register) is None else 1, 1))
        for signal, net, bit in spec["nets"]:
            objectives.append((signal, lambda net=net: logic.net_value(net), bit))
        assignment, steps = justify(logic, objectives, order, spec["fixed"], rng)
        if assignment is None:
            raise NetlistError(f"case {spec['name']}: no register values give the case")

        best = None
        for attempt in range(FILL_SEEDS):
            fill = random.Random(seed * 1000003 + attempt * 101 + number + 104729)
            state = {other: fill.randint(0, 1) for other in registers}
            state.update(assignment)
            logic.load(state)
            captured = {register: logic.captured(register) for register in listed}
            logic.load({**state, **unset})
            expected = {(chain, place): logic.captured(layout[chain]["members"][place]) for chain, place in window}
            expected.update({places[register]: value for register, value in captured.items()})
            differing = 0
            for register in listed:
                chain, position = places[register]
                differing += sum(expected.get((chain, position + offset)) not in (None, expected[(chain, position)])
                                 for offset in (-1, 1))
            score = (sum(value is not None for value in expected.values()), differing)
            if best is None or score > best[0]:
                best = (score, attempt, state, expected)
        (known, differing), attempt, state, expected = best
        captured = {register: expected[places[register]] for register in listed}
        if None in captured.values():
            raise NetlistError(f"case {spec['name']}: a plain register's capture is unknown")
        disagree = [label for label, value in spec["stated"].items() if group_value(groups[label], captured) != value]
        failed |= bool(disagree)
        cases.append({"name": spec["name"], "assignment": assignment, "steps": steps, "state": state,
                      "watch": [place for place in window if expected[place] is not None],
                      "values": {place: value for place, value in expected.items() if value is not None},
                      "row": (spec, attempt, known, differing, captured, disagree)})

    print(f"fill      {len(window)} window bits a case, {len(window) - len(listed)} beside the plain registers "
          f"checked where their capture is known without them, differing from them "
          f"in {sum(case['row'][3] for case in cases)} of {2 * len(listed) * len(cases)} places")
    for case in cases:
        print(f"case      {case['row'][0]['text']}")
    print(f"{'case':<15} {'steps':>6} {'fill':>4} {'known':>7}  "
          + " ".join(f"{label:>{max(len(label), 2 * len(group_text(registers, 0)) + 1)}}"
                     for label, registers in groups.items()) + "  (loaded>captured)")
    for case in cases:
        spec, attempt, known, differing, captured, disagree = case["row"]
        values = []
        for label, registers in groups.items():
            text = (f"{group_text(registers, group_value(registers, case['state']))}>"
                    f"{group_text(registers, group_value(registers, captured))}")
            values.append(f"{text:>{max(len(label), len(text))}}")
        print(f"{case['name']:<15} {case['steps']:>6} {attempt:>4} {known:>3}/{len(window):<3}  " + " ".join(values)
              + (f"  netlist and case DISAGREE on {', '.join(disagree)}" if disagree else ""))
    if failed:
        raise NetlistError("the netlist's captures differ from those that the cases state")

    print(f"{'cone register':<56} " + " ".join(f"{case['name']:>15}" for case in cases))
    for other in order:
        values = []
        for case in cases:
            bit = str(case["state"][other])
            values.append(f"{bit if other in case['assignment'] else bit + ' (fill)':>15}")
        print(f"{plain_name(other):<56} " + " ".join(values))
    return cases


# ----------------------------------------------------------------
# Chains
# ----------------------------------------------------------------

def chain_layout(design, report, label):
    """Members and per-register inversions of every chain, checked against the report."""
    faults = []
    traced, _ = scan_chains.trace(design, faults)
    for index, (members, _) in traced.items():
        names = [plain_name(name) for _, name, _ in report.get(index, [])]
        if names != [plain_name(member) for member in members]:
            faults.append(f"chain {index} differs from the chain report")
    if set(report) != set(traced):
        faults.append(f"the chain report names chains {sorted(report)}")
    if faults:
        raise NetlistError(f"{label}: " + "; ".join(faults[:4]))
    layout = {}
    for index, (members, _) in traced.items():
        inversions = [design.source(design.net(member, scan_chains.SCAN_DATA_PIN),
                                    scan_chains.data_step)[2] % 2 for member in members]
        output = design.source(design.find(f"scan_out[{index}]"), scan_chains.data_step)[2]
        layout[index] = {"members": members, "inversions": inversions, "output": output % 2}
    return layout


def read_design(netlist, models):
    outputs = scan_chains.read_directions(models)
    instances, ports, aliases = scan_chains.read_netlist(netlist, "sma")
    return scan_chains.Design(instances, ports, aliases, outputs)


# ----------------------------------------------------------------
# Main
# ----------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="capture patterns for the sticky overflow register")
    parser.add_argument("--netlist", required=True, help="netlist whose logic gives the expected values")
    parser.add_argument("--simulated", help="netlist that the testbench runs, if another")
    parser.add_argument("--report", required=True, help="the flow's chain report")
    parser.add_argument("--models", nargs="+", required=True, help="Verilog models of the cells and macros")
    parser.add_argument("--liberty", required=True, help="the cells' Liberty file")
    parser.add_argument("--out", required=True, help="folder for the vectors, checks and plusargs")
    parser.add_argument("--gated", action="append", default=[], metavar="REGISTER",
                        help="register behind a clock gate, by RTL name, captured with the gate open and closed")
    parser.add_argument("--register", action="append", default=[], metavar="[LABEL=]NAME[,NAME...]",
                        help="plain register by instance name, or a labelled group of them, bit 0 first")
    parser.add_argument("--case", action="append", default=[], metavar="'NAME: SIGNAL=VALUE ... [-> LABEL=VALUE ...]'",
                        help="state loaded for one capture of the plain registers, and the captures it states")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    sys.setrecursionlimit(50000)

    try:
        cells = read_liberty(arguments.liberty)
        design = read_design(arguments.netlist, arguments.models)
        report = scan_chains.read_report(arguments.report)
        layout = chain_layout(design, report, arguments.netlist)
        print(f"capture: {arguments.netlist}, {len(design.instances)} cells, chains as in {arguments.report}")
        if arguments.simulated and os.path.abspath(arguments.simulated) != os.path.abspath(arguments.netlist):
            simulated = read_design(arguments.simulated, arguments.models)
            chain_layout(simulated, report, arguments.simulated)
            find_register(simulated, STICKY)
            for name in arguments.gated:
                gated_register(simulated, name)
            if arguments.gated:
                _, faults = gate_test_faults(simulated, cells)
                if faults:
                    raise NetlistError(f"{arguments.simulated}: " + "; ".join(faults[:4]))
            plain_groups(simulated, cells, arguments.register)
            print(f"capture: {arguments.simulated} has the same chains")

        ports = dict(CAPTURE_PORTS)
        for bus, width in ZERO_BUSES.items():
            ports.update({f"{bus}[{bit}]": 0 for bit in range(width)})
        logic = Logic(design, cells, ports)
        sticky = find_register(design, STICKY)
        sources = rule_sources(design, logic, sticky)
        gated = [gated_register(design, name) for name in arguments.gated]
        if gated:
            gates, faults = gate_test_faults(design, cells)
            if faults or not gates:
                raise NetlistError(f"{arguments.netlist}: " + ("; ".join(faults[:4]) or "no clock gate"))
            print(f"gates     {len(gates)} clock gates, each with its test pin on port scan_en")
        groups = plain_groups(design, cells, arguments.register)
        if bool(groups) != bool(arguments.case):
            raise NetlistError("--register and --case go together")
        specs = [parse_case(text, design, cells, groups) for text in arguments.case]
    except (NetlistError, OSError, KeyError, IndexError, ValueError) as problem:
        print(f"capture: {problem}")
        print("capture patterns FAIL")
        return 1

    place = next((index, position) for index, chain in layout.items()
                 for position, member in enumerate(chain["members"]) if member == sticky)
    sticky_chain, sticky_position = place
    members = layout[sticky_chain]["members"]
    print(f"register  {plain_name(sticky)}, chain {sticky_chain} position {sticky_position}")
    driver = sources["driver"]
    print(f"next      D from {plain_name(driver)} ({design.master(driver)}), "
          f"{len(sources['support'])} registers in its cone, all named by the rule")
    print(f"set       {bus_label(sources['state'])} == {STATE_TRAILER} and the flag of {plain_name(sources['bank'])}: "
          + ", ".join(plain_name(flag) for flag in sources["flags"]))
    print(f"strobe    {bus_label(sources['access_state'])} == {STATE_REGISTER}, {plain_name(sources['access_write'])}, "
          f"{bus_label(sources['address'])} == {ADDRESS_STATUS}")
    print(f"data      {plain_name(sources['data_register'])}")

    # Objectives of each case on the rule's registers
    port, gates = logic.clock_path(sticky)
    if port != CAPTURE_CLOCK:
        print(f"capture: {plain_name(sticky)} is clocked from {port}, not {CAPTURE_CLOCK}")
        print("capture patterns FAIL")
        return 1
    cone_nets = [sources["d"]]
    cone_nets += [design.net(gate, pin) for gate in gates for pin in logic.cell(gate).gate[1]]
    cone_nets += [design.net(sticky, pin) for pin in ("SCE", "RESET_B")]
    order, ends = logic.cone(cone_nets)
    print(f"cone      {len(order)} registers behind D, the clock gates, SCE and RESET_B"
          + (f", other ends: {', '.join(ends)}" if ends else ""))
    print(f"clock     {port}" + (f" through gates {', '.join(plain_name(gate) for gate in gates)}"
                                 if gates else ", no gate"))

    rng = random.Random(arguments.seed)
    cases = []
    registered = lambda register: logic.state.get(register)  # noqa: E731
    for name, set_bit, strobe, data_1, held, bank in CASES:
        # D known from the case's registers alone, so that no fill
        # decides the captured value
        objectives = [
            ("set", lambda: evaluate(sources["set"], registered), set_bit),
            ("strobe", lambda: evaluate(sources["strobe"], registered), strobe),
            ("D", lambda: None if logic.net_value(sources["d"]) is None else 1, 1),
            ("clocked", lambda: logic.clocked(sticky), 1),
            ("SCE", lambda: logic.pin_value(sticky, "SCE"), 0),
            ("RESET_B", lambda: logic.pin_value(sticky, "RESET_B"), 1),
        ]
        fixed = {sticky: held}
        if data_1 is not None:
            fixed[sources["data_register"]] = data_1
        if bank is not None:
            fixed[sources["bank"]] = bank
        assignment, steps = justify(logic, objectives, order, fixed, rng)
        if assignment is None:
            print(f"capture {name}: no register values give the case")
            print("capture patterns FAIL")
            return 1
        cases.append({"name": name, "assignment": assignment, "steps": steps, "bank": "-" if bank is None else bank})

    # Fill of the other registers, chosen for each case from FILL_SEEDS
    # seeds. A fill is kept when the most window bits are known and the
    # registers beside the sticky one differ from it, first on a side
    # that no earlier case covers, so that a shift by one position
    # cannot pass.
    registers = [name for name in design.instances if logic.cell(name) and logic.cell(name).register]
    window = [position for position in range(sticky_position - NEIGHBOURS, sticky_position + NEIGHBOURS + 1)
              if 0 <= position < len(members)]
    results = []
    attempts = []
    differing = 0
    covered = set()
    for number, case in enumerate(cases):
        best = None
        for attempt in range(FILL_SEEDS):
            fill = random.Random(arguments.seed * 1000003 + attempt * 101 + number)
            state = {name: fill.randint(0, 1) for name in registers}
            state.update(case["assignment"])
            logic.load(state)
            expected = {position: logic.captured(members[position]) for position in window}
            sides = {offset for offset in (-1, 1) if expected.get(sticky_position + offset) is not None
                     and expected[sticky_position + offset] != expected[sticky_position]}
            known = sum(value is not None for value in expected.values())
            score = (known, len(sides - covered), len(sides))
            if best is None or score > best[0]:
                best = (score, attempt, state, expected, sides)
        _, attempt, state, expected, sides = best
        attempts.append(attempt)
        results.append((state, expected))
        differing += len(sides)
        covered |= sides
    separated = covered == {-1, 1}
    known = sum(value is not None for _, expected in results for value in expected.values())

    failed = False
    print(f"fill      seeds {', '.join(str(attempt) for attempt in attempts)} of {FILL_SEEDS}, "
          f"{known} of {len(window) * len(cases)} window bits known, "
          f"the registers beside it differ from it in {differing} of {2 * len(cases)} places"
          + ("" if separated else ", NOT on both sides"))
    for position in window:
        print(f"window    {position:>4} {plain_name(members[position])}")
    print(f"{'case':<15} {'set':>3} {'bank':>4} {'strobe':>6} {'data1':>5} {'held':>4} {'rule':>4} {'netlist':>7} "
          f"{'steps':>6}  {'loaded':>8} {'captured':>8}  (positions {window[0]} to {window[-1]})")
    for case, (state, expected) in zip(cases, results):
        case["state"] = state
        case["watch"] = [(sticky_chain, position) for position in window]
        case["values"] = {(sticky_chain, position): expected[position] for position in window}
        netlist_value = expected[sticky_position]
        set_bit = evaluate(sources["set"], state.get)
        strobe = evaluate(sources["strobe"], state.get)
        data_value = state[sources["data_register"]]
        held = state[sticky]
        rule = sticky_rule(set_bit, strobe, data_value, held)
        agree = netlist_value is not None and netlist_value == rule
        failed |= not agree
        loaded = "".join(str(state[members[position]]) for position in window)
        bits = "".join("x" if expected[position] is None else str(expected[position]) for position in window)
        print(f"{case['name']:<15} {set_bit:>3} {case['bank']:>4} {strobe:>6} {data_value:>5} {held:>4} {rule:>4} "
              f"{netlist_value!s:>7} {case['steps']:>6}  {loaded:>8} {bits:>8}"
              + ("" if agree else "  netlist and rule DISAGREE"))
    if failed:
        print("capture patterns FAIL")
        return 1

    print(f"{'cone register':<56} " + " ".join(f"{case['name']:>14}" for case in cases))
    for register in order:
        values = []
        for case in cases:
            bit = str(case["state"][register])
            values.append(f"{bit if register in case['assignment'] else bit + ' (fill)':>14}")
        print(f"{plain_name(register):<56} " + " ".join(values))

    for register in gated:
        try:
            cases += gated_cases(logic, register, layout, rng, arguments.seed)
        except NetlistError as problem:
            print(f"capture: {problem}")
            print("capture patterns FAIL")
            return 1

    if groups:
        try:
            cases += plain_cases(logic, groups, specs, layout, rng, arguments.seed)
        except NetlistError as problem:
            print(f"capture: {problem}")
            print("capture patterns FAIL")
            return 1

    # ----------------------------------------------------------------
    # Vectors: shift in, pulse, and shift out under the next load
    # ----------------------------------------------------------------

    pulses = max(len(chain["members"]) for chain in layout.values())
    slots = []
    checks = []
    for number, case in enumerate(cases):
        state = case["state"]
        for pulse in range(pulses):
            bits = 0
            for index, chain in layout.items():
                position = pulses - 1 - pulse
                if position < len(chain["members"]):
                    parity = sum(chain["inversions"][:position + 1]) % 2
                    bits |= (state[chain["members"][position]] ^ parity) << index
            slots.append((1, 1, 1, bits))
        slots.append((1, 0, 0, 0))

        unload = (number + 1) * (pulses + 1)
        for index, position in case["watch"]:
            value = case["values"][(index, position)]
            if value is None:
                print(f"capture {case['name']}: position {position} is unknown and not checked")
                continue
            chain = layout[index]
            length = len(chain["members"])
            parity = (sum(chain["inversions"][position + 1:]) + chain["output"]) % 2
            checks.append((unload + length - 1 - position, index, position, value, parity,
                           case["name"], plain_name(chain["members"][position])))
    slots.extend((1, 1, 1, 0) for _ in range(pulses))

    os.makedirs(arguments.out, exist_ok=True)
    vector_path = os.path.join(arguments.out, "vectors.mem")
    check_path = os.path.join(arguments.out, "checks.txt")
    with open(vector_path, "w") as handle:
        handle.write("// generated by capture_patterns.py: clk, ring_clk, scan_en, scan_in[7:0]\n")
        for clock, ring_clock, enable, bits in slots:
            handle.write(f"{clock}{ring_clock}{enable}_{bits:08b}\n")
    with open(check_path, "w") as handle:
        for check in sorted(checks):
            handle.write("%d %d %d %d %d %s %s\n" % check)
    with open(os.path.join(arguments.out, "plusargs.f"), "w") as handle:
        handle.write(f"+vectors={vector_path} +checks={check_path} +slots={len(slots)} +check_count={len(checks)}\n")
    print(f"capture: {len(cases)} captures, {pulses} shift pulses each, {len(slots)} slots, {len(checks)} checks")
    print("capture patterns PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
