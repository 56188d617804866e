# ----------------------------------------------------------------
# fill.py: fill rules, Activ fill and fill check of the GDS
# ----------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

FILLER = 22

# Layers that the block fills, with their GDS layer numbers
FILLED = {
    "Activ":  1,
    "Metal1": 8,
    "Metal2": 10,
    "Metal3": 30,
    "Metal4": 50,
    "Metal5": 67,
}
METALS = [name for name in FILLED if name.startswith("Metal")]

# Layers that the chip top fills over the block
TOP_FILLED = {
    "TopMetal1": 126,
    "TopMetal2": 134,
}
GATPOLY = 5

# The memories draw Activ to Metal4 and their LEF views obstruct
# Metal1 to Metal4, so no fill may enter them on those layers. Metal5
# fill crosses them between the memory straps.
MACRO_LAYERS = ("Activ", "Metal1", "Metal2", "Metal3", "Metal4")

# Layers that mark devices, for the cells that Activ fill stays off
DEVICE_LAYERS = ((1, 0), (5, 0), (6, 0), (31, 0))
TRANS = (26, 0)
ACTIV_NO_FILL = (1, 23)


def flow_settings(names):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "settings.tcl")
    program = f"source {{{script}}}\n" + "".join(f"puts \"{name}\t[join ${name}]\"\n" for name in names)
    result = subprocess.run(["tclsh"], input=program, capture_output=True, text=True, check=True)
    return dict(line.split("\t", 1) for line in result.stdout.splitlines())


# The density deck reads the kit's defaults and lets the technology's
# own values override them, so the fill reads them the same way.
def kit_rules():
    klayout_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout")
    rules = {}
    for path in ("tech/drc/rule_decks/sg13g2_tech_default.json", "python/sg13g2_pycell_lib/sg13g2_tech_mod.json"):
        with open(os.path.join(klayout_dir, path)) as text:
            rules.update(json.load(text)["drc_rules"])
    return rules


class Block:
    def __init__(self, path, top_name):
        self.layout = db.Layout()
        self.layout.read(path)
        self.top = self.layout.cell(top_name)
        if self.top is None or len(self.layout.top_cells()) != 1:
            sys.exit(f"fill: {path} must have exactly one top cell, {top_name}")
        self.um = 1.0 / self.layout.dbu

        settings = flow_settings(["core_x", "core_y", "core_width", "core_height", "macro_masters"])
        x0, y0 = float(settings["core_x"]), float(settings["core_y"])
        width, height = float(settings["core_width"]), float(settings["core_height"])
        self.core = db.Box(self.dbu(x0), self.dbu(y0), self.dbu(x0 + width), self.dbu(y0 + height))

        masters = set(settings["macro_masters"].split())
        device_layers = [self.layout.find_layer(*pair) for pair in DEVICE_LAYERS]
        device_cells = set()
        for cell in self.layout.each_cell():
            if any(layer is not None and not cell.bbox_per_layer(layer).empty() for layer in device_layers):
                device_cells.add(cell.cell_index())
        self.macros = db.Region()
        self.cells = db.Region()
        for instance in self.top.each_inst():
            if instance.cell.name in masters:
                self.macros.insert(instance.bbox())
            if instance.cell_index in device_cells:
                self.cells.insert(instance.bbox())
        if self.macros.is_empty():
            sys.exit("fill: no memory of the settings is placed in the top cell")

    def dbu(self, value):
        return int(round(value * self.um))

    def shapes(self, layer, datatype):
        index = self.layout.find_layer(layer, datatype)
        if index is None:
            return db.Region()
        return db.Region(self.top.begin_shapes_rec(index))


# ----------------------------------------------------------------
# Metal fill rules for the router
# ----------------------------------------------------------------

# Metal1 to Metal5 get the kit's 5 x 2 um tile first and then squares of
# the kit's minimum fill width, which fit between the routed wires.
def write_rules(args):
    rules = kit_rules()
    layers = {}
    for name in METALS:
        layers[name] = {
            "layer":            FILLED[name],
            "datatype":         0,
            "name":             name,
            "space_to_outline": 0,
            "non-opc": {
                "datatype":          FILLER,
                "width":             [rules["MFil_size_x"], rules["MFil_a1"]],
                "height":            [rules["MFil_size_y"], rules["MFil_a1"]],
                "space_to_fill":     rules["MFil_b"],
                "space_to_non_fill": rules["MFil_c"],
            },
        }
    with open(args.output, "w") as text:
        json.dump({"layers": layers}, text, indent=2)
        text.write("\n")
    print(f"fill rules: {args.output}")


