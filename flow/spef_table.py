#!/usr/bin/env python3
# ----------------------------------------------------------------
# spef_table.py: extracted and scaled corners against sign-off
# ----------------------------------------------------------------
"""Table sign-off's 20 worst setup endpoints at the slow corner and its
20 worst hold endpoints at the fast corner, mode func, beside the
block's slack on the flow's scaled SPEF and on the SPEF extracted with
the corner's own rule set. The capacitance of every SPEF and the
annotation of every timing session are listed first.

usage: spef_table.py LAYOUT EXTRACT_DIR FLOW_DIR SIGNOFF_DIR OUT.txt OUT.rst

EXTRACT_DIR holds LAYOUT/sma_CORNER.spef and the reports of
spef_timing.tcl in LAYOUT/timing/SOURCE_CORNER/. SIGNOFF_DIR is one
layout's sign-off folder, with timing/ and parasitics/.
"""

import sys
from collections import Counter
from pathlib import Path

# The import from correlate.py leaves no bytecode in flow/.
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from correlate import flow_slacks, signoff_slacks  # noqa: E402

#   corner  sign-off corner
CORNERS = {
    "slow": "slow_1p08V_125C",
    "typ":  "typ_1p20V_25C",
    "fast": "fast_1p32V_m40C",
}
SOURCES = ("scaled", "extracted")
COUNT = 20
OWN_WORST = 10
UNIT_SCALE = {"PF": 1.0, "FF": 1e-3}


# ----------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------

def capacitance(path):
    """(nets, total, ground, coupling) in pF. A coupling capacitor is
    counted at both of its nets, as the nets' totals count it."""
    unit = None
    nets = 0
    total = ground = coupling = 0.0
    in_caps = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                unit = float(fields[1]) * UNIT_SCALE[fields[2].upper()]
            elif line.startswith("*D_NET"):
                nets += 1
                total += float(line.split()[2])
                in_caps = False
            elif line.startswith("*CAP"):
                in_caps = True
            elif line.startswith("*"):
                in_caps = False
            elif in_caps:
                fields = line.split()
                if len(fields) == 3:
                    ground += float(fields[2])
                elif len(fields) == 4:
                    coupling += float(fields[3])
                elif fields:
                    raise SystemExit(f"spef_table: unparsed capacitor in {path}: {line.strip()}")
    if unit is None or not nets:
        raise SystemExit(f"spef_table: no unit or no nets in {path}")
    if abs(ground + coupling - total) > 1e-3 * total:
        raise SystemExit(f"spef_table: capacitors of {path} add up to {ground + coupling:.3f}, "
                         f"the nets to {total:.3f}")
    return nets, total * unit, ground * unit, coupling * unit


def annotation(path):
    """The summary line that spef_timing.tcl appends to its report."""
    for line in Path(path).read_text().splitlines():
        if line.startswith("summary: "):
            return line[len("summary: "):]
    raise SystemExit(f"spef_table: no summary in {path}")


def worst(slacks):
    """Worst slack and the number of failing endpoints in a report."""
    failing = sum(1 for slack in slacks.values() if slack < 0)
    return min(slacks.values()), failing


def unit(endpoint):
    """First level of the hierarchy, or the spare group."""
    name = endpoint.split("/")[0]
    if name.startswith("spare_"):
        return "spares"
    return name.split(".")[0]


# ----------------------------------------------------------------
# Tables
# ----------------------------------------------------------------

def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def signed(value):
    return "beyond" if value is None else f"{value:+.3f}"


def plain(value):
    return "beyond" if value is None else f"{value:.3f}"


def endpoint_rows(signoff, reports, count):
    rows = []
    for slack, kind, endpoint in signoff[:count]:
        scaled = reports["scaled"].get(endpoint)
        extracted = reports["extracted"].get(endpoint)
        rows.append((endpoint, kind, slack, scaled, extracted,
                     None if extracted is None else extracted - slack))
    return rows


def endpoint_text(title, rows):
    lines = [title,
             f"{'endpoint':<58} {'check':<6} {'sign-off':>9} {'scaled':>9} {'extracted':>10} {'difference':>11}"]
    for endpoint, kind, slack, scaled, extracted, delta in rows:
        lines.append(f"{endpoint[:58]:<58} {kind:<6} {slack:>9.3f} {plain(scaled):>9} "
                     f"{plain(extracted):>10} {signed(delta):>11}")
    for source, column in (("scaled", 3), ("extracted", 4)):
        deltas = [row[column] - row[2] for row in rows if row[column] is not None]
        missing = len(rows) - len(deltas)
        if deltas:
            lines.append(f"{source} - sign-off over {len(deltas)} endpoints: min {min(deltas):+.3f}, "
                         f"mean {sum(deltas) / len(deltas):+.3f}, max {max(deltas):+.3f} ns"
                         + (f", {missing} beyond the report" if missing else ""))
        failing = [row[0] for row in rows if row[column] is not None and row[column] < 0]
        lines.append(f"{source}: {len(failing)} of these endpoints fail")
    lines.append("difference: extracted - sign-off, ns")
    return lines + [""]


