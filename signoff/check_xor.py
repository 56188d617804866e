#!/usr/bin/env python3
# ----------------------------------------------------------------
# check_xor.py: layer XOR of two GDS files below Metal1
# ----------------------------------------------------------------
"""Compare two layouts on every drawn layer below Metal1.

usage: check_xor.py LAYER_PROPERTIES.lyp TOP A.gds B.gds
       check_xor.py --move-one LAYER_PROPERTIES.lyp TOP B.gds OUT.gds

The layers are the kit's drawn layers (purpose drawing) less the back
end: Metal1 and every layer from it up, with their vias, the MIM layers
and the passivation. Each layer is compared flat over the top cell, and
any difference fails. --move-one writes a copy of B with one standard
cell moved by one site, the input on which the check must fail.
"""

import re
import sys

import klayout.db as db

BACK_END = re.compile(r"^(Metal\d|TopMetal\d|Via\d|TopVia\d|MIM|Vmim|Passiv|dfpad|NoMetFiller"
                      r"|BackMetal\d|BackPassiv|IntBond\w*|DevBond\w*|Redist|AntVia\d|AntMetal\d"
                      r"|Polimide|AlCuStop|MEMPAD|MEMVia|TEXT)$")
SITE_UM = 0.48


def front_end_layers(path):
    text = open(path).read()
    layers = []
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>([^<]*)</source>", text):
        found = re.fullmatch(r"(\w+)\.drawing", name)
        numbers = re.match(r"(\d+)/(\d+)", source)
        if not found or not numbers:
            continue
        if BACK_END.match(found[1]):
            continue
        layers.append((found[1], int(numbers[1]), int(numbers[2])))
    names = [layer[0] for layer in layers]
    for needed in ("Activ", "GatPoly", "Cont", "NWell", "pSD", "nSD"):
        if needed not in names:
            raise SystemExit(f"check_xor: the layer properties lack {needed}")
    return layers


def top_cell(layout, name, path):
    cell = layout.cell(name)
    if cell is None:
        raise SystemExit(f"check_xor: no cell {name} in {path}")
    return cell


def compare(properties, name, first, second):
    layers = front_end_layers(properties)
    layouts = []
    for path in (first, second):
        layout = db.Layout()
        layout.read(path)
        layouts.append((layout, top_cell(layout, name, path)))
    (layout_a, top_a), (layout_b, top_b) = layouts
    if layout_a.dbu != layout_b.dbu:
        raise SystemExit("check_xor: the two layouts have different database units")

    store = db.DeepShapeStore()
    differing = 0
    shapes_compared = 0
    for layer_name, number, datatype in layers:
        index_a = layout_a.find_layer(number, datatype)
        index_b = layout_b.find_layer(number, datatype)
        if index_a is None and index_b is None:
            continue
        region_a = db.Region(top_a.begin_shapes_rec(index_a), store) if index_a is not None else db.Region()
        region_b = db.Region(top_b.begin_shapes_rec(index_b), store) if index_b is not None else db.Region()
        shapes_compared += region_a.count()
        difference = region_a ^ region_b
        count = difference.count()
        if count:
            differing += 1
            box = difference.bbox()
            print(f"xor: {layer_name} ({number}/{datatype}) differs in {count} shapes within "
                  f"{box.left * layout_a.dbu:.3f} {box.bottom * layout_a.dbu:.3f} "
                  f"{box.right * layout_a.dbu:.3f} {box.top * layout_a.dbu:.3f}")
        else:
            print(f"xor: {layer_name} ({number}/{datatype}) equal")
    print(f"xor: {len(layers)} layers below Metal1 named, {shapes_compared} shapes compared, "
          f"{differing} layers differ")
    if shapes_compared == 0:
        raise SystemExit("check_xor: no shape compared")
    print("xor PASS" if differing == 0 else "xor FAIL")
    return 0 if differing == 0 else 1


def move_one(properties, name, source, target):
    layout = db.Layout()
    layout.read(source)
    top = top_cell(layout, name, source)
    step = int(round(SITE_UM / layout.dbu))
    for instance in top.each_inst():
        if instance.cell.name.startswith("sg13g2_") and not instance.cell.name.startswith("sg13g2_fill"):
            moved = instance.cell_inst.dup()
            moved.trans = db.Trans(db.Vector(step, 0)) * moved.trans
            print(f"move-one: {instance.cell.name} moved by {SITE_UM} um")
            instance.cell_inst = moved
            break
    else:
        raise SystemExit("check_xor: no standard cell to move")
    layout.write(target)
    return 0


def main():
    if len(sys.argv) == 6 and sys.argv[1] == "--move-one":
        return move_one(*sys.argv[2:])
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    return compare(*sys.argv[1:])


if __name__ == "__main__":
    sys.exit(main())
