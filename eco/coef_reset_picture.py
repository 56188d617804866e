#!/usr/bin/env python3
# ----------------------------------------------------------------
# coef_reset_picture.py: spare cells and wires of the coefficient-reset change
# ----------------------------------------------------------------
"""usage: picture.py DEF PNG LEF..."""

import os
import re
import sys

os.environ.setdefault("QT_QPA_PLATFORM", "offscreen")

import klayout.db as db
import klayout.lay as lay

GROUPS = {
    #  group      colour     legend
    "clear":    (0xd62728, "NAND2 with the reset"),
    "next":     (0x1f77b4, "inverter to D"),
}

IMAGE_WIDTH = 840
ZOOM_PAD = 12.0
CHARACTER_WIDTH = 8


def fail(message):
    sys.exit(f"picture: {message}")


def net_group(name):
    for prefix, group in (("coef_reset_clear_n_", "clear"), ("coef_reset_next_", "next")):
        if name.startswith(prefix):
            return group
    fail(f"net {name} belongs to no group")


# LEF

def read_lef(paths):
    sizes, classes, outputs = {}, {}, {}
    site = None
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if line.startswith("SITE "):
                    macro = "SITE " + words[1]
                elif line.startswith("MACRO "):
                    macro = words[1]
                    outputs[macro] = set()
                elif words[0] == "SIZE" and macro:
                    size = (float(words[1]), float(words[3]))
                    if macro.startswith("SITE "):
                        site = size
                    else:
                        sizes[macro] = size
                elif words[0] == "CLASS" and macro and not pin:
                    classes[macro] = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif macro and (words[1] == macro or "SITE " + words[1] == macro):
                        macro = None
    return sizes, classes, outputs, site


# DEF

def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    end = text.find(f"\nEND {name}", start.end() if start else 0)
    if not start or end < 0:
        fail(f"no {name} section")
    return text[start.end():end]


def read_route(words, scale):
    """Wire segments and vias of a net's ROUTED text, in um."""
    segments, vias = [], []
    index = words.index("ROUTED") + 1 if "ROUTED" in words else len(words)
    layer, last = None, None
    while index < len(words):
        word = words[index]
        if word == "+":
            break
        if word == "NEW":
            layer, last = words[index + 1], None
            index += 2
            continue
        if layer is None:
            layer, last = word, None
            index += 1
            continue
        if word == "(":
            close = words.index(")", index)
            x, y = words[index + 1:index + 3]
            x = last[0] if x == "*" else float(x) / scale
            y = last[1] if y == "*" else float(y) / scale
            if last is not None:
                segments.append((layer, last, (x, y)))
            last = (x, y)
            index = close + 1
        elif word == "RECT" or word == "VIRTUAL":
            index = words.index(")", index) + 1
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif word == "TAPER":
            index += 1
        else:
            vias.append((word, last))
            index += 1
    return segments, vias


def read_def(path, blocks):
    with open(path) as handle:
        text = handle.read()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [float(value) / scale for value in
           re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \) ;", text, re.M).groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((float(x) / scale, float(y) / scale, int(count_x) * float(step_x) / scale,
                     int(count_y), float(step_y) / scale))

    # Placed spare cells and macros
    cells = {}
    for statement in section(text, "COMPONENTS").split(";"):
        words = statement.split()
        if len(words) < 3 or not (words[1].startswith("spare_") or words[2] in blocks):
            continue
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED"):
                cells[words[1]] = (words[2], float(words[index + 2]) / scale,
                                   float(words[index + 3]) / scale, words[index + 5])

    # Nets named coef_reset_* and the spare groups' own nets
    nets = {}
    for statement in section(text, "NETS").split(";"):
        head = statement.lstrip()
        if not head.startswith("- coef_reset_") and not head.startswith("- spare_"):
            continue
        words = statement.split()
        pins, index = [], 2
        while index < len(words) and words[index] == "(":
            pins.append((words[index + 1], words[index + 2]))
            index += 4
        nets[words[1]] = (pins, words)
    return die, rows, cells, nets, scale


def cell_box(cell, sizes):
    master, x, y, orient = cell
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


# Spares of the change

if len(sys.argv) < 4:
    fail(__doc__.strip())
def_path, png_path, lef_paths = sys.argv[1], sys.argv[2], sys.argv[3:]

sizes, classes, outputs, site = read_lef(lef_paths)
blocks = {master for master, kind in classes.items() if kind == "BLOCK"}
if site is None:
    fail("no SITE in the LEF files given")
