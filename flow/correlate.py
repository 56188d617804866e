#!/usr/bin/env python3
# ----------------------------------------------------------------
# correlate.py: worst endpoints, flow against sign-off
# ----------------------------------------------------------------
"""Table the 20 worst setup and hold endpoints of sign-off beside the
flow's slack at the same endpoint on the same layout.

usage: correlate.py FLOW_DIR SIGNOFF_TIMING_DIR MODE SLOW FAST [COUNT]

FLOW_DIR holds slow_max.txt and fast_min.txt from correlate.tcl.
SIGNOFF_TIMING_DIR is the sign-off's timing folder; MODE/CORNER/sta.tsv
is read there.
"""

import re
import sys
from pathlib import Path


def flow_slacks(path):
    slacks = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", line)
        if found:
            name = found[1].replace("\\", "")
            slacks[name] = min(float(found[5]), slacks.get(name, float("inf")))
    if not slacks:
        raise SystemExit(f"correlate: no endpoints in {path}")
    return slacks


def signoff_slacks(path, side):
    rows = []
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != side:
            continue
        if len(fields) != 7:
            raise SystemExit(f"correlate: unparsed line in {path}: {line}")
        rows.append((float(fields[4]), fields[2], fields[5].replace("\\", "")))
    if not rows:
        raise SystemExit(f"correlate: no {side} slacks in {path}")
    return sorted(rows)


def table(title, rows, flow, count):
    print(f"{title}")
    print(f"{'endpoint':<58} {'check':<12} {'sign-off':>9} {'flow':>9} {'flow - sign-off':>16}")
    deltas = []
    for slack, kind, endpoint in rows[:count]:
        found = flow.get(endpoint)
        if found is None:
            print(f"{endpoint[:58]:<58} {kind:<12} {slack:>9.3f} {'beyond':>9} {'':>16}")
            continue
        deltas.append(found - slack)
        print(f"{endpoint[:58]:<58} {kind:<12} {slack:>9.3f} {found:>9.3f} {found - slack:>+16.3f}")
    if deltas:
        print(f"flow - sign-off over {len(deltas)} endpoints: min {min(deltas):+.3f}, "
              f"mean {sum(deltas) / len(deltas):+.3f}, max {max(deltas):+.3f} ns")
    print()
    return deltas


def main():
    if len(sys.argv) not in (6, 7):
        raise SystemExit(__doc__)
    flow_dir, signoff_dir, mode, slow, fast = sys.argv[1:6]
    count = int(sys.argv[6]) if len(sys.argv) == 7 else 20
    setup = signoff_slacks(Path(signoff_dir) / mode / slow / "sta.tsv", "max")
    hold = signoff_slacks(Path(signoff_dir) / mode / fast / "sta.tsv", "min")
    table(f"Setup, {mode}, {slow}", setup, flow_slacks(Path(flow_dir) / "slow_max.txt"), count)
    table(f"Hold, {mode}, {fast}", hold, flow_slacks(Path(flow_dir) / "fast_min.txt"), count)


if __name__ == "__main__":
    main()
