#!/usr/bin/env python3
# ----------------------------------------------------------------
# break_chain.py: broken copies of a netlist for the scan check
# ----------------------------------------------------------------

import argparse
import re
import sys


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if line.startswith("#") or fields[0] == "chain" or len(fields) < 3:
                continue
            chains.setdefault(int(fields[0]), []).append((int(fields[1]), fields[2]))
    return {index: [name for _, name in sorted(rows)] for index, rows in chains.items()}


def instance_span(text, name):
    """Start and end of the statement that instantiates register 'name'."""
    for written in ("\\" + name + " ", name + " "):
        found = re.search(r"^\s*\S+\s+" + re.escape(written) + r"\s*\(", text, re.M)
        if found:
            end = text.index(";", found.end())
            return found.start(), end
    raise SystemExit(f"break_chain: no instance {name} in the netlist")


def rewire(text, name, pin, net):
    start, end = instance_span(text, name)
    statement = text[start:end]
    changed, count = re.subn(r"\." + pin + r"\((?:\\\S+ |[^()])*\)", lambda _: f".{pin}({net})", statement)
    if count != 1:
        raise SystemExit(f"break_chain: {name} has {count} connections of {pin}")
    return text[:start] + changed + text[end:]


def connection(text, name, pin):
    start, end = instance_span(text, name)
    found = re.search(r"\." + pin + r"\(((?:\\\S+ |[^()])*)\)", text[start:end])
    if not found:
        raise SystemExit(f"break_chain: {name} has no connection of {pin}")
    return found.group(1).strip()


def main():
    parser = argparse.ArgumentParser(description="write a netlist with one scan fault")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--fault", choices=["short", "domain"], required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    chains = read_chains(arguments.report)

    # short: the eleventh register of chain 3 shifts from the ninth, so the
    # tenth drops out of the chain. domain: the sixth register of chain 7
    # is clocked from clk.
    if arguments.fault == "short":
        members = chains[3]
        source = connection(text, members[8], "Q")
        text = rewire(text, members[10], "SCD", source + " " if source.startswith("\\") else source)
        print(f"break_chain: {members[10]} shifts from {members[8]}, {members[9]} is left out of chain 3")
    else:
        members = chains[7]
        text = rewire(text, members[5], "CLK", "clk")
        print(f"break_chain: {members[5]} in chain 7 is clocked from clk")

    with open(arguments.out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
