#!/usr/bin/env python3
# ----------------------------------------------------------------
# region_density.py: routed cell density by region
# ----------------------------------------------------------------
"""Cell area over row area in each region of a routed DEF.

usage: region_density.py [--aim PERCENT] [--west A1,A2,A3] [--open REGION ...] DEF SETTINGS.tcl GRADE.tcl

Cells count by their centre, fill cells and memories not at all, as
the flow's own density report counts them. The settings are read as
the flow reads them, SETTINGS.tcl with GRADE.tcl sourced after it.
Every region of the west column must stay under the aim, unless it is
named as an open target (--open), which the project lists in its
pending file with its cause. An open region that is under the aim
fails too, so that the list stays true. A region of the other columns
above the aim is listed with its density and does not fail the check.
"""

import argparse
import math
import os
import re
import subprocess
import sys
from pathlib import Path


class Failure(Exception):
    pass


# ----------------------------------------------------------------
# Settings
# ----------------------------------------------------------------

SETTINGS_DUMP = r"""
set ::env(FLOW_GRADE) [lindex $argv 1]
set ::env(FLOW_TRIAL) ""
source [lindex $argv 0]
puts "core $core_x $core_y"
foreach {name x0 y0 x1 y1} $regions {
    puts "region $name $x0 $y0 $x1 $y1"
}
puts "lef $tech_lef"
puts "lef $cell_lef"
foreach master $macro_masters {
    puts "memory $master $kit_dir/sg13g2_sram/lef/$master.lef"
}
"""


def read_settings(settings, grade):
    environment = dict(os.environ)
    environment.setdefault("PDK_ROOT", "/opt/pdk")
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    result = subprocess.run(["tclsh", "/dev/stdin", str(settings), str(grade)], input=SETTINGS_DUMP,
                            capture_output=True, text=True, env=environment)
    if result.returncode != 0:
        raise Failure(f"settings: {settings} with {grade} did not read: {result.stderr.strip()}")
    core = None
    regions = []
    lefs = []
    memories = set()
    for line in result.stdout.splitlines():
        words = line.split()
        if words[0] == "core" and len(words) == 3:
            core = (float(words[1]), float(words[2]))
        elif words[0] == "region" and len(words) == 6:
            regions.append((words[1], *map(float, words[2:])))
        elif words[0] == "lef" and len(words) == 2:
            lefs.append(words[1])
        elif words[0] == "memory" and len(words) == 3:
            memories.add(words[1])
        else:
            raise Failure(f"settings: unparsed line '{line}'")
    if core is None or not regions or len(lefs) != 2 or not memories:
        raise Failure("settings: core origin, regions, libraries or memories missing")
    return core, regions, lefs, memories


# ----------------------------------------------------------------
# Libraries and layout
# ----------------------------------------------------------------

def read_sizes(paths):
    sizes = {}
    name = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                name = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY" and name is not None:
                sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
            elif len(words) >= 2 and words[0] == "END" and words[1] == name:
                name = None
    if not sizes:
        raise Failure("libraries: no cell sizes in " + " ".join(paths))
    return sizes


