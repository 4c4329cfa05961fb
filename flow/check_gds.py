#!/usr/bin/env python3
"""Holds the merged GDS of mcg to the routed layout's DEF: one top cell on
the die, every placed instance of the DEF in it, and a layout in every cell
but those allowed to be empty (the SRAMs, of which the kit has abstracts
only)."""

import argparse
import collections
import fnmatch
import sys

import klayout.db


def def_components(path):
    """Die area and the count of instances of each master."""
    die = None
    counts = collections.Counter()
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                die = tuple(numbers)
            elif words[0] == "COMPONENTS":
                inside = True
            elif inside and words[0] == "END":
                break
            elif inside and words[0] == "-":
                counts[words[2]] += 1
    return die, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("--empty", action="append", default=[],
                        help="pattern of cells that may have no layout")
    args = parser.parse_args()

    faults = []
    try:
        die, counts = def_components(args.def_file)
        layout = klayout.db.Layout()
        layout.read(args.gds)
    except (OSError, RuntimeError, ValueError) as error:
        print(f"check_gds: FAIL: {error}")
        return 1
    if die is None or not counts:
        print(f"check_gds: FAIL: {args.def_file} has no die area or no components")
        return 1

    tops = layout.top_cells()
    if [cell.name for cell in tops] != ["mcg"]:
        faults.append(f"top cells are {[cell.name for cell in tops]}, not mcg alone")
        top = None
    else:
        top = tops[0]
        box = top.dbbox()
        die_box = klayout.db.DBox(die[0] / 1000, die[1] / 1000, die[2] / 1000, die[3] / 1000)
        if not die_box.contains(box.p1) or not die_box.contains(box.p2):
            faults.append(f"the layout {box} reaches past the die {die_box}")

    placed = collections.Counter()
    if top is not None:
        for instance in top.each_inst():
            placed[instance.cell.name] += instance.size() if instance.is_regular_array() else 1

    empty = []
    for master, count in sorted(counts.items()):
        cell = layout.cell(master)
        if cell is None:
            faults.append(f"master {master} of the DEF has no cell in the GDS")
            continue
        if placed[master] != count:
            faults.append(f"{master}: {placed[master]} instances in the GDS, {count} in the DEF")
        if cell.bbox().empty():
            if any(fnmatch.fnmatch(master, pattern) for pattern in args.empty):
                empty.append(f"{master} ({count})")
            else:
                faults.append(f"cell {master} has no layout")

    for fault in faults:
        print(f"check_gds: {fault}")
    if faults:
        print(f"check_gds: FAIL, {len(faults)} faults in {args.gds}")
        return 1
    print(f"check_gds: PASS, {sum(counts.values())} instances of {len(counts)} masters; "
          f"no layout in the kit for {', '.join(empty) if empty else 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
