#!/usr/bin/env python3
# ==============================================================================
# handoff_manifest.py   Manifest of the hand-off folder
# ==============================================================================

import argparse
import datetime
import fnmatch
import hashlib
import json
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
NAME = "MANIFEST.txt"

# The speed grades that the one layout is signed off at, with their periods
GRADES = {"850mhz": "1.176 ns", "1ghz": "1.000 ns"}

# Each file of the folder by pattern: view, level (None: from the file name)
# and the make target that built it. Constraints and timing reports carry
# their grade in the name, and every other view serves both grades.
VIEWS = [
    ("gds/osd_top.gds",             "gds",          "osd_top", "final-top"),
    ("lef/*.lef",                   "abstract",     None,      "views-{short}"),
    ("lib/*_slow.lib",              "liberty-slow", None,      "views-{short}"),
    ("lib/*_fast.lib",              "liberty-fast", None,      "views-{short}"),
    ("lib/*_typical.lib",           "liberty-typ",  None,      "views-{short}"),
    ("netlist/*.v",                 "netlist",      None,      "final-{short}"),
    ("spef/*.spef",                 "spef",         None,      "final-{short}"),
    ("sdc/*_budget.sdc",            "sdc-budget",   None,      "handoff"),
    ("sdc/*_func.sdc",              "sdc-func",     None,      "handoff"),
    ("sdc/*_bist.sdc",              "sdc-bist",     None,      "handoff"),
    ("sdc/*_shift.sdc",             "sdc-shift",    None,      "handoff"),
    ("scan/*_scan.json",            "scan",         None,      "final-{short}"),
    ("timing/flat_timing_*.txt",    "flat-summary", "both",    "handoff"),
    ("timing/flat_*.rpt",           "flat-timing",  "both",    "handoff"),
]

# Files that every hand-off must hold
LEVEL_FILES = ["lef/{level}.lef", "lib/{level}_slow.lib", "lib/{level}_fast.lib", "lib/{level}_typical.lib",
               "netlist/{level}.v", "spef/{level}.spef", "scan/{level}_scan.json"]
GRADE_FILES = ["sdc/{level}_{grade}_func.sdc", "sdc/{level}_{grade}_bist.sdc", "sdc/{level}_{grade}_shift.sdc"]
REQUIRED = ([name.format(level=level) for level in ("osd_top", "osd_slice") for name in LEVEL_FILES]
            + [name.format(level=level, grade=grade) for level in ("osd_top", "osd_slice") for grade in GRADES
               for name in GRADE_FILES]
            + ["gds/osd_top.gds"]
            + [f"sdc/osd_slice_{grade}_budget.sdc" for grade in GRADES]
            + [f"timing/flat_timing_{grade}.txt" for grade in GRADES]
            + [f"timing/flat_{grade}_{mode}_{corner}.rpt" for grade in GRADES for mode in ("func", "bist", "shift")
               for corner in ("slow", "fast")])

# The GDS is the top's own, unless the hand-off had to merge the slice into it
MERGED_TARGET = "handoff"


def describe():
    result = subprocess.run(["git", "describe", "--always", "--dirty"], cwd=PROJECT, capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"handoff_manifest: git describe failed: {result.stderr.strip()}")
    return result.stdout.strip()


def digest(path):
    sha = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def classify(relative):
    for pattern, view, level, target in VIEWS:
        if fnmatch.fnmatch(relative, pattern):
            if level is None:
                level = "osd_slice" if Path(relative).name.startswith("osd_slice") else "osd_top"
            grades = [grade for grade in GRADES if f"_{grade}" in Path(relative).name]
            grade = grades[0] if grades else "both"
            return view, level, grade, target.format(short=level.removeprefix("osd_"))
    return None


def scan_chains(folder):
    counts = {}
    for level in ("osd_top", "osd_slice"):
        path = folder / "scan" / f"{level}_scan.json"
        counts[level] = len(json.loads(path.read_text())["chains"])
    return counts


def main():
    parser = argparse.ArgumentParser(description="Write the manifest of a hand-off folder")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--slices", type=int, default=4, help="copies of osd_slice in the top")
    parser.add_argument("--top-gds", type=Path, required=True, help="final GDS of the top, to tell a merge")
    parser.add_argument("--release", default=None, help="release that the folder hands off")
    args = parser.parse_args()
    folder = args.folder.resolve()

    missing = [name for name in REQUIRED if not (folder / name).is_file()]
    if missing:
        sys.exit(f"handoff_manifest: missing {', '.join(missing)}")

    commit = describe()
    rows = []
    unknown = []
    for path in sorted(folder.rglob("*")):
        relative = path.relative_to(folder).as_posix()
        if not path.is_file() or relative == NAME:
            continue
        found = classify(relative)
        if found is None:
            unknown.append(relative)
            continue
        view, level, grade, target = found
        sha = digest(path)
        if view == "gds" and sha != digest(args.top_gds):
            target = MERGED_TARGET
        rows.append((relative, str(path.stat().st_size), sha, level, view, grade, commit, target))
    if unknown:
        sys.exit(f"handoff_manifest: no view for {', '.join(unknown)}")

    chains = scan_chains(folder)
    total = chains["osd_top"] + args.slices * chains["osd_slice"]
    heading = ("file", "bytes", "sha256", "level", "view", "grade", "commit", "target")
    widths = [max(len(row[column]) for row in rows + [heading]) for column in range(len(heading))]

    def line(row):
        return "  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip()

    stamp = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    text = [f"# Crescentmoon-OSD hand-off manifest, generated by make handoff at {stamp}. Do not edit.",
            f"# Built from commit {commit}. Paths are relative to this folder.",
            *([f"# Release {args.release}."] if args.release else []),
            "# Grades: " + ", ".join(f"{grade} ({period})" for grade, period in GRADES.items())
            + ", from one layout of each level. Files of grade 'both' serve every grade.",
            f"# Scan: {total} chains, {chains['osd_top']} in osd_top and {chains['osd_slice']} in each of "
            f"{args.slices} copies of osd_slice.",
            "#",
            "# " + line(heading)]
    text += ["  " + line(row) for row in rows]
    (folder / NAME).write_text("\n".join(text) + "\n")
    print(f"handoff_manifest: {len(rows)} files in {folder / NAME} (commit {commit})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