def read_fills(path):
    fills = {name: [] for name in METALS}
    units = None
    inside = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["FILLS"]:
                inside = True
            elif words[:2] == ["END", "FILLS"]:
                break
            elif inside:
                found = re.fullmatch(r"- LAYER (\w+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line.strip())
                if not found or found[1] not in fills:
                    sys.exit(f"fill: unread line in the FILLS of {path}: {line.strip()}")
                fills[found[1]].append(tuple(int(value) for value in found.groups()[1:]))
    if units is None:
        sys.exit(f"fill: no units in {path}")
    return fills, units


# ----------------------------------------------------------------
# Activ fill
# ----------------------------------------------------------------

# Activ stays off every cell, clear of it by the largest of the kit's
# spacings from Activ fill to Activ, GatPoly, Cont, NWell and TRANS.
def fill_activ(block, rules):
    layout = block.layout
    target = layout.layer(FILLED["Activ"], FILLER)
    clearance = max(rules["AFil_c"], rules["AFil_c1"], rules["AFil_d"], rules["AFil_e"])
    keep_out = block.cells.sized(block.dbu(clearance)) + block.macros.sized(block.dbu(clearance))
    keep_out += block.shapes(*TRANS).sized(block.dbu(rules["AFil_e"])) + block.shapes(*ACTIV_NO_FILL)
    allowed = db.Region(block.core) - keep_out

    width, height = rules["AFil_size_x"], rules["AFil_size_y"]
    gap = rules["AFil_space"]
    tile = layout.create_cell("fill_tile_activ")
    tile_box = db.Box(0, 0, block.dbu(width), block.dbu(height))
    tile.shapes(target).insert(tile_box)
    scratch = layout.create_cell("fill_scratch_activ")

    # Each polygon of free space gets its own grid origin. Polygons that
    # touch at a corner can then bring tiles closer than the fill
    # spacing, so both tiles of such a pair are dropped.
    scratch.fill_region(allowed, tile.cell_index(), tile_box, db.Vector(block.dbu(width + gap), 0),
                        db.Vector(block.dbu(rules["AFil_offset"]), block.dbu(height + gap)), None)
    scratch.flatten(False)
    tiles = db.Region(scratch.shapes(target))
    layout.delete_cell(scratch.cell_index())
    layout.delete_cell(tile.cell_index())
    dropped = tiles.interacting(tiles.space_check(block.dbu(rules["AFil_b"])).polygons(1))
    tiles -= dropped

    block.top.shapes(target).insert(tiles)
    return tiles.count(), dropped.count(), tiles.area() / block.um ** 2


# ----------------------------------------------------------------
# Filled copy
# ----------------------------------------------------------------

def fill(args):
    rules = kit_rules()
    block = Block(args.input, args.top)
    for index in block.layout.layer_indexes():
        if block.layout.get_info(index).datatype == FILLER and not block.top.bbox_per_layer(index).empty():
            sys.exit(f"fill: {args.input} already holds fill on {block.layout.get_info(index)}")
    core_area = block.core.area() / block.um ** 2

    # Metal fill from the router, in DEF units
    fills, units = read_fills(args.metal_def)
    scale = block.um / units
    for name in METALS:
        target = block.top.shapes(block.layout.layer(FILLED[name], FILLER))
        area = 0.0
        for x0, y0, x1, y1 in fills[name]:
            target.insert(db.Box(round(x0 * scale), round(y0 * scale), round(x1 * scale), round(y1 * scale)))
            area += (x1 - x0) * (y1 - y0) / units ** 2
        print(f"fill: {name:7s} {len(fills[name]):6d} shapes, {area:8.0f} um2, "
              f"{100.0 * area / core_area:5.2f}% of the core")

    count, dropped, area = fill_activ(block, rules)
    print(f"fill: Activ   {count:6d} shapes, {area:8.0f} um2, {100.0 * area / core_area:5.2f}% of the core, "
          f"{dropped} dropped")

    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    block.layout.write(args.output, options)
    print(f"fill: {args.output}")


# ----------------------------------------------------------------
# Check
# ----------------------------------------------------------------

# The agreement with the chip top: fill only on the block's own layers,
# only in the top cell, inside the core, off the memories and, on Activ,
# off every cell.
def check(args):
    block = Block(args.input, args.top)
    layout = block.layout
    faults = []
    names = {number: name for name, number in {**FILLED, **TOP_FILLED, "GatPoly": GATPOLY}.items()}

    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != FILLER:
            continue
        name = names.get(info.layer, f"layer {info.layer}")
        for cell in layout.each_cell():
            if cell.cell_index() != block.top.cell_index() and not cell.shapes(index).is_empty():
                faults.append(f"{name} fill inside cell {cell.name}")
        if info.layer not in FILLED.values() and not block.top.shapes(index).is_empty():
            faults.append(f"{name} fill ({info}), a layer that the block does not fill: "
                          f"{block.top.shapes(index).size()} shapes")

    core = db.Region(block.core)
    for name, number in FILLED.items():
        fill_shapes = block.shapes(number, FILLER)
        area = fill_shapes.area() / block.um ** 2
        print(f"fill check: {name:7s} {fill_shapes.count():7d} shapes, {area:10.0f} um2")
        if fill_shapes.is_empty():
            faults.append(f"no {name} fill")
        blocked = [("outside the core", fill_shapes - core)]
        if name in MACRO_LAYERS:
            blocked.append(("over a memory", fill_shapes & block.macros))
        if name == "Activ":
            blocked.append(("over a cell", fill_shapes & block.cells))
        for place, region in blocked:
            if not region.is_empty():
                box = region.bbox()
                faults.append(f"{name} fill {place}: {region.count()} shapes, first in "
                              f"({box.left / block.um:.2f}, {box.bottom / block.um:.2f}) um")

    for fault in faults:
        print(f"fill check: FAIL {fault}")
    print(f"fill check {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


# A filled layout with Metal2 fill over a memory and TopMetal1 fill in
# the core, the input on which the check must fail
def plant(args):
    block = Block(args.input, args.top)
    memory = next(iter(block.macros.each())).bbox()
    side = block.dbu(2.0)
    block.top.shapes(block.layout.layer(FILLED["Metal2"], FILLER)).insert(
        db.Box(memory.center(), memory.center() + db.Vector(side, side)))
    block.top.shapes(block.layout.layer(TOP_FILLED["TopMetal1"], FILLER)).insert(
        db.Box(block.core.center(), block.core.center() + db.Vector(side, side)))
    block.layout.write(args.output)
    print(f"fill: planted Metal2 fill over a memory and TopMetal1 fill in {args.output}")


# ----------------------------------------------------------------
# Density from the sign-off run
# ----------------------------------------------------------------

DENSITY_LINE = re.compile(r": (\w+)\s+Density % =\s*([\d.]+)%\s*(.*)$")
DENSITY_RULE = re.compile(r"^(AFil\.g\d?|GFil\.g|M\d\.[jk]|M\dFil\.[hk]|TM\d\.[cd]|LBE\.i)$")
DETAIL = re.compile(r"^text: '(\w+)\s*: (.*)'$")


def density(args):
    figures = {}
    with open(os.path.join(args.drc_dir, "density.log"), errors="replace") as text:
        for line in text:
            found = DENSITY_LINE.search(line)
            if found:
                figures[found[1]] = (float(found[2]), found[3].strip())
    if not figures:
        sys.exit(f"density: no density table in {args.drc_dir}/density.log")
    for name, (value, limits) in figures.items():
        print(f"density: {name:10s} {value:6.2f}%  {limits}")

    report = rdb.ReportDatabase("density")
    report.load(os.path.join(args.drc_dir, "density.lyrdb"))
    failed = 0
    for category in report.each_category():
        if not DENSITY_RULE.match(category.name()):
            continue
        for item in report.each_item_per_category(category.rdb_id()):
            details = {}
            for value in item.each_value():
                found = DETAIL.match(value.to_s())
                if found:
                    details[found[1]] = found[2]
            place = details.get("window_bbox_um", "whole die")
            print(f"density: FAIL {category.name():8s} {details.get('ratio_percent', '?'):>7s}%  "
                  f"limit {details.get('limit_percent', '?')}  window {place}")
            failed += 1
    print(f"density: {failed} failing rules and windows")


def main():
    parser = argparse.ArgumentParser(description="fill rules, Activ fill and fill check of the block's GDS")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("rules", help="metal fill rules for the router")
    command.add_argument("output")
    command.set_defaults(function=write_rules)

    command = commands.add_parser("fill", help="a filled copy of the GDS")
    command.add_argument("input")
    command.add_argument("metal_def", help="DEF whose FILLS the router wrote")
    command.add_argument("output")
    command.add_argument("--top", default="sma")
    command.set_defaults(function=fill)

    command = commands.add_parser("check", help="fill against the chip top's agreement")
    command.add_argument("input")
    command.add_argument("--top", default="sma")
    command.set_defaults(function=check)

    command = commands.add_parser("plant", help="a copy with fill where it must not be")
    command.add_argument("input")
    command.add_argument("output")
    command.add_argument("--top", default="sma")
    command.set_defaults(function=plant)

    command = commands.add_parser("density", help="densities and failing windows of a sign-off run")
    command.add_argument("drc_dir")
    command.set_defaults(function=density)

    args = parser.parse_args()
    sys.exit(args.function(args))


if __name__ == "__main__":
    main()
