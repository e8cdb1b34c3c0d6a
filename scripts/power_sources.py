#!/usr/bin/env python3
import argparse
import sys
import tomllib


def sources(path):
    with open(path, "rb") as handle:
        table = tomllib.load(handle)
    found = table.get("power", {}).get("sources")
    if not found:
        sys.exit(f"power sources: {path} has no [power] sources")
    return {net: sorted((layer, round(x, 3), round(y, 3)) for layer, x, y in points) for net, points in found.items()}


parser = argparse.ArgumentParser()
parser.add_argument("--config", required=True)
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

configured = sources(arguments.config)
reported = sources(arguments.report)
failures = 0
for net in sorted(set(configured) | set(reported)):
    have = set(configured.get(net, []))
    want = set(reported.get(net, []))
    for point in sorted(want - have):
        print(f"power sources: {net} {point} is in the grid report but not in {arguments.config}")
        failures += 1
    for point in sorted(have - want):
        print(f"power sources: {net} {point} is in {arguments.config} but not in the grid report")
        failures += 1
    print(f"power sources: {net} {len(have)} configured, {len(want)} reported")
print("power sources: " + ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