die, rows, cells, nets, scale = read_def(def_path, blocks)

for name, (master, *_rest) in cells.items():
    if master not in sizes:
        fail(f"{name}: {master} is in no LEF given")

# A spare is used when one of its pins is on a coef_reset_* net. Its group
# is the one of the coef_reset_* net that it drives, or for a flop, of its D.
marked = {}
for net, (pins, _words) in sorted(nets.items()):
    if not net.startswith("coef_reset_"):
        continue
    for instance, pin in pins:
        if not instance.startswith("spare_"):
            continue
        drives = pin in outputs[cells[instance][0]]
        if drives or instance not in marked or not marked[instance][2]:
            marked[instance] = (net_group(net), net, drives)

if not marked:
    fail(f"no spare cell of {def_path} is on a coef_reset_* net")

# Drawn nets: every coef_reset_* net, and the existing nets that a marked
# cell drives (spare flop outputs), which gained loads.
drawn = {}
for net, (pins, words) in nets.items():
    driver = [instance for instance, pin in pins
              if instance in marked and pin in outputs[cells[instance][0]]]
    if net.startswith("coef_reset_"):
        drawn[net] = (net_group(net), *read_route(words, scale))
    elif driver:
        drawn[net] = (marked[driver[0]][0], *read_route(words, scale))
if not any(segments for net, (_group, segments, _vias) in drawn.items() if net.startswith("coef_reset_")):
    fail(f"no coef_reset_* net of {def_path} is routed")

for instance in sorted(marked):
    group, net, _drives = marked[instance]
    print(f"{instance:20s} {cells[instance][0]:18s} {group:8s} {net}")


def length(segments):
    return sum(abs(end[0] - start[0]) + abs(end[1] - start[1]) for _layer, start, end in segments)


new_nets = [net for net in drawn if net.startswith("coef_reset_")]
new_length = sum(length(drawn[net][1]) for net in new_nets)
old_length = sum(length(drawn[net][1]) for net in drawn if net not in new_nets)

# Layout of the picture

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
styles = []


def darker(colour):
    return sum(int(((colour >> shift) & 0xff) * 0.55) << shift for shift in (16, 8, 0))


def layer(fill, frame, pattern, width=1):
    index = layout.layer(len(styles) + 1, 0)
    styles.append((len(styles) + 1, fill, frame, pattern, width))
    return index


# Later layers are drawn over earlier ones. Texts go on a layer without
# frame lines, which would put a dot at each text's origin.
#                       fill      frame     pattern  width
row_layer     = layer(0xf2f2f2, 0xf2f2f2, 0)
memory_layer  = layer(0xcccccc, 0x8c8c8c, 0)
die_layer     = layer(0x000000, 0x000000, 1,       2)
core_layer    = layer(0x000000, 0xa0a0a0, 1)
window_layer  = layer(0x000000, 0x505050, 1)
wire_layers = {group: layer(colour, colour, 0, 2) for group, (colour, _text) in GROUPS.items()}
mark_layers = {group: layer(colour, darker(colour), 0) for group, (colour, _text) in GROUPS.items()}
backing_layer = layer(0xffffff, 0xffffff, 0,       0)
text_layer    = layer(0x202020, 0x202020, 1,       0)

# Block shapes in um, drawn once whole and once magnified
shapes = {index: db.Region() for index in range(len(styles))}


def add(index, shape):
    shapes[index].insert(shape.to_itype(layout.dbu))


die_box = db.DBox(*die)
add(die_layer, db.DPolygon(die_box))

core_box = db.DBox()
for x, y, width, count, step in rows:
    for row in range(count):
        box = db.DBox(x, y + row * step, x + width, y + row * step + site[1])
        add(row_layer, box)
        core_box += box
add(core_layer, db.DPolygon(core_box))

memories = [name for name, cell in cells.items() if cell[0] in blocks]
for name in memories:
    add(memory_layer, cell_box(cells[name], sizes))

for instance, (group, _net, _drives) in marked.items():
    add(mark_layers[group], cell_box(cells[instance], sizes))

via_size = 0.6
for net, (group, segments, vias) in drawn.items():
    for _layer, start, end in segments:
        add(wire_layers[group], db.DPath([db.DPoint(*start), db.DPoint(*end)], 0.3))
    for _via, point in vias:
        add(wire_layers[group], db.DBox(point[0] - via_size, point[1] - via_size,
                                        point[0] + via_size, point[1] + via_size))

