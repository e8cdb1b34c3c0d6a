#!/usr/bin/env python3
"""Share of SLVT cells at each level, from a placed or final DEF or a netlist.

Standard cells are counted by their threshold voltage, the suffix of the cell name (R, L, SL). Tap, fill and
decap cells have no logic and are left out, as are macros and hardened blocks. A level fails when its SLVT
share is above the limit.
"""

import argparse
import re
import sys

CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DEF_COMPONENT = re.compile(r"^\s*-\s+\S+\s+(\S+)")
NETLIST_INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def masters_of_def(path):
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return
            elif inside:
                found = DEF_COMPONENT.match(line)
                if found:
                    yield found.group(1)
    if not inside:
        raise ValueError(f"{path} has no COMPONENTS section")


def masters_of_netlist(path):
    with open(path) as netlist:
        for line in netlist:
            found = NETLIST_INSTANCE.match(line)
            if found and found.group(1) not in KEYWORDS:
                yield found.group(1)


def count(path):
    masters = masters_of_def(path) if path.endswith(".def") else masters_of_netlist(path)
    cells = {"R": 0, "L": 0, "SL": 0}
    for master in masters:
        found = CELL.match(master)
        if found and not PHYSICAL.match(found.group(1)):
            cells[found.group(2)] += 1
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("NAME", "FILE"),
                        help="a level and its DEF (.def) or netlist")
    parser.add_argument("--limit", type=float, default=25.0, help="highest SLVT share in percent")
    parser.add_argument("--report", help="the table as a TSV file too")
    options = parser.parse_args()

    rows = ["level\tcells\tRVT\tLVT\tSLVT\tSLVT share %\tlimit %\tresult\tsource"]
    failed = 0
    for level, path in options.level:
        try:
            cells = count(path)
        except (OSError, ValueError) as error:
            print(f"vt share: {level}: {error}", file=sys.stderr)
            failed += 1
            continue
        total = sum(cells.values())
        if total == 0:
            print(f"vt share: {level}: no standard cells in {path}", file=sys.stderr)
            failed += 1
            continue
        share = 100.0 * cells["SL"] / total
        result = "PASS" if share <= options.limit else "FAIL"
        failed += result == "FAIL"
        rows.append(f"{level}\t{total}\t{cells['R']}\t{cells['L']}\t{cells['SL']}\t{share:.1f}\t{options.limit:g}\t"
                    f"{result}\t{path}")

    print("\n".join(rows))
    if options.report:
        with open(options.report, "w") as report:
            report.write("\n".join(rows) + "\n")
    if failed:
        print(f"vt share: FAIL at {failed} of {len(options.level)} levels")
        sys.exit(1)
    print(f"vt share: PASS at {len(options.level)} levels")


if __name__ == "__main__":
    main()
