#!/usr/bin/env python3
"""Global route overflow over the macros and at their pin edges.

    python3 flow/macro_overflow.py CONGESTION.rpt LAYOUT.def
"""

import argparse
import sys
from collections import defaultdict

import layout_maps
from congestion_map import read_report

# A gcell edge counts for a pin edge when its centre lies within this
# distance of the macro's pin side, inside the macro or in front of it.
PIN_EDGE_UM = 5.0


def pin_side(name, rect):
    """x of the side that faces the macro's channel: all of a macro's pins
    are on one side, east for the west bank column and even history macros."""
    x0, _, x1, _ = rect
    faces_east = (".g_bank[" in name and int(name.split(".g_bank[")[1][0]) < 3) or ".u_even." in name
    return x1 if faces_east else x0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("layout")
    parser.add_argument("--flow-home", default="/opt/orfs/flow")
    args = parser.parse_args()

    entries = read_report(args.report)
    design = layout_maps.Def(args.layout)
    macros = design.macros(layout_maps.read_lef(layout_maps.platform_lefs(args.flow_home)))

    over = defaultdict(int)
    edge = defaultdict(int)
    for _, overflow, x, y in entries:
        for name, _, rect in macros:
            x0, y0, x1, y1 = rect
            if x0 <= x <= x1 and y0 <= y <= y1:
                over[name] += overflow
            side = pin_side(name, rect)
            if y0 <= y <= y1 and abs(x - side) <= PIN_EDGE_UM:
                edge[name] += overflow

    total = sum(e[1] for e in entries)
    print(f"overflow in the report  {total} tracks on {len(entries)} gcell edges")
    print(f"over macros             {sum(over.values())} tracks")
    print(f"at pin edges            {sum(edge.values())} tracks, within {PIN_EDGE_UM} um of the pin side")
    print(f"{'macro':48} {'over':>6} {'edge':>6}")
    for name, _, _ in macros:
        print(f"{name.replace('u_core.', ''):48} {over[name]:6} {edge[name]:6}")


if __name__ == "__main__":
    try:
        main()
    except layout_maps.LayoutError as error:
        sys.exit(f"macro_overflow.py: {error}")
