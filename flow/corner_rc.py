#!/usr/bin/env python3
# ----------------------------------------------------------------
# corner_rc.py: wire RC per corner from the kit's rule sets
# ----------------------------------------------------------------
"""Write the flow's wire values for each timing corner.

The kit ships extraction rules at minimum, nominal and maximum RC.
Each layer's scale is the mean ratio of the minimum or maximum set to
the nominal one, over every capacitance and resistance entry of that
layer. The nominal values are the platform's layer values; vias take
the technology LEF's resistance per cut.

usage: corner_rc.py SET_RC TECH_LEF RULES_DIR OUT.tcl OUT.json
"""

import json
import re
import sys
from collections import defaultdict
from pathlib import Path

# Flow corner, rule set of the kit
CORNER_RULES = {"slow": "max", "typ": "nom", "fast": "min"}
RULE_FILE = "ihp-sg13g2.{}.magic.rules"
SIGNAL_LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")
LAYER_NAMES = {1: "Metal1", 2: "Metal2", 3: "Metal3", 4: "Metal4", 5: "Metal5",
               6: "TopMetal1", 7: "TopMetal2"}


def read_rules(path):
    """{(layer, table, index): [values]} for every row of every table."""
    rows = {}
    table = None
    for line in Path(path).read_text().splitlines():
        header = re.match(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\s*(.*)$", line)
        if header:
            table = (int(header[1]), header[2], header[3].strip())
            index = 0
            continue
        if line.startswith("END DIST"):
            table = None
            continue
        if table and re.match(r"^[0-9.eE+-]+\s", line):
            rows[table + (index,)] = [float(value) for value in line.split()]
            index += 1
    if not rows:
        raise SystemExit(f"corner_rc: no rule tables in {path}")
    return rows


def layer_scales(nominal, other):
    """{layer: (capacitance scale, resistance scale)}."""
    capacitance = defaultdict(list)
    resistance = defaultdict(list)
    for key, values in nominal.items():
        if key not in other:
            raise SystemExit(f"corner_rc: rule sets differ in shape at {key}")
        corner = other[key]
        layer = key[0]
        if key[1] == "RESOVER":
            if values[3] > 0:
                resistance[layer].append(corner[3] / values[3])
        else:
            for column in (1, 2):
                if values[column] > 0:
                    capacitance[layer].append(corner[column] / values[column])
    scales = {}
    for layer in sorted(set(capacitance) | set(resistance)):
        if not capacitance[layer] or not resistance[layer]:
            raise SystemExit(f"corner_rc: layer {layer} lacks capacitance or resistance entries")
        scales[LAYER_NAMES[layer]] = (sum(capacitance[layer]) / len(capacitance[layer]),
                                      sum(resistance[layer]) / len(resistance[layer]))
    return scales


def read_platform_rc(path):
    """{layer: (ohm per um in kohm, pF per um)} from set_layer_rc lines."""
    layers = {}
    for match in re.finditer(r"^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)",
                             Path(path).read_text(), re.M):
        layers[match[1]] = (float(match[2]), float(match[3]))
    for layer in SIGNAL_LAYERS:
        if layer not in layers:
            raise SystemExit(f"corner_rc: no platform value for {layer}")
    return layers


def read_platform_wire_rc(path):
    """{kind: (kohm per um, pF per um)} from set_wire_rc lines."""
    wires = {}
    for match in re.finditer(r"^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)",
                             Path(path).read_text(), re.M):
        wires[match[1]] = (float(match[2]), float(match[3]))
    if set(wires) != {"signal", "clock"}:
        raise SystemExit("corner_rc: no platform wire values for signal and clock")
    return wires


def read_cut_resistance(path):
    """{cut layer: ohms a cut} from the technology LEF."""
    text = re.sub(r"#.*", "", Path(path).read_text())
    cuts = {}
    for name, body in re.findall(r"^\s*LAYER\s+(\w+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        if re.search(r"^\s*TYPE\s+CUT\s*;", body, re.M):
            found = re.search(r"^\s*RESISTANCE\s+([\d.eE+-]+)\s*;", body, re.M)
            if found:
                cuts[name] = float(found[1])
    if not {"Via1", "Via2", "Via3", "Via4"} <= set(cuts):
        raise SystemExit("corner_rc: the technology LEF lacks a via resistance")
    return cuts


def main():
    if len(sys.argv) != 6:
        raise SystemExit(__doc__)
    set_rc, tech_lef, rules_dir, out_tcl, out_json = sys.argv[1:]
    platform = read_platform_rc(set_rc)
    platform_wires = read_platform_wire_rc(set_rc)
    cuts = read_cut_resistance(tech_lef)
    nominal = read_rules(Path(rules_dir) / RULE_FILE.format("nom"))

    wires = []
    vias = []
    averages = []
    summary = {}
    for corner, rules in CORNER_RULES.items():
        scales = layer_scales(nominal, read_rules(Path(rules_dir) / RULE_FILE.format(rules)))
        for layer, (ohms, farads) in platform.items():
            cap_scale, res_scale = scales[layer]
            wires.append(f"    {corner:<5} {layer:<9} {ohms * res_scale:.5E} {farads * cap_scale:.5E}")
        for cut, ohms in sorted(cuts.items()):
            vias.append(f"    {corner:<5} {cut:<9} {ohms / 1000:.5E}")
        signal = [scales[layer] for layer in SIGNAL_LAYERS]
        cap_mean = sum(scale[0] for scale in signal) / len(signal)
        res_mean = sum(scale[1] for scale in signal) / len(signal)
        for kind, (ohms, farads) in platform_wires.items():
            averages.append(f"    {corner:<5} {kind:<9} {ohms * res_mean:.5E} {farads * cap_mean:.5E}")
        summary[corner] = {
            "rules": rules,
            "capacitance_scale": round(sum(scale[0] for scale in signal) / len(signal), 4),
            "resistance_scale": round(sum(scale[1] for scale in signal) / len(signal), 4),
            "layers": {layer: {"capacitance_scale": round(c, 4), "resistance_scale": round(r, 4)}
                       for layer, (c, r) in scales.items()},
        }
    lines = ["# Generated by flow/corner_rc.py from the kit's rule sets; do not edit.", "",
             "# corner layer resistance (kohm/um) capacitance (pF/um)",
             "set corner_wire_rc {", *wires, "}", "",
             "# corner wire kind resistance (kohm/um) capacitance (pF/um), before layers are known",
             "set corner_average_rc {", *averages, "}", "",
             "# corner cut resistance (kohm)",
             "set corner_via_rc {", *vias, "}", "",
             "# corner capacitance and resistance scale, mean of Metal2 to Metal5",
             "set corner_scale {",
             *[f"    {corner:<5} {summary[corner]['capacitance_scale']:.4f} {summary[corner]['resistance_scale']:.4f}"
               for corner in CORNER_RULES],
             "}", ""]
    summary["cuts_ohm"] = cuts

    Path(out_tcl).write_text("\n".join(lines))
    Path(out_json).write_text(json.dumps(summary, indent=2) + "\n")
    for corner in CORNER_RULES:
        print(f"corner_rc: {corner} ({summary[corner]['rules']} rules): capacitance x"
              f"{summary[corner]['capacitance_scale']}, resistance x{summary[corner]['resistance_scale']}"
              " on Metal2 to Metal5")


if __name__ == "__main__":
    main()