def def_statements(text, section):
    match = re.search(rf"^{section} (\d+) ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        raise Failure(f"layout: no {section} section")
    statements = [" ".join(part.split()) for part in match.group(2).split(";") if part.strip()]
    if len(statements) != int(match.group(1)):
        raise Failure(f"layout: {len(statements)} {section} read, {match.group(1)} declared")
    return statements


def read_layout(path, sizes, memories):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise Failure(f"layout: no units in {path}")
    scale = int(units.group(1))

    rows = []
    pattern = re.compile(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", re.M)
    for site, x, y, across, up, step_x, step_y in pattern.findall(text):
        if site not in sizes:
            raise Failure(f"layout: rows of unknown site {site}")
        width, height = (round(value * scale) for value in sizes[site])
        x, y = int(x), int(y)
        rows.append((x, y, x + (int(across) - 1) * int(step_x) + width, y + (int(up) - 1) * int(step_y) + height))
    if not rows:
        raise Failure(f"layout: no rows in {path}")

    cells = []
    placed = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        if words[0] != "-" or len(words) < 3:
            raise Failure(f"layout: unparsed component '{statement[:80]}'")
        master = words[2]
        if master in memories or master.startswith("sg13g2_fill_"):
            continue
        if master not in sizes:
            raise Failure(f"layout: {words[1]} is of unknown master {master}")
        location = placed.search(statement)
        if not location:
            continue
        width, height = (round(value * scale) for value in sizes[master])
        if location.group(4) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(location.group(2)), int(location.group(3))
        cells.append(((2 * x0 + width) // 2, (2 * y0 + height) // 2, float(width) * height))
    if not cells:
        raise Failure(f"layout: no placed cells in {path}")
    return scale, rows, cells


# ----------------------------------------------------------------
# Density
# ----------------------------------------------------------------

def densities(core, regions, scale, rows, cells):
    def dbu(microns):
        return math.floor(microns * scale + 0.5)

    table = []
    for name, x0, y0, x1, y1 in regions:
        x0, y0 = dbu(core[0] + x0), dbu(core[1] + y0)
        x1, y1 = dbu(core[0] + x1), dbu(core[1] + y1)
        row_area = 0.0
        for rx0, ry0, rx1, ry1 in rows:
            dx = min(x1, rx1) - max(x0, rx0)
            dy = min(y1, ry1) - max(y0, ry0)
            if dx > 0 and dy > 0:
                row_area += float(dx) * dy
        cell_area = sum(area for cx, cy, area in cells if x0 <= cx < x1 and y0 <= cy < y1)
        if row_area <= 0:
            raise Failure(f"region {name}: no rows")
        table.append((name, cell_area / scale ** 2, row_area / scale ** 2, 100.0 * cell_area / row_area))
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layout")
    parser.add_argument("settings")
    parser.add_argument("grade")
    parser.add_argument("--aim", type=float, default=65.0, help="density aim in percent")
    parser.add_argument("--west", default="A1,A2,A3", help="regions of the west column")
    parser.add_argument("--open", action="append", default=[], help="west region over the aim, listed as open")
    options = parser.parse_args()

    try:
        core, regions, lefs, memories = read_settings(options.settings, options.grade)
        west = options.west.split(",")
        missing = [name for name in west + options.open if name not in [region[0] for region in regions]]
        if missing:
            raise Failure(f"settings: no region {', '.join(missing)}")
        sizes = read_sizes(lefs)
        scale, rows, cells = read_layout(options.layout, sizes, memories)
        table = densities(core, regions, scale, rows, cells)
    except (Failure, OSError, ValueError) as error:
        print(f"region_density: {error}")
        print("region_density FAIL")
        return 1

    over = []
    listed = []
    opened = []
    stale = []
    print(f"{'region':<10} {'cells_um2':>12} {'rows_um2':>12} {'density':>8}")
    for name, cell_area, row_area, density in table:
        note = ""
        if name in west and density >= options.aim and name in options.open:
            opened.append(f"{name} {density:.1f}%")
            note = f"  over the aim of {options.aim:g}%, open"
        elif name in west and density >= options.aim:
            over.append(f"{name} {density:.1f}%")
            note = f"  over the aim of {options.aim:g}%"
        elif name in options.open:
            stale.append(f"{name} {density:.1f}%")
            note = f"  under the aim of {options.aim:g}%, but named open"
        elif name not in west and density > options.aim:
            listed.append(name)
            note = f"  listed, above the aim of {options.aim:g}%"
        print(f"{name:<10} {cell_area:12.0f} {row_area:12.0f} {density:7.1f}%{note}")
    print(f"region_density: {len(cells)} cells of {options.layout}")

    if opened:
        print(f"region_density: open west regions over the aim of {options.aim:g}%: {', '.join(opened)}")
    if over or stale:
        if over:
            print(f"region_density: west column at or over the aim of {options.aim:g}%: {', '.join(over)}")
        if stale:
            print(f"region_density: named open but under the aim of {options.aim:g}%: {', '.join(stale)}")
        print("region_density FAIL")
        return 1
    print(f"region_density: west column under {options.aim:g}% but for {len(opened)} open regions, "
          f"{len(listed)} other regions listed")
    print("region_density PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
