#!/usr/bin/env python3
"""Writes a copy of a stitched netlist with one chain link cut: the scan input of the flop at the given
position of a chain is left open, so the scan shift simulation must fail on that chain."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
parser.add_argument("report", help="chain report of the netlist")
parser.add_argument("chain", type=int)
parser.add_argument("position", type=int)
parser.add_argument("out")
options = parser.parse_args()

# flop at the position
flop = None
with open(options.report) as report:
    tables = report.read().split("\n\n")
for line in tables[1].splitlines()[1:]:
    chain, position, name = line.split("\t")
    if int(chain) == options.chain and int(position) == options.position:
        flop = name.replace("\\", "")
        break
if flop is None:
    sys.exit(f"no flop at position {options.position} of chain {options.chain}")

# its scan input
instance = re.compile(r"^\s*SDF\w+\s+\\?" + re.escape(flop) + r"\s+\(")
link = re.compile(r"\.SI\([^)]*\)")
found = False
cut = False
with open(options.netlist) as netlist, open(options.out, "w") as out:
    for line in netlist:
        if not found and instance.match(line):
            found = True
        if found and not cut and link.search(line):
            line = link.sub(".SI()", line)
            cut = True
        out.write(line)
if not cut:
    sys.exit(f"no scan input found for {flop}")
print(f"cut the link into {flop}, position {options.position} of chain {options.chain}")
