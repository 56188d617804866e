#!/usr/bin/env python3
# ----------------------------------------------------------------
# clock_sinks.py: clk spread by cause, worst pairs, spare power
# ----------------------------------------------------------------

import argparse
import csv
import json
import re
import statistics
import sys
from pathlib import Path

CORNERS = ("slow", "fast")

# A tree net counts as a detour when its route is this much longer than
# the box around its pins.
DETOUR_RATIO = 3.0
DETOUR_EXCESS_UM = 500.0

# Register pairs whose clock arrivals differ by more than these are
# counted in the summary.
DIFFERENCE_STEPS_NS = (0.1, 0.2, 0.3)


class SummaryError(Exception):
    pass


def read_table(path):
    if not path.exists():
        raise SummaryError(f"no table {path}")
    with path.open(newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def instance_of(pin):
    return pin.rsplit("/", 1)[0]


# ----------------------------------------------------------------
# Timing reports
# ----------------------------------------------------------------

LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:[\^v]\s+)?(.*?)\s*$")
CLOCK_PIN = re.compile(r"/(?:[AB]_)?CLK \(")


def parse_block(block):
    """One path of a full_clock_expanded report as a dict, times in ns."""
    fields = {}
    for key, pattern in (("startpoint", r"^Startpoint: (\S+)"), ("endpoint", r"^Endpoint: (\S+)"),
                         ("group", r"^Path Group: (\S+)"), ("type", r"^Path Type: (\w+)")):
        match = re.search(pattern, block, re.M)
        if not match:
            raise SummaryError(f"path without {key}: {block[:200]}")
        fields[key] = match.group(1)
    if "data arrival time" not in block:
        raise SummaryError(f"path without arrival: {block[:200]}")
    arrival_part, required_part = block.split("data arrival time", 1)

    # Launch: the startpoint's clock pin, or the reference pin of a port
    launch = None
    for line in arrival_part.splitlines():
        match = LINE.match(line)
        if match and CLOCK_PIN.search(match.group(3) + " "):
            launch = float(match.group(2))
            break

    # Capture: the last clock pin before the uncertainty, from the edge
    edge = capture = crpr = slack = None
    for line in required_part.splitlines():
        match = LINE.match(line)
        if not match:
            continue
        delay, time, text = float(match.group(1)), float(match.group(2)), match.group(3)
        if text.startswith("clock ") and text.endswith("(rise edge)") and edge is None:
            edge = time
        elif CLOCK_PIN.search(text + " ") and capture is None and edge is not None:
            capture = time - edge
        elif text == "clock reconvergence pessimism":
            crpr = delay
    match = re.search(r"^\s*(-?\d+\.\d+)\s+slack", required_part, re.M)
    if match:
        slack = float(match.group(1))
    if None in (launch, capture, crpr, slack):
        raise SummaryError(f"path {fields['startpoint']} to {fields['endpoint']} not read: "
                           f"launch {launch}, capture {capture}, crpr {crpr}, slack {slack}")
    fields.update(launch=launch, capture=capture, crpr=crpr, slack=slack)

    # The clock's share of the check. Hold loses what setup gains.
    share = capture - launch + crpr
    fields["share"] = share
    fields["cost"] = share if fields["type"] == "min" else -share
    return fields


def read_paths(path):
    if not path.exists():
        raise SummaryError(f"no report {path}")
    text = path.read_text()
    blocks = re.split(r"\n(?=Startpoint: )", text)
    return [parse_block(block) for block in blocks if block.startswith("Startpoint: ")]


# ----------------------------------------------------------------
# Tree and sinks
# ----------------------------------------------------------------

def crossed_memories(tree_row, children, memories):
    """Memories that lie between the pins of a tree net."""
    points = [(float(tree_row["x_um"]), float(tree_row["y_um"]))]
    points += [(float(child["x_um"]), float(child["y_um"])) for child in children]
    low_x, high_x = min(p[0] for p in points), max(p[0] for p in points)
    low_y, high_y = min(p[1] for p in points), max(p[1] for p in points)
    found = []
    for memory in memories:
        x0, y0, x1, y1 = (float(memory[key]) for key in ("x0_um", "y0_um", "x1_um", "y1_um"))
        if x0 < high_x and x1 > low_x and y0 > low_y and y1 < high_y:
            found.append(memory["instance"])
    return found


