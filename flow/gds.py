# ----------------------------------------------------------------
# gds.py: stream a routed DEF with the kit's cell layouts
# ----------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys

import klayout.db as db


# The SRAM layouts carry empty placeholder cells of their bit kit.
EMPTY_ALLOWED = re.compile(r"RM_IHPSG13_\dP_BITKIT_")


def used_masters(def_path):
    masters = set()
    in_components = False
    with open(def_path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("-"):
                masters.add(line.split()[2])
    return masters


# The LEF files are the ones that the layout stages read, so they are
# taken from the flow's settings.
def flow_settings():
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "settings.tcl")
    names = ["kit_dir", "tech_lef", "cell_lef", "macro_masters"]
    program = f"source {{{script}}}\n" + "".join(f"puts \"{name}\t[join ${name}]\"\n" for name in names)
    result = subprocess.run(["tclsh"], input=program, capture_output=True, text=True, check=True)
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        values[name] = value
    return values


def main():
    parser = argparse.ArgumentParser(description="stream a routed DEF to GDS")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--top", default="sma")
    args = parser.parse_args()

    settings = flow_settings()
    kit_ref = settings["kit_dir"]
    klayout_tech = os.path.join(os.path.dirname(kit_ref), "libs.tech", "klayout", "tech")

    macros = sorted(m for m in used_masters(args.def_file) if m.startswith("RM_IHPSG13_"))
    unknown = set(macros) - set(settings["macro_masters"].split())
    if unknown:
        sys.exit(f"gds: macros not in the settings: {' '.join(sorted(unknown))}")
    lef_files = [settings["tech_lef"], settings["cell_lef"]]
    lef_files += [os.path.join(kit_ref, "sg13g2_sram", "lef", name + ".lef") for name in macros]
    gds_files = [os.path.join(kit_ref, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
    gds_files += [os.path.join(kit_ref, "sg13g2_sram", "gds", name + ".gds") for name in macros]
    for path in lef_files + gds_files:
        if not os.path.isfile(path):
            sys.exit(f"gds: missing {path}")

    # The technology's LEF list counts from the DEF's folder, so the LEF
    # files are given here with absolute paths.
    technology = db.Technology()
    technology.load(os.path.join(klayout_tech, "sg13g2.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.map_file = os.path.join(klayout_tech, "sg13g2.map")
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False

    # ----------------------------------------------------------------
    # Routed layout
    # ----------------------------------------------------------------

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # Cells from the LEF views are emptied and filled from the layouts,
    # except the vias that the DEF itself defines.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in gds_files:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    # ----------------------------------------------------------------
    # Checks
    # ----------------------------------------------------------------

    faults = 0
    for cell in merged.each_cell():
        if cell.is_empty() and not EMPTY_ALLOWED.match(cell.name):
            print(f"gds: cell {cell.name} has no layout")
            faults += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"gds: cell {cell.name} is not placed")
            faults += 1
    missing = [m for m in used_masters(args.def_file) if merged.cell(m) is None]
    for name in missing:
        print(f"gds: master {name} is missing")
    faults += len(missing)
    if faults:
        sys.exit(f"gds: {faults} faults, {args.gds_file} not written")

    # No time stamps, so that the same layout streams to the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    merged.write(args.gds_file, options)
    instances = sum(1 for _ in merged.cell(args.top).each_inst())
    print(f"gds: {args.gds_file}, {merged.cells()} cells, {instances} instances in {args.top}")


if __name__ == "__main__":
    main()