# Zoomed window around the change
window = db.DBox()
for instance in marked:
    window += cell_box(cells[instance], sizes)
for _net, (group, segments, _vias) in drawn.items():
    for _layer, start, end in segments:
        window += db.DPoint(*start)
        window += db.DPoint(*end)
window = window.enlarged(ZOOM_PAD, ZOOM_PAD) & die_box

# Panels, labels and legend

margin = 0.02 * die_box.width()
pixel = (die_box.width() + 2 * margin) / IMAGE_WIDTH
line = 18 * pixel
zoom = die_box.width() / window.width()
zoom_top = die_box.bottom - 2 * line
magnified = db.DCplxTrans(zoom, 0, False, db.DVector(die_box.left - window.left * zoom,
                                                     zoom_top - window.top * zoom))
zoom_frame = window.transformed(magnified)
window_region = db.Region(window.to_itype(layout.dbu))

for index, region in shapes.items():
    if region.is_empty():
        continue
    top.shapes(index).insert(region.merged())
    if index not in (die_layer, core_layer):
        top.shapes(index).insert((region & window_region).transformed(magnified.to_itrans(layout.dbu)))
top.shapes(window_layer).insert(db.DPolygon(window))
top.shapes(window_layer).insert(db.DPolygon(zoom_frame))


def label(text, x, y, halign=db.HAlign.HAlignLeft, backed=False):
    shape = db.DText(text, x, y)
    shape.halign = halign
    top.shapes(text_layer).insert(shape)
    if backed:
        width = CHARACTER_WIDTH * len(text) * pixel
        left = x - width if halign == db.HAlign.HAlignRight else x
        top.shapes(backing_layer).insert(db.DBox(left - 2 * pixel, y + 2 * pixel,
                                                 left + width + 2 * pixel, y + 18 * pixel))


def instance_label(instance):
    box = cell_box(cells[instance], sizes).transformed(magnified)
    if box.center().x < zoom_frame.center().x:
        label(instance, box.right + 4 * pixel, box.bottom - 3 * pixel, backed=True)
    else:
        label(instance, box.left - 4 * pixel, box.bottom - 3 * pixel, db.HAlign.HAlignRight, backed=True)


label(f"{os.path.basename(def_path)}: {len(memories)} memories,"
      " spare cells of the change and their nets", die_box.left, die_box.top + 6 * pixel)
label(f"the change, x {window.left:.0f} to {window.right:.0f} um,"
      f" y {window.bottom:.0f} to {window.top:.0f} um, magnified {zoom:.1f}x",
      die_box.left, zoom_top + 4 * pixel)

# Flop names
flops = sorted((cells[instance][1], instance) for instance, (_group, _net, drives) in marked.items()
               if not drives)
for _x, instance in flops:
    instance_label(instance)

# Legend
legend_top = zoom_frame.bottom - 1.5 * line
column = die_box.width() / 3
for count, (group, (_colour, text)) in enumerate(GROUPS.items()):
    x = die_box.left + (count % 3) * column
    y = legend_top - (count // 3) * line
    top.shapes(mark_layers[group]).insert(db.DBox(x, y, x + 10 * pixel, y + 10 * pixel))
    label(text, x + 16 * pixel, y)
label(f"boxes: {len(marked)} spare cells, lines: {len(new_nets)} new nets ({new_length:.0f} um) and"
      f" {len(drawn) - len(new_nets)} spare nets that gained loads ({old_length:.0f} um)",
      die_box.left, legend_top - 2 * line)
label("made by make coef-picture (eco/coef_reset_picture.py)", die_box.left, legend_top - 3 * line)

# Rendering

view = lay.LayoutView()
for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                   ("text-visible", "true"), ("text-font", "0"),
                   ("apply-text-trans", "false"), ("cell-box-visible", "false"),
                   ("text-lazy-rendering", "false")):
    view.set_config(key, value)
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for number, fill, frame, pattern, width in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)

frame_box = db.DBox(die_box.left - margin, legend_top - 3 * line - margin,
                    die_box.right + margin, die_box.top + line + margin)
height = round(IMAGE_WIDTH * frame_box.height() / frame_box.width())
view.save_image_with_options(png_path, IMAGE_WIDTH, height, 0, 1, 0, frame_box, False)

print(f"picture: {png_path}, {len(marked)} cells marked, {len(drawn)} nets drawn ({len(new_nets)} coef_reset_*),"
      f" wire {new_length:.0f} um on coef_reset_* nets and {old_length:.0f} um on the others")