def classify(sinks, tree, memories):
    """Each sink's cause, first match: SRAM pin, detoured net, spare-only
    leaf, clock gate, east channel, free branch."""
    by_name = {row["cell"]: row for row in tree}
    children = {}
    for row in tree:
        children.setdefault(row["parent"], []).append(row)

    detours = {}
    for row in tree:
        length, span = float(row["length_um"]), float(row["span_um"])
        if length > DETOUR_RATIO * max(span, 1.0) and length - span > DETOUR_EXCESS_UM:
            # Leaves have sinks, not tree cells, below them: their sink
            # positions are added from the sink table.
            below = children.get(row["cell"], [])
            if not below:
                below = [{"x_um": sink["x_um"], "y_um": sink["y_um"]} for sink in sinks if sink["leaf"] == row["cell"]]
            detours[row["cell"]] = {"row": row, "memories": crossed_memories(row, below, memories)}

    for sink in sinks:
        cells = [step.rsplit(":", 1)[0] for step in sink["path"].split()]
        detoured = [cell for cell in cells if cell in detours]
        if sink["kind"] == "sram":
            cause = "SRAM clock pins"
        elif detoured:
            top = detours[detoured[0]]
            cause = f"detour {detoured[0]} across {' '.join(top['memories']) or 'no memory'}"
        elif int(sink["leaf_registers"]) == 0 and sink["kind"] == "spare":
            cause = "spare-only leaves"
        elif sink["gate"] != "-":
            cause = "behind a clock gate"
        elif sink["region"] in ("B2", "B3", "strip"):
            cause = "free branches, B2 and B3"
        else:
            cause = "free branches, elsewhere"
        sink["cause"] = cause
    return detours, by_name


def spread(values):
    return max(values) - min(values) if values else 0.0


# ----------------------------------------------------------------
# Report
# ----------------------------------------------------------------

def table(title, header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    lines = [title, ""]
    lines.append("  ".join(f"{item:<{width}}" for item, width in zip(header, widths)))
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(f"{item:<{width}}" if isinstance(item, str) else f"{item:>{width}}"
                               for item, width in zip(row, widths)))
    lines.append("")
    return lines


def ns(value):
    return "-" if value is None else f"{value:.3f}"


