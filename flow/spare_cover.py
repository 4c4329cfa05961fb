#!/usr/bin/env python3
"""Farthest point of the standard-cell rows from the nearest spare group.

    python3 flow/spare_cover.py SPARES.tsv PLACED.def REACH.txt
"""

import argparse
import re
import sys
from collections import defaultdict

import layout_maps

STEP_UM = 0.5


def read_groups(path):
    """{group: (domain, site, x0, y0, x1, y1)} from the flow's spare list."""
    cells = defaultdict(list)
    with open(path) as file:
        for line in file:
            if line.startswith("#") or not line.strip():
                continue
            name, _, domain, _, x, y = line.rstrip("\n").split("\t")[:6]
            group = name.rsplit("_", 1)[0]
            site = re.match(r"u_\w+\.spare_([a-z]+)_\d+$", group)
            if not site:
                raise layout_maps.LayoutError(f"{path}: spare name {name} is not u_*.spare_SITE_INDEX_CELL")
            cells[group].append((domain, site[1], float(x), float(y)))
    groups = {}
    for group, entries in cells.items():
        xs = [e[2] for e in entries]
        ys = [e[3] for e in entries]
        groups[group] = (entries[0][0], entries[0][1], min(xs), min(ys), max(xs), max(ys))
    return groups


def read_rows(path):
    """[(x0, y0, x1, y1)] of the DEF's rows, in um."""
    units = None
    rows = []
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("ROW "):
                words = line.split()
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                rows.append((x / units, y / units, (x + count * step) / units, y / units + 0.27))
            elif line.startswith("COMPONENTS"):
                break
    if not rows:
        raise layout_maps.LayoutError(f"{path} has no rows")
    return rows


def read_reach(path):
    """Shortest reach of a spare x1 output on the flow's signal wire."""
    lengths = {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) > 2 and words[0] == "signal":
                lengths[words[1]] = int(words[2])
    if not lengths:
        raise layout_maps.LayoutError(f"{path} has no signal rows")
    weakest = min(lengths, key=lengths.get)
    return weakest, lengths[weakest]


def distance(x, y, box):
    x0, y0, x1, y1 = box
    return max(x0 - x, 0.0, x - x1) + max(y0 - y, 0.0, y - y1)


def farthest(rows, groups):
    """(distance, x, y, group) of the row point farthest from its nearest group."""
    worst = (-1.0, 0.0, 0.0, "")
    boxes = [(name, box[2:]) for name, box in groups.items()]
    for x0, y0, x1, y1 in rows:
        y = (y0 + y1) / 2
        steps = int((x1 - x0) / STEP_UM)
        for k in range(steps + 1):
            x = min(x0 + k * STEP_UM, x1)
            best = min((distance(x, y, box), name) for name, box in boxes)
            if best[0] > worst[0]:
                worst = (best[0], x, y, best[1])
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spares")
    parser.add_argument("layout")
    parser.add_argument("reach")
    args = parser.parse_args()

    try:
        groups = read_groups(args.spares)
        design = layout_maps.Def(args.layout)
        rows = read_rows(args.layout)
        weakest, reach = read_reach(args.reach)
    except (OSError, ValueError, layout_maps.LayoutError) as error:
        print(f"check-spares: FAIL: {error}")
        return 1
    if "band" not in design.regions:
        print(f"check-spares: FAIL: {args.layout} has no band region")
        return 1
    band_y = design.regions["band"][1]

    # Groups by site
    sites = defaultdict(int)
    for domain, site, *_ in groups.values():
        sites[site] += 1
    print(f"groups          {len(groups)}: " + ", ".join(f"{site} {count}" for site, count in sorted(sites.items())))

    # Rows below the band against the core's groups, the band against the ring's
    below = [row for row in rows if row[1] < band_y]
    band = [row for row in rows if row[1] >= band_y]
    core_groups = {name: box for name, box in groups.items() if box[0] == "VDD_CMP"}
    ring_groups = {name: box for name, box in groups.items() if box[0] == "VDD"}
    if not core_groups or not ring_groups:
        print(f"check-spares: FAIL: {len(core_groups)} core groups and {len(ring_groups)} ring groups")
        return 1
    core_worst = farthest(below, core_groups)
    ring_worst = farthest(band, ring_groups)
    print(f"below the band  farthest point ({core_worst[1]:.1f}, {core_worst[2]:.1f}) um is "
          f"{core_worst[0]:.1f} um from {core_worst[3]}")
    print(f"band            farthest point ({ring_worst[1]:.1f}, {ring_worst[2]:.1f}) um is "
          f"{ring_worst[0]:.1f} um from {ring_worst[3]} (groups beside the ring node only)")
    print(f"reach           {reach} um for {weakest}, the weakest spare output")

    if core_worst[0] > reach:
        print(f"check-spares: FAIL: {core_worst[0]:.1f} um below the band is beyond the reach of {reach} um")
        return 1
    print(f"check-spares: PASS: every row point below the band is within {core_worst[0]:.1f} um of a group, "
          f"{reach - core_worst[0]:.1f} um inside the reach")
    return 0


if __name__ == "__main__":
    sys.exit(main())
