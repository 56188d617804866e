#!/usr/bin/env python3
# ----------------------------------------------------------------
# check_handoff.py: pins across revisions, sign-off verdict
# ----------------------------------------------------------------

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

# Figures copied into the views folder, as sign-off names them
SUMMARY_FIGURES = (
    "setup_slack_ns", "hold_slack_ns",
    "setup_slack_func_slow_1p08V_125C_ns", "hold_slack_func_fast_1p32V_m40C_ns",
    "setup_slack_shift_slow_1p08V_125C_ns", "hold_slack_shift_fast_1p32V_m40C_ns",
    "clock_latency_ns", "clock_skew_ns", "port_skew_ns",
    "clock_arrival_clk_func_slow_1p08V_125C_ns", "clock_arrival_clk_func_fast_1p32V_m40C_ns",
    "clock_arrival_ring_clk_func_slow_1p08V_125C_ns", "clock_arrival_ring_clk_func_fast_1p32V_m40C_ns",
    "placed_cells", "cell_area_um2", "utilisation_pct", "die_width_um", "die_height_um",
    "power_mw", "ir_drop_pct", "drc_violations", "router_violations",
    "timed_endpoints", "excepted_endpoints",
)


def fail(text):
    print(f"check_handoff: {text}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------
# Pins of two abstracts
# ----------------------------------------------------------------

def read_abstract(path):
    """(size, {pin: (direction, use, sorted shapes)}) of the abstract's one macro."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"can't read {path}: {error.strerror}")
    text = re.sub(r"#.*", "", text)
    macros = re.findall(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)
    if len(macros) != 1:
        fail(f"{path} holds {len(macros)} macros, not one")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        fail(f"{path}: macro {name} has no SIZE")
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"^\s*DIRECTION\s+(\S+)\s*;", pin_body, re.M)
        use = re.search(r"^\s*USE\s+(\S+)\s*;", pin_body, re.M)
        shapes = []
        layer = None
        for statement in re.split(r";", pin_body):
            words = statement.split()
            while words and words[0] in ("PORT", "END"):
                words = words[1:]
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON"):
                if layer is None:
                    fail(f"{path}: pin {pin} has a shape before any layer")
                points = tuple(round(float(value), 4) for value in words[1:] if value != "MASK")
                shapes.append((layer, words[0], points))
        if not shapes:
            fail(f"{path}: pin {pin} has no shape")
        pins[pin] = (direction[1] if direction else "", use[1] if use else "", tuple(sorted(shapes)))
    if not pins:
        fail(f"{path}: macro {name} has no pins")
    return (float(size[1]), float(size[2])), pins


def compare_pins(arguments):
    size_a, pins_a = read_abstract(arguments.first)
    size_b, pins_b = read_abstract(arguments.second)
    faults = []
    if size_a != size_b:
        faults.append(f"outline {size_a[0]} x {size_a[1]} um against {size_b[0]} x {size_b[1]} um")
    for name in sorted(set(pins_a) - set(pins_b)):
        faults.append(f"pin {name} only in {arguments.first}")
    for name in sorted(set(pins_b) - set(pins_a)):
        faults.append(f"pin {name} only in {arguments.second}")
    for name in sorted(set(pins_a) & set(pins_b)):
        direction_a, use_a, shapes_a = pins_a[name]
        direction_b, use_b, shapes_b = pins_b[name]
        if (direction_a, use_a) != (direction_b, use_b):
            faults.append(f"pin {name}: {direction_a} {use_a} against {direction_b} {use_b}")
        if shapes_a != shapes_b:
            layers_a = sorted({shape[0] for shape in shapes_a})
            layers_b = sorted({shape[0] for shape in shapes_b})
            if layers_a != layers_b:
                faults.append(f"pin {name}: layers {' '.join(layers_a)} against {' '.join(layers_b)}")
            else:
                moved = len(set(shapes_a) ^ set(shapes_b))
                faults.append(f"pin {name}: {moved} shapes differ on {' '.join(layers_a)}")
    shapes = sum(len(pin[2]) for pin in pins_a.values())
    layers = sorted({shape[0] for pin in pins_a.values() for shape in pin[2]})
    for text in faults[:20]:
        print(f"fault: pins: {text}")
    if len(faults) > 20:
        print(f"fault: pins: {len(faults) - 20} more differences")
    print(f"pins: {len(pins_a)} and {len(pins_b)} pins, {shapes} shapes on {', '.join(layers)}, "
          f"{len(faults)} differences")
    print(f"pins {'PASS' if not faults else 'FAIL'}")
    return 1 if faults else 0


# ----------------------------------------------------------------
# Sign-off verdict of the layout handed off
# ----------------------------------------------------------------

def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def record_verdict(arguments):
    faults = []
    try:
        report = json.loads(Path(arguments.report).read_text())
    except (OSError, ValueError) as error:
        fail(f"can't read sign-off report {arguments.report}: {error}")
    for key in ("name", "verdict", "figures", "checks", "inputs"):
        if key not in report:
            fail(f"{arguments.report} has no {key}")

    if report["name"] != arguments.name:
        faults.append(f"the report is of {report['name']}, not {arguments.name}")
    if report["verdict"] != "PASS":
        faults.append(f"verdict {report['verdict']}")
    if report.get("not_run"):
        faults.append(f"checks not run: {', '.join(map(str, report['not_run']))}")

    # Sign-off must have read exactly the layout that is handed off.
    layout = {}
    for kind, path in (("def", arguments.def_file), ("gds", arguments.gds_file)):
        current = file_hash(path)
        signed = report["inputs"].get(path)
        layout[kind] = {"path": path, "sha256": current, "signed_off_sha256": signed,
                        "same": signed == current}
        if signed is None:
            faults.append(f"sign-off did not read {path}")
        elif signed != current:
            faults.append(f"{path} is not the file that sign-off read")

    failed = sorted(name for name, check in report["checks"].items() if check.get("status") not in ("pass", "n/a"))
    figures = {key: report["figures"][key] for key in SUMMARY_FIGURES if key in report["figures"]}
    missing = [key for key in SUMMARY_FIGURES if key not in report["figures"]]
    summary = {
        "generated_by": "signoff/check_handoff.py",
        "name": report["name"],
        "verdict": report["verdict"],
        "release": report.get("release"),
        "not_run": report.get("not_run", []),
        "checks": len(report["checks"]),
        "checks_not_passed": failed,
        "layout": layout,
        "figures": figures,
        "figures_missing": missing,
        "handoff_faults": faults,
    }
    Path(arguments.out).write_text(json.dumps(summary, indent=1) + "\n")

    print(f"signoff: {report['name']} {report['verdict']}, {len(report['checks'])} checks, "
          f"{len(failed)} not passed{(' (' + ', '.join(failed) + ')') if failed else ''}")
    for kind, entry in layout.items():
        state = "as signed off" if entry["same"] else "NOT as signed off"
        print(f"signoff: {kind} {entry['path']} {state}")
    slack = [f"{key} {figures[key]:.3f}" for key in ("setup_slack_ns", "hold_slack_ns") if key in figures]
    if slack:
        print(f"signoff: {', '.join(slack)}")
    for text in faults:
        print(f"fault: signoff: {text}")
    print(f"signoff {'PASS' if not faults else 'FAIL'}")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description="hand-off checks across revisions and against sign-off")
    commands = parser.add_subparsers(dest="command", required=True)
    pins = commands.add_parser("pins", help="two abstracts must have the same pins")
    pins.add_argument("first")
    pins.add_argument("second")
    verdict = commands.add_parser("verdict", help="record the sign-off verdict of the layout")
    verdict.add_argument("report")
    verdict.add_argument("name")
    verdict.add_argument("def_file")
    verdict.add_argument("gds_file")
    verdict.add_argument("out")
    arguments = parser.parse_args()
    if arguments.command == "pins":
        sys.exit(compare_pins(arguments))
    sys.exit(record_verdict(arguments))


if __name__ == "__main__":
    main()
