#!/usr/bin/env python3
# ----------------------------------------------------------------
# congestion_table.py: global-route overflow by region
# ----------------------------------------------------------------
"""Sum the global route's overflow by region and direction.

usage: congestion_table.py SETTINGS.tcl CONGESTION.rpt GLOBAL_ROUTE.txt

The congestion report lists each overfull gcell with its box and its
excess. Each is counted in the region that holds its centre, or as
"margin" outside the core and "other" in the core outside every region.
The layer totals come from the global route's final table.
"""

import re
import sys
from collections import defaultdict
from pathlib import Path


def read_settings(path):
    text = Path(path).read_text()
    core_x = float(re.search(r"^set core_x\s+(\S+)", text, re.M)[1])
    core_y = float(re.search(r"^set core_y\s+(\S+)", text, re.M)[1])
    sites = int(re.search(r"^set core_sites\s+(\S+)", text, re.M)[1])
    rows = int(re.search(r"^set core_rows\s+(\S+)", text, re.M)[1])
    site = float(re.search(r"^set site_width\s+(\S+)", text, re.M)[1])
    row = float(re.search(r"^set row_height\s+(\S+)", text, re.M)[1])
    body = re.search(r"^set regions \{(.*?)^\}", text, re.M | re.S)[1]
    regions = []
    for line in body.splitlines():
        fields = line.split()
        if len(fields) == 5 and not line.lstrip().startswith("#"):
            name, x0, y0, x1, y1 = fields[0], *map(float, fields[1:])
            regions.append((name, core_x + x0, core_y + y0, core_x + x1, core_y + y1))
    if not regions:
        raise SystemExit("congestion_table: no regions in the settings")
    core = (core_x, core_y, core_x + sites * site, core_y + rows * row)
    return core, regions


def read_report(path):
    entries = []
    kind = None
    excess = None
    for line in Path(path).read_text().splitlines():
        found = re.match(r"^violation type: (Horizontal|Vertical) congestion", line)
        if found:
            kind = found[1]
            continue
        found = re.search(r"congestion:(\d+)", line)
        if found:
            excess = int(found[1])
            continue
        found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if found:
            if kind is None or excess is None:
                raise SystemExit(f"congestion_table: unparsed entry before {line.strip()}")
            x0, y0, x1, y1 = map(float, found.groups())
            entries.append((kind, (x0 + x1) / 2, (y0 + y1) / 2, excess))
            kind = excess = None
            continue
        if line.strip() and not line.lstrip().startswith("srcs:"):
            raise SystemExit(f"congestion_table: unparsed line: {line.strip()}")
    return entries


def read_layer_totals(path):
    text = Path(path).read_text()
    table = text[text.rindex("Final congestion report"):]
    totals = {}
    for found in re.finditer(r"^(Metal\d|Total)\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)", table, re.M):
        totals[found[1]] = int(found[2])
    if "Total" not in totals:
        raise SystemExit("congestion_table: no final congestion table")
    return totals


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    core, regions = read_settings(sys.argv[1])
    entries = read_report(sys.argv[2])
    totals = read_layer_totals(sys.argv[3])

    table = defaultdict(lambda: defaultdict(int))
    for kind, x, y, excess in entries:
        name = "other"
        if not (core[0] <= x <= core[2] and core[1] <= y <= core[3]):
            name = "margin"
        else:
            for region, x0, y0, x1, y1 in regions:
                if x0 <= x < x1 and y0 <= y < y1:
                    name = region
                    break
        table[name][kind] += excess

    names = [region[0] for region in regions] + ["other", "margin"]
    print(f"{'region':<10} {'horizontal':>10} {'vertical':>9} {'total':>7}")
    for name in names:
        horizontal = table[name]["Horizontal"]
        vertical = table[name]["Vertical"]
        print(f"{name:<10} {horizontal:>10} {vertical:>9} {horizontal + vertical:>7}")
    all_h = sum(table[name]["Horizontal"] for name in names)
    all_v = sum(table[name]["Vertical"] for name in names)
    print(f"{'all':<10} {all_h:>10} {all_v:>9} {all_h + all_v:>7}")
    print("layers: " + ", ".join(f"{layer} {count}" for layer, count in totals.items()))


if __name__ == "__main__":
    main()
