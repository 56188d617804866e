#!/usr/bin/env python3
# ----------------------------------------------------------------
# coef_cone.py: resets in the coefficient memories' control cone
# ----------------------------------------------------------------

"""Usage: coef_cone.py NETLIST LEF [LEF ...]

Traces every coefficient memory's enable, write, read and address pins
back through combinational cells of a flat netlist and fails if a
register in that cone has a reset or set pin that a tie cell does not
hold, since such a pin can move the memory's controls between clk
edges. Pin directions come from the LEF views.
"""

import re
import sys

CONTROL = re.compile(r"^(A_MEN|A_WEN|A_REN|A_ADDR(\[\d+\])?)$")
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[hl]|slgcp)")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv)_")
ASYNC_PINS = ("RESET_B", "SET_B")


def fail(message):
    print(f"coef_cone FAIL: {message}")
    sys.exit(1)


def read_lef(paths):
    masters = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                masters[macro] = {"block": False, "outputs": set(), "inputs": set()}
            elif macro and words[0] == "CLASS" and pin is None:
                masters[macro]["block"] = words[1] == "BLOCK"
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                kind = "outputs" if words[1] == "OUTPUT" else "inputs"
                masters[macro][kind].add(pin)
            elif macro and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return masters


def read_netlist(path):
    text = open(path).read()
    body = text.split(";")
    instances = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    for statement in body:
        match = pattern.match(statement)
        if not match:
            continue
        master, name, pins = match.groups()
        instances[name.lstrip("\\")] = (master, dict(connection.findall(pins)))
    return instances


def main():
    if len(sys.argv) < 3:
        print(__doc__)
        sys.exit(2)
    masters = read_lef(sys.argv[2:])
    instances = read_netlist(sys.argv[1])
    if not instances:
        fail(f"no instance read from {sys.argv[1]}")

    drivers = {}
    for name, (master, pins) in instances.items():
        if master not in masters:
            fail(f"no LEF view of {master} ({name})")
        for pin, net in pins.items():
            if pin in masters[master]["outputs"] and net:
                drivers[net] = name

    def source(net):
        while net in drivers:
            master, pins = instances[drivers[net]]
            if not PASS_THROUGH.match(master):
                break
            net = pins["A"]
        return net

    def tied(net):
        driver = drivers.get(source(net))
        return driver is not None and instances[driver][0].startswith("sg13g2_tie")

    memories = sorted(name for name, (master, _) in instances.items()
                      if masters[master]["block"] and "u_coef_ram" in name)
    if not memories:
        fail("no coefficient memory in the netlist")

    failures = 0
    for memory in memories:
        _, pins = instances[memory]
        frontier = []
        for pin, net in pins.items():
            if CONTROL.match(pin) and net:
                frontier.extend(bit.strip() for bit in net.strip("{}").split(","))
        if not frontier:
            fail(f"{memory} has no control pin connected")
        seen = set()
        registers = set()
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = drivers.get(net)
            if driver is None:
                continue
            master, driver_pins = instances[driver]
            if SEQUENTIAL.match(master) or masters[master]["block"]:
                registers.add(driver)
                continue
            frontier.extend(net for pin, net in driver_pins.items()
                            if pin in masters[master]["inputs"] and net)
        flops = [name for name in registers if SEQUENTIAL.match(instances[name][0])]
        if not flops:
            fail(f"{memory}: no register in the cone of its controls")
        cleared = []
        for name in sorted(flops):
            master, register_pins = instances[name]
            for pin in ASYNC_PINS:
                if pin in register_pins and not tied(register_pins[pin]):
                    cleared.append(f"{name}/{pin}")
        print(f"coef_cone: {memory}: {len(flops)} registers in the cone, "
              f"{len(cleared)} with a reset or set on a live net")
        for item in cleared:
            print(f"coef_cone:   {item}")
        failures += len(cleared)

    if failures:
        fail(f"{failures} register pins can move a coefficient memory's controls between clk edges")
    print(f"coef_cone PASS: {len(memories)} memories")


if __name__ == "__main__":
    main()