def main():
    if len(sys.argv) != 7:
        raise SystemExit(__doc__)
    layout, extract_dir, flow_dir, signoff_dir, out_text, out_rst = sys.argv[1:]
    extract_dir = Path(extract_dir) / layout
    flow_dir = Path(flow_dir)
    signoff_dir = Path(signoff_dir)

    def report(source, corner, side):
        return flow_slacks(extract_dir / "timing" / f"{source}_{corner}" / f"{corner}_{side}.txt")

    text = [f"# generated by flow/spef_table.py: layout {layout}, sign-off {signoff_dir}", ""]
    rst = [f".. generated by flow/spef_table.py from layout {layout}", ""]

    # Capacitance
    text.append("Capacitance (pF): extracted with the corner's rule set, the flow's nominal extraction "
                "with scaled units, and sign-off's SPEF")
    text.append(f"{'corner':<7} {'nets':>6} {'extracted':>10} {'ground':>8} {'coupling':>9} "
                f"{'scaled':>8} {'ground':>8} {'coupling':>9} {'sign-off':>9} {'ratio':>8}")
    cap_rows = []
    for corner, signoff_corner in CORNERS.items():
        scaled_path = flow_dir / (f"sma_{layout}.spef" if corner == "typ" else f"sma_{layout}_{corner}.spef")
        nets, total, ground, coupling = capacitance(extract_dir / f"sma_{corner}.spef")
        scaled_nets, scaled_total, scaled_ground, scaled_coupling = capacitance(scaled_path)
        signoff_total = capacitance(signoff_dir / "parasitics" / f"{signoff_corner}.spef")[1]
        if nets != scaled_nets:
            raise SystemExit(f"spef_table: {nets} nets extracted at {corner}, {scaled_nets} in {scaled_path}")
        text.append(f"{corner:<7} {nets:>6} {total:>10.1f} {ground:>8.1f} {coupling:>9.1f} "
                    f"{scaled_total:>8.1f} {scaled_ground:>8.1f} {scaled_coupling:>9.1f} {signoff_total:>9.1f} "
                    f"{total / scaled_total:>8.2f}")
        cap_rows.append((corner, f"{total:.1f}", f"{ground:.1f}", f"{coupling:.1f}", f"{scaled_total:.1f}",
                         f"{scaled_ground:.1f}", f"{scaled_coupling:.1f}", f"{signoff_total:.1f}"))
    text.append("ratio: extracted over scaled total")
    text.append("")
    rst += rst_table(("Corner", "Extracted", "Ground", "Coupling", "Scaled", "Ground", "Coupling", "Sign-off"),
                     cap_rows) + [""]

    # Annotation and worst slack of every session
    text.append("Timing sessions: annotation, worst slack (ns) and failing endpoints in the reports")
    reports = {}
    for corner in CORNERS:
        for source in SOURCES:
            folder = extract_dir / "timing" / f"{source}_{corner}"
            reports[source, corner, "max"] = report(source, corner, "max")
            reports[source, corner, "min"] = report(source, corner, "min")
            setup, setup_failing = worst(reports[source, corner, "max"])
            hold, hold_failing = worst(reports[source, corner, "min"])
            text.append(f"{corner:<5} {source:<10} setup {setup:>7.3f} ({setup_failing:>4} failing), "
                        f"hold {hold:>6.3f} ({hold_failing:>4} failing); {annotation(folder / 'annotation.txt')}")
    text.append("")

    # Sign-off's worst endpoints
    setup = signoff_slacks(signoff_dir / "timing" / "func" / CORNERS["slow"] / "sta.tsv", "max")
    hold = signoff_slacks(signoff_dir / "timing" / "func" / CORNERS["fast"] / "sta.tsv", "min")
    setup_rows = endpoint_rows(setup, {source: reports[source, "slow", "max"] for source in SOURCES}, COUNT)
    hold_rows = endpoint_rows(hold, {source: reports[source, "fast", "min"] for source in SOURCES}, COUNT)
    text += endpoint_text(f"Setup, func, slow: sign-off's {COUNT} worst endpoints", setup_rows)
    text += endpoint_text(f"Hold, func, fast: sign-off's {COUNT} worst endpoints", hold_rows)
    for title, rows in (("setup, slow", setup_rows), ("hold, fast", hold_rows)):
        rst += [f"Sign-off's {COUNT} worst endpoints, {title} (slack in ns)", ""]
        rst += rst_table(("Endpoint", "Sign-off", "Scaled", "Extracted", "Extracted - sign-off"),
                         [(f"``{row[0]}``", f"{row[2]:.3f}", plain(row[3]), plain(row[4]), signed(row[5]))
                          for row in rows]) + [""]

    # The extracted corner's own worst endpoints and failures by unit
    for side, corner, signoff_rows, title in (("max", "slow", setup, "Setup, func, slow"),
                                              ("min", "fast", hold, "Hold, func, fast")):
        extracted = reports["extracted", corner, side]
        scaled = reports["scaled", corner, side]
        signoff_by_end = {}
        for slack, kind, endpoint in signoff_rows:
            signoff_by_end[endpoint] = min(slack, signoff_by_end.get(endpoint, slack))
        ordered = sorted(extracted.items(), key=lambda item: item[1])
        text.append(f"{title}: the extracted SPEF's {OWN_WORST} worst endpoints")
        text.append(f"{'endpoint':<58} {'sign-off':>9} {'scaled':>9} {'extracted':>10}")
        for endpoint, slack in ordered[:OWN_WORST]:
            text.append(f"{endpoint[:58]:<58} {plain(signoff_by_end.get(endpoint)):>9} "
                        f"{plain(scaled.get(endpoint)):>9} {slack:>10.3f}")
        failing = Counter(unit(endpoint) for endpoint, slack in ordered if slack < 0)
        if failing:
            text.append("failing endpoints by unit: " + ", ".join(f"{name} {count}"
                                                                   for name, count in failing.most_common()))
        else:
            text.append("failing endpoints by unit: none")
        text.append("")

    Path(out_text).write_text("\n".join(text))
    Path(out_rst).write_text("\n".join(rst))
    print("\n".join(text))


if __name__ == "__main__":
    main()
