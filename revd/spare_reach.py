#!/usr/bin/env python3
# ----------------------------------------------------------------
# spare_reach.py: reach of the free spares by type
# ----------------------------------------------------------------
"""usage: spare_reach.py DEF NETLIST

For each spare type, the farthest point of any row, at steps of 5 um,
from the origin of a spare of that type, over all spares and over the
free ones alone. A gate is free while its output drives nothing, a
flop while its D input is still on its group's tie net."""

import math
import re
import sys

STEP_UM = 5.0
TYPES = {
    "flop": "_flop",
    "NAND2": "_nand2_1",
    "NOR2": "_nor2_1",
    "AOI21": "_a21oi_1",
    "MUX2": "_mux2_1",
    "XOR2": "_xor2_1",
    "inverter": "_inv_1",
    "buffer": "_buf_1",
}
OUTPUTS = ("X", "Y")

# ----------------------------------------------------------------
# Layout
# ----------------------------------------------------------------

def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        site, x, y, count, step = match.groups()
        rows.append((int(x) / units, int(y) / units, (int(x) + int(count) * int(step)) / units))
    start = text.index("\nCOMPONENTS")
    section = text[start:text.index("END COMPONENTS", start)]
    places = {}
    for match in re.finditer(r"- (spare_\S+) (\S+)\s+\+ (?:PLACED|FIXED) \( (\d+) (\d+) \)", section):
        name, master, x, y = match.groups()
        places[name] = (int(x) / units, int(y) / units)
    return rows, places

# ----------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------

def read_netlist(path):
    text = open(path).read()
    pins = {}
    loads = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+)\s+\\?(\S+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        connections = dict((pin, net.strip().lstrip("\\"))
                           for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", body))
        pins[name] = connections
        for pin, net in connections.items():
            if pin not in OUTPUTS and pin not in ("Q", "L_LO", "L_HI"):
                loads[net] = loads.get(net, 0) + 1
    return pins, loads


def is_free(name, pins, loads):
    connections = pins[name]
    if name.endswith("_flop"):
        return connections.get("D", "").endswith("_low")
    for pin in OUTPUTS:
        if pin in connections:
            return loads.get(connections[pin], 0) == 0
    return True

# ----------------------------------------------------------------
# Reach
# ----------------------------------------------------------------

def reach(points, cells):
    worst = (0.0, None)
    for x, y in points:
        gap = min(math.hypot(x - cx, y - cy) for cx, cy in cells)
        if gap > worst[0]:
            worst = (gap, (x, y))
    return worst


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    rows, places = read_def(sys.argv[1])
    pins, loads = read_netlist(sys.argv[2])
    if not rows or not places:
        sys.exit("spare_reach: no rows or no spare cells in %s" % sys.argv[1])
    points = []
    for x0, y, x1 in rows:
        x = x0
        while x <= x1:
            points.append((x, y))
            x += STEP_UM
    print("spare_reach: %d rows, %d points every %.0f um, %d spare cells" % (len(rows), len(points), STEP_UM, len(places)))
    print("%-9s %6s %6s %10s %10s  %s" % ("type", "spares", "free", "reach_all", "reach_free", "farthest point from a free one"))
    for label, suffix in TYPES.items():
        names = [name for name in places if name.endswith(suffix)]
        if not names:
            sys.exit("spare_reach: no spare of type %s" % label)
        missing = [name for name in names if name not in pins]
        if missing:
            sys.exit("spare_reach: %s not in the netlist" % missing[0])
        free = [name for name in names if is_free(name, pins, loads)]
        if not free:
            sys.exit("spare_reach: no free spare of type %s" % label)
        every = reach(points, [places[name] for name in names])
        left = reach(points, [places[name] for name in free])
        print("%-9s %6d %6d %8.1f um %8.1f um  (%.1f, %.1f)" % (label, len(names), len(free), every[0], left[0], *left[1]))


if __name__ == "__main__":
    main()
