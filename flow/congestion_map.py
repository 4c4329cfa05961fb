#!/usr/bin/env python3
"""Map of the global route's overflow over the die, with the totals per
layer of the router's final congestion table.

    python3 flow/congestion_map.py BUILD OUT --run NAME
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import layout_maps

TILE_UM = 5.0
SCALE_TRACKS = 100
STEPS = 20

ENTRY = re.compile(r"violation type: (\w+) congestion.*?capacity:(\d+) usage:(\d+) congestion:(\d+)\s+"
                   r"bbox = \((-?[\d.]+), (-?[\d.]+)\) - \((-?[\d.]+), (-?[\d.]+)\)", re.S)


def read_report(path):
    """[(direction, overflow, x, y)] of every congested gcell edge."""
    text = Path(path).read_text()
    entries = [(kind, int(overflow), (float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2)
               for kind, _, _, overflow, x0, y0, x1, y1 in ENTRY.findall(text)]
    if text.count("violation type:") != len(entries):
        raise layout_maps.LayoutError(f"{path}: read {len(entries)} of {text.count('violation type:')} entries")
    return entries


def read_totals(path):
    """Rows of the last final congestion table of the global route log."""
    lines = Path(path).read_text().splitlines()
    starts = [i for i, line in enumerate(lines) if "Final congestion report" in line]
    if not starts:
        raise layout_maps.LayoutError(f"{path} has no final congestion report")
    rows = []
    for line in lines[starts[-1] + 1:]:
        words = line.split()
        if len(words) >= 9 and (re.fullmatch(r"M\d+", words[0]) or words[0] == "Total"):
            rows.append({"layer": words[0], "resource": int(words[1]), "demand": int(words[2]),
                         "usage": words[3], "horizontal": int(words[4]), "vertical": int(words[6]),
                         "overflow": int(words[8])})
            if words[0] == "Total":
                return rows
    raise layout_maps.LayoutError(f"{path}: the final congestion report has no total")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build")
    parser.add_argument("out")
    parser.add_argument("--run", required=True, help="the run's name, printed on the picture")
    parser.add_argument("--flow-home", default="/opt/orfs/flow")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    entries = read_report(layout_maps.build_path(args.build, layout_maps.REPORTS, "congestion.rpt"))
    totals = read_totals(layout_maps.build_path(args.build, layout_maps.LOGS, "5_1_grt.log"))
    design = layout_maps.Def(layout_maps.build_path(args.build, layout_maps.RESULTS, "6_final.def"))
    macros = design.macros(layout_maps.read_lef(layout_maps.platform_lefs(args.flow_home)))
    x0, y0, x1, y1 = design.die

    # Overflow per tile
    tiles = defaultdict(int)
    for _, overflow, x, y in entries:
        tiles[(int(x // TILE_UM), int(y // TILE_UM))] += overflow
    picture = layout_maps.Picture()
    by_step = defaultdict(list)
    for (tx, ty), overflow in tiles.items():
        step = min(int(overflow / SCALE_TRACKS * STEPS), STEPS - 1)
        by_step[step].append((tx * TILE_UM, ty * TILE_UM, (tx + 1) * TILE_UM, (ty + 1) * TILE_UM))
    for step, rects in by_step.items():
        picture.boxes(layout_maps.ramp((step + 0.5) / STEPS), rects)

    # Die, band and macros with their lanes and banks
    picture.frame(0x000000, design.die, 0.6)
    if "band" in design.regions:
        picture.frame(0x7030a0, design.regions["band"], 0.3)
    for name, _, rect in macros:
        picture.frame(0x303030, rect, 0.5)
        label = re.search(r"g_(bank|lane)\[(\d+)\]", name)
        side = "even" if ".u_even." in name else "odd" if ".u_odd." in name else ""
        text = f"bank {label[2]}" if label[1] == "bank" else f"lane {label[2]} {side}"
        picture.text(0x303030, text, (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2, 3.0, "center")

    # Title, scale and the router's totals
    worst = max(tiles.items(), key=lambda item: item[1])
    picture.text(0x000000, f"Global route overflow, run {args.run}: {sum(e[1] for e in entries)} tracks on "
                 f"{len(entries)} gcell edges", x0, y1 + 5.0, 4.5)
    labels = [(f / SCALE_TRACKS, str(f)) for f in range(0, SCALE_TRACKS + 1, 20)]
    layout_maps.colour_scale(picture, x0 + 10, y0 - 17, 150, 5, STEPS, labels,
                             f"overflow tracks per {TILE_UM:.0f} um tile, H and V together")
    picture.text(0x000000, "layer  overflow  usage", x0 + 185, y0 - 4, 3.0)
    for i, row in enumerate(row for row in totals if row["overflow"] or row["layer"] == "Total"):
        picture.text(0x000000, f"{row['layer']:6} {row['overflow']:>8}  {row['usage']:>6}", x0 + 185, y0 - 9 - 4.2 * i, 3.0)
    picture.save(out / "congestion.png", (x0 - 5, y0 - 38, x1 + 5, y1 + 11), 1400)

    summary = [f"Global route overflow, run {args.run}", "",
               f"{'layer':6} {'resource':>9} {'demand':>9} {'usage':>7} {'max H':>6} {'max V':>6} {'overflow':>9}"]
    for row in totals:
        summary.append(f"{row['layer']:6} {row['resource']:9} {row['demand']:9} {row['usage']:>7} "
                       f"{row['horizontal']:6} {row['vertical']:6} {row['overflow']:9}")
    horizontal = sum(e[1] for e in entries if e[0] == "Horizontal")
    summary += ["", f"report: {len(entries)} congested gcell edges, {horizontal} tracks horizontal and "
                    f"{sum(e[1] for e in entries) - horizontal} vertical",
                f"worst {TILE_UM:.0f} um tile: {worst[1]} tracks at ({worst[0][0] * TILE_UM:.0f}, {worst[0][1] * TILE_UM:.0f}) um",
                "", "tiles with the most overflow, um and tracks:"]
    for (tx, ty), overflow in sorted(tiles.items(), key=lambda item: -item[1])[:10]:
        summary.append(f"  ({tx * TILE_UM:5.0f}, {ty * TILE_UM:5.0f})  {overflow}")
    (out / "congestion_summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))


if __name__ == "__main__":
    try:
        main()
    except (layout_maps.LayoutError, OSError, KeyError, ValueError) as error:
        sys.exit(f"congestion_map: {error}")
