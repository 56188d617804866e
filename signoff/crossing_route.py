#!/usr/bin/env python3
# ----------------------------------------------------------------
# crossing_route.py: route of a net chain across a band
# ----------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--nets", required=True, help="regular expression of the chain's nets")
parser.add_argument("--band", required=True, nargs=2, type=float, metavar=("Y0", "Y1"),
                    help="band in core um")
parser.add_argument("--window", action="append", default=[], nargs=3, metavar=("NAME", "X0", "X1"),
                    help="vertical channel in core um")
parser.add_argument("--core", nargs=2, type=float, default=(15.36, 11.34))
parser.add_argument("--pitch", type=float, default=0.48)
args = parser.parse_args()

text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
start = text.find("\nNETS ")
if start < 0:
    sys.exit("crossing_route: no NETS section in %s" % args.def_file)
nets_text = text[start:text.index("\nEND NETS", start)]

core_x, core_y = args.core
band = tuple(y + core_y for y in args.band)
windows = [(name, float(x0) + core_x, float(x1) + core_x) for name, x0, x1 in args.window]

# Wire segments of each net, in um
segments = defaultdict(list)
pattern = re.compile(r"(?:ROUTED|NEW) (\w+) \( (-?\d+) (-?\d+)(?: -?\d+)? \)(?: \( (\S+) (\S+)(?: -?\d+)? \))?")
for block in nets_text.split("\n    - ")[1:]:
    name = block.split(None, 1)[0]
    for layer, x0, y0, x1, y1 in pattern.findall(block):
        x0, y0 = int(x0), int(y0)
        x1 = x0 if x1 in ("", "*") else int(x1)
        y1 = y0 if y1 in ("", "*") else int(y1)
        segments[name].append((layer, x0 / units, y0 / units, x1 / units, y1 / units))

chain = sorted(name for name in segments if re.fullmatch(args.nets, name))
listed = [name for name in re.findall(r"^    - (\S+)", nets_text, re.M) if re.fullmatch(args.nets, name)]
if not listed:
    sys.exit("crossing_route: no net matches %s" % args.nets)
failed = False


def inside(segment):
    layer, x0, y0, x1, y1 = segment
    return max(y0, y1) >= band[0] and min(y0, y1) <= band[1]


print("crossing_route: band %.2f to %.2f um (core)" % tuple(args.band))
for name in listed:
    if name not in segments:
        print("crossing_route: %s has no routed wire" % name)
        failed = True
        continue
    length = defaultdict(float)
    for layer, x0, y0, x1, y1 in segments[name]:
        length[layer] += abs(x1 - x0) + abs(y1 - y0)
    layers = ", ".join("%s %.1f" % item for item in sorted(length.items()))
    print("crossing_route: %-24s %7.1f um (%s)" % (name, sum(length.values()), layers))
    within = [segment for segment in segments[name] if inside(segment)]
    if within:
        xs = [x for segment in within for x in (segment[1], segment[3])]
        ys = [y for segment in within for y in (segment[2], segment[4])]
        print("crossing_route: %-24s in the band on %s, x %.2f to %.2f, y %.2f to %.2f um (core)"
              % (name, ", ".join(sorted({segment[0] for segment in within})), min(xs) - core_x,
                 max(xs) - core_x, min(ys) - core_y, max(ys) - core_y))

# Nets with wire below and above the band inside each channel. The
# chain must cross the band in one of them.
crossed = set()
for window, x0, x1 in windows:
    tracks = int((x1 - x0) / args.pitch)
    crossing_nets = set()
    for name, wires in segments.items():
        ys = [y for layer, sx0, sy0, sx1, sy1 in wires if x0 <= min(sx0, sx1) and max(sx0, sx1) <= x1
              for y in (sy0, sy1)]
        if ys and min(ys) <= band[0] and max(ys) >= band[1]:
            crossing_nets.add(name)
    mine = sorted(crossing_nets & set(listed))
    crossed |= set(mine)
    print("crossing_route: %-9s x %.2f to %.2f um, %d tracks a vertical layer at %.2f um, %d nets cross the band,"
          " the chain's: %s" % (window, x0 - core_x, x1 - core_x, tracks, args.pitch, len(crossing_nets),
                                ", ".join(mine) or "none"))

if not crossed:
    print("crossing_route: no net of the chain crosses the band in a channel")
    failed = True

print("crossing_route %s" % ("FAIL" if failed else "PASS"))
sys.exit(1 if failed else 0)
