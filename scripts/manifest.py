#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import json
import os
import subprocess
import sys

MANIFEST = "MANIFEST.tsv"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], check=True, capture_output=True, text=True).stdout


def extraction_run(design, signoff, layout):
    report_path = os.path.join(signoff, "report.json")
    if not os.path.isfile(report_path):
        sys.exit(f"manifest: {report_path} is missing, so the extraction of {design} has no run")
    with open(report_path) as stream:
        report = json.load(stream)
    judged = sha256(layout)
    layouts = [digest for name, digest in report.get("inputs", {}).items() if name.endswith(".def")]
    if judged not in layouts:
        sys.exit(f"manifest: the sign-off run in {signoff} judged another layout than {layout}, so its "
                 f"extraction is not of the hand-off; run the sign-off of {design} again")
    parasitics = os.path.join(signoff, "parasitics")
    written = max(os.path.getmtime(os.path.join(parasitics, name)) for name in os.listdir(parasitics)
                  if name.endswith(".spef"))
    stamp = datetime.datetime.fromtimestamp(written, datetime.timezone.utc)
    return (f"sign-off {report.get('name', '?')} in {signoff}, verdict {report.get('verdict', '?')}, "
            f"extracted {stamp:%Y-%m-%d %H:%M} UTC from {layout} {judged[:12]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--expect", nargs="+", required=True)
    parser.add_argument("--extraction", action="append", default=[], metavar="DESIGN:SIGNOFF:LAYOUT")
    arguments = parser.parse_args()

    missing = [name for name in arguments.expect
               if not os.path.isfile(os.path.join(arguments.folder, name))
               or os.path.getsize(os.path.join(arguments.folder, name)) == 0]
    for name in missing:
        print(f"manifest: {name} is missing or empty")
    if missing:
        sys.exit(f"manifest: {len(missing)} of {len(arguments.expect)} views missing, no manifest written")

    runs = {}
    for entry in arguments.extraction:
        design, signoff, layout = entry.split(":")
        runs[design] = extraction_run(design, signoff, layout)

    commit = git("rev-parse", "HEAD").strip()
    dirty = "yes" if git("status", "--porcelain").strip() else "no"

    names = []
    for root, _, files in os.walk(arguments.folder):
        for file in files:
            name = os.path.relpath(os.path.join(root, file), arguments.folder)
            if name != MANIFEST:
                names.append(name)

    rows = []
    total = 0
    for name in sorted(names):
        path = os.path.join(arguments.folder, name)
        size = os.path.getsize(path)
        total += size
        run = arguments.run
        if name.endswith(".spef"):
            design = name.rsplit("_", 1)[0]
            if design not in runs:
                sys.exit(f"manifest: no sign-off run is named for {name}")
            run = runs[design]
        rows.append([name, sha256(path), str(size), run, commit, dirty])

    temporary = os.path.join(arguments.folder, MANIFEST + ".new")
    with open(temporary, "w") as stream:
        stream.write("file\tsha256\tbytes\trun\tcommit\tdirty\n")
        for row in rows:
            stream.write("\t".join(row) + "\n")
    os.replace(temporary, os.path.join(arguments.folder, MANIFEST))
    print(f"manifest: {len(rows)} files, {total} bytes, commit {commit[:12]}, dirty {dirty}, run {arguments.run}")


if __name__ == "__main__":
    main()