def summarize(folder, signoff_report, compare_def, layout_def):
    out = []
    figures = {}
    if signoff_report:
        figures = json.loads(Path(signoff_report).read_text()).get("figures", {})

    memories = read_table(folder / "slow" / "memories.tsv")
    sinks = {corner: read_table(folder / corner / "sinks.tsv") for corner in CORNERS}
    tree = read_table(folder / "slow" / "tree.tsv")
    detours, tree_cells = classify(sinks["slow"], tree, memories)
    fast_arrival = {row["pin"]: float(row["arrival_ns"]) for row in sinks["fast"]}
    if set(fast_arrival) != {row["pin"] for row in sinks["slow"]}:
        raise SummaryError("the slow and fast sink tables name different clock pins")

    # Arrivals as built
    rows = []
    for corner in CORNERS:
        for kinds, label in ((("register", "spare"), "registers and spares"), (("register",), "design registers"),
                             (("spare",), "spare flops"), (("sram",), "SRAM clock pins")):
            values = [float(row["arrival_ns"]) for row in sinks[corner] if row["kind"] in kinds]
            rows.append([corner, label, len(values), ns(min(values)), ns(max(values)),
                         ns(statistics.mean(values)), ns(spread(values))])
    out += table("Arrival of clk at its sinks, as built (no derates), ns",
                 ["corner", "sinks", "count", "min", "max", "mean", "spread"], rows)
    if figures:
        out.append(f"Sign-off's figures: clock skew {figures.get('clock_skew_ns', 0):.3f} ns, "
                   f"latency {figures.get('clock_latency_ns', 0):.3f} ns, port skew {figures.get('port_skew_ns', 0):.3f} ns")
        out.append("")

    # Detoured nets
    rows = []
    for name, detour in sorted(detours.items(), key=lambda item: -float(item[1]["row"]["length_um"])):
        row = detour["row"]
        below = [sink for sink in sinks["slow"] if any(step.startswith(name + ":") for step in sink["path"].split())]
        arrivals = [float(sink["arrival_ns"]) for sink in below]
        rows.append([name, row["master"], row["level"], row["region"], row["fanout"], row["load_ff"],
                     row["length_um"], row["span_um"], row["stage_ns"], len(below),
                     f"{min(arrivals):.3f}-{max(arrivals):.3f}", " ".join(detour["memories"]) or "-"])
    out += table("Tree nets routed round a memory (slow, route over "
                 f"{DETOUR_RATIO:g} times the pin box and {DETOUR_EXCESS_UM:g} um longer)",
                 ["driver", "cell", "level", "region", "fanout", "load_ff", "route_um", "pin_box_um",
                  "stage_ns", "sinks", "arrival_ns", "memories between the pins"], rows)

    # Spread by cause, each set aside in turn from the latest down
    slow_pins = {row["pin"]: row for row in sinks["slow"]}
    registers = [row for row in sinks["slow"] if row["kind"] != "sram"]
    mean_all = statistics.mean(float(row["arrival_ns"]) for row in registers)
    causes = {}
    for row in sinks["slow"]:
        causes.setdefault(row["cause"], []).append(row)
    sram = causes.pop("SRAM clock pins")
    order = sorted(causes, key=lambda cause: -max(float(row["arrival_ns"]) for row in causes[cause]))
    remaining = list(registers)
    rows = []
    for cause in order:
        members = causes[cause]
        slow_values = [float(row["arrival_ns"]) for row in members]
        fast_values = [fast_arrival[row["pin"]] for row in members]
        before = spread([float(row["arrival_ns"]) for row in remaining])
        remaining = [row for row in remaining if row["cause"] != cause]
        after = spread([float(row["arrival_ns"]) for row in remaining])
        rows.append([cause, len(members), ns(min(slow_values)), ns(max(slow_values)),
                     f"{statistics.mean(slow_values) - mean_all:+.3f}", ns(before - after),
                     ns(after), f"{min(fast_values):.3f}-{max(fast_values):.3f}"])
    out += table(f"Spread of clk by cause (slow; offset from the register mean {mean_all:.3f} ns; "
                 "each cause is set aside in turn and the spread of the registers left is given)",
                 ["cause", "sinks", "min_ns", "max_ns", "mean_offset", "spread_cut_ns", "spread_left_ns", "fast_ns"],
                 rows)
    sram_values = [float(row["arrival_ns"]) for row in sram]
    earliest = min(float(row["arrival_ns"]) for row in registers)
    out.append(f"SRAM clock pins: {len(sram)}, {min(sram_values):.3f} to {max(sram_values):.3f} ns, mean "
               f"{statistics.mean(sram_values) - mean_all:+.3f} ns from the register mean, the earliest "
               f"{earliest - min(sram_values):.3f} ns before the earliest register "
               f"(fast {min(fast_arrival[row['pin']] for row in sram):.3f} to "
               f"{max(fast_arrival[row['pin']] for row in sram):.3f} ns)")
    out.append("")

    # Stage by stage, the latest and the earliest register against the
    # median stage delay of their level
    stages = {}
    for row in tree:
        stages.setdefault(row["level"], []).append(float(row["stage_ns"]))
    medians = {level: statistics.median(values) for level, values in stages.items()}
    for label, sink in (("latest", max(registers, key=lambda row: float(row["arrival_ns"]))),
                        ("earliest", min(registers, key=lambda row: float(row["arrival_ns"])))):
        rows = []
        for step in sink["path"].split():
            cell = tree_cells[step.rsplit(":", 1)[0]]
            rows.append([cell["cell"], cell["master"], cell["level"], cell["region"], cell["fanout"], cell["load_ff"],
                         cell["length_um"], cell["stage_ns"], f"{medians[cell['level']]:.4f}",
                         f"{float(cell['stage_ns']) - medians[cell['level']]:+.4f}"])
        out += table(f"Path of the {label} register, {sink['pin']} at {float(sink['arrival_ns']):.3f} ns "
                     f"(slow; the wire to the pin adds {float(sink['leaf_wire_ns']):.3f} ns)",
                     ["cell", "master", "level", "region", "fanout", "load_ff", "route_um", "stage_ns", "median_ns",
                      "over_ns"], rows)

    # Gated groups
    gates = {}
    for row in sinks["slow"]:
        if row["gate"] != "-":
            gates.setdefault(row["gate"], []).append(float(row["arrival_ns"]))
    free = [float(row["arrival_ns"]) for row in registers if row["gate"] == "-"]
    gated = [value for values in gates.values() for value in values]
    rows = [["all gated", len(gates), len(gated), ns(min(gated)), ns(max(gated)), ns(statistics.mean(gated))],
            ["free branches", "-", len(free), ns(min(free)), ns(max(free)), ns(statistics.mean(free))]]
    for gate, values in sorted(gates.items(), key=lambda item: -max(item[1]))[:6]:
        rows.append([gate, 1, len(values), ns(min(values)), ns(max(values)), ns(statistics.mean(values))])
    out += table("Gated groups and free branches (slow, ns; the six latest gates)",
                 ["group", "gates", "sinks", "min", "max", "mean"], rows)

    # Regions
    regions = {}
    for row in registers:
        regions.setdefault(row["region"], []).append(float(row["arrival_ns"]))
    rows = [[name, len(values), ns(min(values)), ns(max(values)), f"{statistics.mean(values) - mean_all:+.3f}"]
            for name, values in sorted(regions.items())]
    out += table("Registers by region (slow, ns)", ["region", "count", "min", "max", "mean_offset"], rows)

    # Leaves
    leaves = {}
    for row in sinks["slow"]:
        leaves.setdefault(row["leaf"], row)
    spare_only = [row for row in leaves.values() if int(row["leaf_registers"]) == 0 and row["kind"] == "spare"]
    rows = [[row["leaf"], row["leaf_master"], row["leaf_region"], row["leaf_fanout"], row["leaf_spares"],
             row["leaf_load_ff"], row["leaf_length_um"]] for row in spare_only]
    out += table(f"Spare-only leaves ({len(spare_only)} of {len(leaves)} leaves)",
                 ["leaf", "cell", "region", "fanout", "spares", "load_ff", "route_um"], rows)
    long_leaves = sorted(leaves.values(), key=lambda row: -float(row["leaf_length_um"]))[:8]
    rows = [[row["leaf"], row["leaf_master"], row["leaf_region"], row["leaf_fanout"], row["leaf_load_ff"],
             row["leaf_length_um"], row["leaf_cell_ns"]] for row in long_leaves]
    out += table("Longest leaf nets (slow)", ["leaf", "cell", "region", "fanout", "load_ff", "route_um", "stage_ns"],
                 rows)

    # Tree cells, master and place, in another layout
    if compare_def and layout_def:
        placed = re.compile(r"^\s*- (\S+) (\S+) \+ (?:SOURCE \S+ \+ )?(?:PLACED|FIXED) \( (\d+) (\d+) \) (\S+)", re.M)
        names = {row["cell"].replace("[", "\\[").replace("]", "\\]") for row in tree} | {row["cell"] for row in tree}
        other = {m.group(1): m.groups()[1:] for m in placed.finditer(Path(compare_def).read_text()) if m.group(1) in names}
        this = {m.group(1): m.groups()[1:] for m in placed.finditer(Path(layout_def).read_text()) if m.group(1) in names}
        if len(this) != len(tree):
            raise SummaryError(f"{layout_def}: {len(this)} of {len(tree)} tree cells found")
        changed = [name for name in this if other.get(name) != this[name]]
        out.append(f"Tree cells in {compare_def} and {layout_def}: {len(this)} compared, {len(changed)} changed"
                   + (f" ({', '.join(changed[:5])})" if changed else ""))
        out.append("")

    # Worst paths
    for corner in CORNERS:
        for check in ("hold", "setup"):
            paths = read_paths(folder / corner / f"worst_{check}.rpt")
            rows = [[rank + 1, path["startpoint"], path["endpoint"], ns(path["slack"]), ns(path["launch"]),
                     ns(path["capture"]), ns(path["crpr"]), f"{path['cost']:+.3f}", ns(path["slack"] + path["cost"])]
                    for rank, path in enumerate(paths)]
            out += table(f"Worst {check} paths of clk, {corner} (ns; cost is what the clock arrivals take from the slack)",
                         ["rank", "startpoint", "endpoint", "slack", "launch", "capture", "crpr", "cost",
                          "slack_balanced"], rows)

    # Pairs by arrival difference
    for corner in CORNERS:
        pairs = read_table(folder / corner / "pairs.tsv")
        detoured = {row["pin"] for row in sinks["slow"] if row["cause"].startswith("detour")}
        rows = []
        for step in DIFFERENCE_STEPS_NS:
            late_capture = [row for row in pairs if float(row["difference_ns"]) > step]
            late_launch = [row for row in pairs if float(row["difference_ns"]) < -step]
            rows.append([f"over {step:g} ns", len(late_capture),
                         sum(1 for row in late_capture if row["capture"] in detoured),
                         len(late_launch), sum(1 for row in late_launch if row["launch"] in detoured)])
        out += table(f"Register pairs with a path, {corner}: {len(pairs)} in all, by arrival difference as built",
                     ["difference", "capture later", "of them detoured", "launch later", "of them detoured"], rows)

    chosen = read_table(folder / "slow" / "pairs_chosen.tsv")
    timed = {}
    for corner in CORNERS:
        for check in ("hold", "setup"):
            for path in read_paths(folder / corner / f"pairs_{check}.rpt"):
                key = (instance_of(path["startpoint"]) if "/" in path["startpoint"] else path["startpoint"],
                       instance_of(path["endpoint"]) if "/" in path["endpoint"] else path["endpoint"])
                timed.setdefault((corner, check, key), path)
    rows = []
    for pair in chosen:
        key = (instance_of(pair["launch"]), instance_of(pair["capture"]))
        row = [pair["hurt"], key[0], key[1], pair["difference_ns"]]
        for corner in CORNERS:
            for check in ("hold", "setup"):
                path = timed.get((corner, check, key))
                row += ["-", "-"] if path is None else [ns(path["slack"]), f"{path['cost']:+.3f}"]
        rows.append(row)
    out += table("The pairs with the largest arrival difference (slow as built; slack and cost in ns)",
                 ["hurts", "launch", "capture", "difference", "hold_slow", "cost", "setup_slow", "cost",
                  "hold_fast", "cost", "setup_fast", "cost"], rows)

    # Spare-only leaves, power at typical
    power = {row["item"]: row for row in read_table(folder / "typ" / "power.tsv")}
    leaf_mw = float(power["spare_only_leaves"]["total_mw"])
    flop_mw = float(power["spare_flops_on_them"]["total_mw"])
    clock_mw = float(power["clock"]["total_mw"])
    rows = [[name, power[name]["count"], power[name]["internal_mw"], power[name]["switching_mw"],
             power[name]["total_mw"], power[name]["load_ff"]]
            for name in ("spare_only_leaves", "spare_flops_on_them", "spare_only_leaf_nets", "all_spare_flops", "clock")]
    out += table("Power at typical (estimates, mW; the design's groups with the default activity, spare flops "
                 "with only their clock pins switching; spare_only_leaf_nets is C*V^2*f)",
                 ["item", "count", "internal", "switching", "total", "load_ff"], rows)
    shares = [("this run's clock group", clock_mw)]
    if figures:
        shares.append(("sign-off's clock power", figures["clock_power_mw"]))
        shares.append(("sign-off's total power", figures["power_mw"]))
    for label, base in shares:
        out.append(f"Spare-only leaves against {label} ({base:.2f} mW): buffers and nets {leaf_mw:.4f} mW "
                   f"({100 * leaf_mw / base:.2f}%), with their flops' clock pins {leaf_mw + flop_mw:.4f} mW "
                   f"({100 * (leaf_mw + flop_mw) / base:.2f}%)")
    out.append("")
    return out


def main():
    parser = argparse.ArgumentParser(description="Summary of the clk sink tables of clock_sinks.tcl")
    parser.add_argument("folder", type=Path, help="folder with the slow, fast and typ runs of clock_sinks.tcl")
    parser.add_argument("--signoff", help="sign-off's report.json, for its skew and power figures")
    parser.add_argument("--compare-def", help="another layout, such as the one after the tree stage, whose tree cells are compared")
    parser.add_argument("--layout-def", help="layout that the runs read")
    options = parser.parse_args()
    try:
        lines = summarize(options.folder, options.signoff, options.compare_def, options.layout_def)
    except (SummaryError, KeyError, ValueError) as error:
        print(f"clock_sinks: {error}", file=sys.stderr)
        return 1
    text = "\n".join(lines)
    (options.folder / "summary.txt").write_text(text + "\n")
    print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
