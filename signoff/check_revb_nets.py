#!/usr/bin/env python3
# ----------------------------------------------------------------
# check_revb_nets.py: nets and registers that rev B builds on
# ----------------------------------------------------------------
"""Check that a netlist keeps what the metal-only rev B change needs.

The tie-break change starts from the compare's separate nets and needs
the holder's station count in the read and both bypass registers. The
sticky overflow bit needs its kept register. A name is found when it
stands in the netlist as a net or as a register's instance name, with or
without a bit index.

usage: check_revb_nets.py NETLIST
"""

import re
import sys

COMPARE = "u_resolver.u_compare."

# name, what it is, minimum number of bits
REQUIRED = [
    (COMPARE + "chi_equal",       "chi-square-equal net",          1),
    (COMPARE + "index_lower",     "proposer-index-lower net",      1),
    (COMPARE + "select_proposal", "final select net",              1),
    (COMPARE + "entry_stations",  "holder stations after bypass",  2),
    (COMPARE + "read_stations",   "stations in the read register", 2),
    (COMPARE + "last_stations",   "stations in the last bypass",   2),
    (COMPARE + "older_stations",  "stations in the older bypass",  2),
    ("u_resolver.overflow_sticky_register", "sticky overflow register", 1),
]


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        print(f"FAIL: cannot read the netlist: {error}")
        return 1
    if "module sma" not in text:
        print("FAIL: no module sma in the netlist")
        return 1

    missing = 0
    for name, what, bits in REQUIRED:
        pattern = re.escape(name) + r"(?:\\?\[(\d+)\\?\])?(?![A-Za-z0-9_])"
        found = {match.group(1) for match in re.finditer(pattern, text)}
        count = len(found - {None}) if bits > 1 else len(found)
        status = "ok" if count >= bits else "MISSING"
        if status != "ok":
            missing += 1
        print(f"{status:8s} {name}: {what}, {count} of {bits} bits")

    if missing:
        print(f"FAIL: {missing} of {len(REQUIRED)} names lost")
        return 1
    print(f"PASS: all {len(REQUIRED)} names kept")
    return 0


if __name__ == "__main__":
    sys.exit(main())
