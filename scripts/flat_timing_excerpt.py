#!/usr/bin/env python3
"""Write a run's flat timing excerpt: the summary lines, then the worst setup and hold path of each mode and corner."""
import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("ss", "ff")


def worst_path(report):
    text = report.read_text()
    paths = ["Startpoint:" + block for block in text.split("Startpoint:")[1:]]
    best = None
    for path in paths:
        match = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", path, re.M)
        if match and (best is None or float(match.group(1)) < best[0]):
            best = (float(match.group(1)), path.rstrip())
    if best is None:
        sys.exit(f"flat timing excerpt: no path with a slack in {report}")
    return best[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", type=Path, required=True, help="the flat timing check's output folder")
    parser.add_argument("--title", required=True, help="first line of the excerpt")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    log = args.folder / "flat_timing.log"
    summary = [line for line in log.read_text().splitlines() if line.startswith("flat timing ")]
    if not summary:
        sys.exit(f"flat timing excerpt: no summary lines in {log}")
    lines = [args.title, ""] + summary
    for mode in MODES:
        for corner in CORNERS:
            for check in ("setup", "hold"):
                lines += ["", f"== {mode} {corner} {check}: worst path =="]
                lines.append(worst_path(args.folder / f"{mode}_{corner}_{check}.rpt"))
    args.out.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
