#!/usr/bin/env python3
# ==============================================================================
# handoff_gds.py   Top GDS with the routed slice merged
# ==============================================================================

import argparse
import shutil
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db

# The kit's memories are abstracts with no layout of their own
EMPTY_ALLOWED = ("fake",)


def own_shapes(layout, cell):
    counts = Counter()
    for index in layout.layer_indexes():
        size = cell.shapes(index).size()
        if size:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = size
    return counts


def placed_children(cell):
    counts = Counter()
    for instance in cell.each_inst():
        counts[instance.cell.name] += instance.size()
    return counts


def empty_cells(layout, cell):
    names = []
    for index in cell.called_cells():
        child = layout.cell(index)
        if child.is_empty() and not child.name.startswith(EMPTY_ALLOWED):
            names.append(child.name)
    return sorted(names)


def differences(top, slice_layout, name):
    held = top.cell(name)
    own = slice_layout.cell(name)
    found = []
    if own_shapes(top, held) != own_shapes(slice_layout, own):
        found.append("its own shapes differ")
    if placed_children(held) != placed_children(own):
        found.append("its placed cells differ")
    empty = empty_cells(top, held)
    if empty:
        found.append(f"{len(empty)} empty cells, such as {', '.join(empty[:3])}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Top GDS with the slice layout, merged where it is missing")
    parser.add_argument("top_gds", type=Path)
    parser.add_argument("slice_gds", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--slice-cell", default="osd_slice")
    args = parser.parse_args()
    for path in (args.top_gds, args.slice_gds):
        if not path.is_file():
            sys.exit(f"handoff_gds: {path} is missing")

    top = db.Layout()
    top.read(str(args.top_gds))
    slice_layout = db.Layout()
    slice_layout.read(str(args.slice_gds))
    if slice_layout.cell(args.slice_cell) is None:
        sys.exit(f"handoff_gds: {args.slice_gds} has no cell {args.slice_cell}")
    if top.cell(args.slice_cell) is None:
        sys.exit(f"handoff_gds: {args.top_gds} places no {args.slice_cell}")

    found = differences(top, slice_layout, args.slice_cell)
    args.out.parent.mkdir(parents=True, exist_ok=True)
    if not found:
        shutil.copyfile(args.top_gds, args.out)
        print(f"handoff_gds: {args.top_gds.name} already holds {args.slice_cell}, copied")
        return 0

    # Cells of the slice GDS replace those of the same name, so the slice and
    # the kit cells under it take the routed slice's content.
    print(f"handoff_gds: {args.slice_cell} in {args.top_gds.name}: {'; '.join(found)}, merging")
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    top.read(str(args.slice_gds), options)

    remaining = differences(top, slice_layout, args.slice_cell)
    if remaining:
        sys.exit(f"handoff_gds: merge failed: {'; '.join(remaining)}")
    top.write(str(args.out))
    print(f"handoff_gds: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
