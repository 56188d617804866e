#!/usr/bin/env python3
# ----------------------------------------------------------------
# power_groups.py: sign-off power by unit and cell kind
# ----------------------------------------------------------------

import json
import re
import sys
from pathlib import Path

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE = 0.001

KINDS = ["registers", "clock gates", "combinational", "buf/inv", "macros", "tie/fill"]

CELL_KINDS = [
    (r"RM_IHPSG13_", "macros"),
    (r"sg13g2_(s?dfr|sdfbb|dfbb|dll|dlh|sighold)", "registers"),
    (r"sg13g2_(s?lgcp)", "clock gates"),
    (r"sg13g2_(buf|inv|dlygate|clkbuf|clkinv)", "buf/inv"),
    (r"sg13g2_(tie|fill|decap|antenna)", "tie/fill"),
    (r"sg13g2_", "combinational"),
]

# Units in data-flow order, then memories, then cells of the flow.
# The first pattern that matches an instance name decides its row.
UNITS = [
    (r"u_up_writer\.", "u_up_writer"),
    (r"u_fib_writer\.", "u_fib_writer"),
    (r"u_window\.", "u_window"),
    (r"g_lane\[(\d+)\]\.u_lane\.", "g_lane[{0}].u_lane"),
    (r"u_sort\.", "u_sort"),
    (r"u_resolver\.", "u_resolver"),
    (r"u_regs\.", "u_regs"),
    (r"u_ring\.", "u_ring"),
    (r"u_(core|ring)_reset\.", "reset synchronizers"),
    (r"u_up_list\d+\.", "memories: upstream lists"),
    (r"u_fib_list\d+\.", "memories: fibre lists"),
    (r"g_lane\[\d+\]\.u_coef_ram\.", "memories: coefficients"),
    (r"u_cand_ram\d+\.", "memories: candidate banks"),
    (r"u_owner_ram\.", "memories: ownership table"),
    (r"(clkbuf_|clkload|clock_)", "clock tree"),
    (r"(input|output|scan_in_buffer|scan_out_buffer)\d*", "port buffers"),
    (r"(rebuffer|fanout|load_slew|max_cap|max_length|remap|split|wire)\d", "repair buffers"),
    (r"hold\d", "hold cells"),
    (r"spare_", "spare cells"),
    (r"_\d+_$", "top-level logic"),
    (r"(FILLER|ANTENNA|TAP|DECAP|PHY)_", "fill, tap, antenna"),
    (r"(TIE|tie)", "tie cells"),
]


def milli(value):
    return round(value, 3) + 0.0


def fail(message):
    print(f"power_groups: {message}", file=sys.stderr)
    sys.exit(1)


def unit_of(name):
    for index, (pattern, label) in enumerate(UNITS):
        match = re.match(pattern, name)
        if match:
            return index, label.format(*match.groups())
    return None


def kind_of(cell):
    for pattern, kind in CELL_KINDS:
        if re.match(pattern, cell):
            return kind
    return None


def main():
    if len(sys.argv) != 2:
        fail("usage: power_groups.py SIGNOFF_DIR")
    folder = Path(sys.argv[1])
    table_path = folder / "power" / "instances.tsv"
    report_path = folder / "report.json"
    for path in (table_path, report_path):
        if not path.is_file():
            fail(f"{path} is missing")

    try:
        report = json.loads(report_path.read_text())
        figures = report["figures"]
        reported = float(figures["power_mw"])
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{report_path}: no power_mw figure ({error})")

    # Instance table
    lines = table_path.read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{table_path}:1: header is not {' '.join(HEADER)}")
    power = {}
    parts = {"internal": 0.0, "switching": 0.0, "leakage": 0.0}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            fail(f"{table_path}:{number}: {len(fields)} fields, expected {len(HEADER)}")
        name, cell = fields[0], fields[1]
        try:
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            fail(f"{table_path}:{number}: power is not a number")
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            fail(f"{table_path}:{number}: total differs from the sum of its parts")
        unit = unit_of(name)
        kind = kind_of(cell)
        if unit is None:
            fail(f"{table_path}:{number}: no unit for instance {name}")
        if kind is None:
            fail(f"{table_path}:{number}: no kind for cell {cell}")
        row = power.setdefault(unit, dict.fromkeys(KINDS, 0.0))
        row[kind] += total * 1e3
        parts["internal"] += internal * 1e3
        parts["switching"] += switching * 1e3
        parts["leakage"] += leakage * 1e3
    if not power:
        fail(f"{table_path}: no instance")

    # Table in mW
    width = max(len(unit[1]) for unit in power) + 2
    print(f"{'unit':<{width}}" + "".join(f"{kind:>14}" for kind in KINDS) + f"{'total':>10}{'share':>8}")
    grand = sum(sum(row.values()) for row in power.values())
    columns = dict.fromkeys(KINDS, 0.0)
    for unit in sorted(power):
        row = power[unit]
        total = sum(row.values())
        for kind in KINDS:
            columns[kind] += row[kind]
        print(f"{unit[1]:<{width}}" + "".join(f"{milli(row[kind]):>14.3f}" for kind in KINDS)
              + f"{milli(total):>10.3f}{round(100 * total / grand, 1) + 0.0:>7.1f}%")
    print(f"{'total':<{width}}" + "".join(f"{milli(columns[kind]):>14.3f}" for kind in KINDS)
          + f"{grand:>10.3f}{100.0:>7.1f}%")
    print()

    # Against the report
    for path, digest in sorted(report.get("inputs", {}).items()):
        if path.endswith(".def"):
            print(f"layout {path}, sha256 {digest}")
    print("internal {internal:.3f} mW, switching {switching:.3f} mW, leakage {leakage:.4f} mW".format(**parts))
    for key in ("clock", "sequential", "combinational", "macro"):
        value = figures.get(f"{key}_power_mw")
        if value is not None:
            print(f"report {key} {float(value):.3f} mW")
    error = abs(grand - reported) / reported if reported else float("inf")
    verdict = "matches" if error <= TOLERANCE else "does not match"
    print(f"instances {grand:.3f} mW, report power_mw {reported:.3f} mW: {verdict} "
          f"({100 * error:.3f}%, at most {100 * TOLERANCE:.1f}%)")
    if error > TOLERANCE:
        sys.exit(1)


if __name__ == "__main__":
    main()
