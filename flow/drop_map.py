#!/usr/bin/env python3
"""Static drop maps of each supply from sign-off's drop analysis, with the
current of every bump.

    python3 flow/drop_map.py BUILD OUT --run NAME
"""

import argparse
import csv
import sys
from collections import defaultdict
from pathlib import Path

import layout_maps
from layout_maps import SUPPLIES, SUPPLY_VOLTS

TILE_UM = 2.0
SCALE_PCT = 3.0
LIMIT_PCT = 2.4
STEPS = 30


def read_drops(path, net):
    """[(drop in V, x, y, instance)] of every cell terminal of a net."""
    drops = []
    with open(path) as file:
        for row in csv.DictReader(file):
            volts = float(row["Voltage"])
            drop = volts if net == "VSS" else SUPPLY_VOLTS - volts
            drops.append((drop, float(row["X location"]), float(row["Y location"]),
                          row["Instance"].replace("\\", "")))
    if not drops:
        raise layout_maps.LayoutError(f"{path} holds no terminal")
    return drops


def bump_currents(path, bumps, straps):
    """{bump: amperes} leaving the M9 nodes under each pad of the net.

    The analysis feeds the net over the whole width of each M9 strap that
    its pad overlaps, so a pad's current is what crosses the edge of the
    nodes that lie there: along the straps out of the pad and down the vias
    to M8. The csv gives each resistor's current without a sign, which is
    enough because current only leaves a feed point.
    """
    feeds = []
    for bump in bumps:
        half = bump["pad"] / 2
        for x0, y0, x1, y1 in straps:
            if x0 < bump["x"] + half and x1 > bump["x"] - half and y0 < bump["y"] + half and y1 > bump["y"] - half:
                feeds.append((bump["bump"], x0 - 0.01, max(y0, bump["y"] - half) - 0.01,
                              x1 + 0.01, min(y1, bump["y"] + half) + 0.01))

    def under(layer, x, y):
        if layer == "M9":
            for name, x0, y0, x1, y1 in feeds:
                if x0 <= x <= x1 and y0 <= y <= y1:
                    return name
        return None

    currents = defaultdict(float)
    with open(path) as file:
        reader = csv.reader(file)
        header = next(reader)
        if len(header) != 7 or header[-1] != "Current":
            raise layout_maps.LayoutError(f"{path}: unexpected columns {header}")
        for layer0, x0, y0, layer1, x1, y1, amperes in reader:
            inside0 = under(layer0, float(x0), float(y0))
            inside1 = under(layer1, float(x1), float(y1))
            if inside0 != inside1:
                for inside in (inside0, inside1):
                    if inside:
                        currents[inside] += float(amperes)
    return currents


def draw(net, drops, design, macros, bumps, currents, run, path):
    picture = layout_maps.Picture()
    x0, y0, x1, y1 = design.die

    # Tiles at their worst drop
    worst_in_tile = {}
    for drop, x, y, _ in drops:
        key = (int(x // TILE_UM), int(y // TILE_UM))
        worst_in_tile[key] = max(worst_in_tile.get(key, 0.0), drop)
    by_step = defaultdict(list)
    for (tx, ty), drop in worst_in_tile.items():
        pct = 100 * drop / SUPPLY_VOLTS
        step = min(int(pct / SCALE_PCT * STEPS), STEPS - 1)
        by_step[step].append((tx * TILE_UM, ty * TILE_UM, (tx + 1) * TILE_UM, (ty + 1) * TILE_UM))
    for step, rects in by_step.items():
        picture.boxes(layout_maps.ramp((step + 0.5) / STEPS), rects)

    # Die, band and macros
    picture.frame(0x000000, design.die, 0.6)
    if "band" in design.regions:
        picture.frame(0x7030a0, design.regions["band"], 0.3)
    for _, _, rect in macros:
        picture.frame(0x505050, rect, 0.4)

    # Bumps: this net's in black with its current, the others in grey
    for bump in bumps:
        half = bump["pad"] / 2
        rect = (bump["x"] - half, bump["y"] - half, bump["x"] + half, bump["y"] + half)
        if bump["net"] == net:
            picture.box(0xffffff, rect, 1)
            picture.frame(0x000000, rect, 0.6)
            picture.text(0x000000, bump["bump"], bump["x"], bump["y"] + 3.0, 3.2, "center")
            picture.text(0x000000, f"{1000 * currents.get(bump['bump'], 0.0):.2f} mA", bump["x"], bump["y"] - 3.0, 3.0, "center")
        else:
            picture.frame(0xb0b0b0, rect, 0.3)

    # Worst point
    drop, x, y, instance = max(drops, key=lambda d: d[0])
    picture.frame(0x000000, (x - 2.0, y - 2.0, x + 2.0, y + 2.0), 0.5)
    picture.line(0x000000, [(x - 4.0, y), (x + 4.0, y)], 0.3)
    picture.line(0x000000, [(x, y - 4.0), (x, y + 4.0)], 0.3)
    align = "left" if x < (x0 + x1) / 2 else "right"
    label_x = x + 5.0 if align == "left" else x - 5.0
    label_y = y - 5.0 if y > (y0 + y1) / 2 else y + 5.0
    picture.text(0x000000, f"worst {100 * drop / SUPPLY_VOLTS:.2f}% ({1000 * drop:.1f} mV) at {instance}",
                 label_x, label_y, 3.0, align)

    # Title and scale
    picture.text(0x000000, f"{net} static drop at the peak workload, run {run}", x0, y1 + 5.0, 4.5)
    labels = [(f / SCALE_PCT, f"{f:.1f}%") for f in (0.0, 0.6, 1.2, 1.8, 2.4, 3.0)]
    layout_maps.colour_scale(picture, x0 + 20, y0 - 17, 180, 5, STEPS, labels,
                             f"worst drop per {TILE_UM:.0f} um tile, % of {SUPPLY_VOLTS} V (limit {LIMIT_PCT}%)")
    picture.text(0x000000, "black squares: this net's bump pads", x0 + 215, y0 - 8, 3.0)
    picture.text(0x808080, "grey squares: the other nets' pads", x0 + 215, y0 - 13, 3.0)
    picture.text(0x7030a0, "purple: always-on band", x0 + 215, y0 - 18, 3.0)
    picture.save(path, (x0 - 5, y0 - 26, x1 + 5, y1 + 11), 1400)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build")
    parser.add_argument("out")
    parser.add_argument("--run", required=True, help="the run's name, printed on every picture")
    parser.add_argument("--flow-home", default="/opt/orfs/flow")
    parser.add_argument("--bumps", default=str(Path(__file__).with_name("bumps.csv")))
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    design = layout_maps.Def(layout_maps.build_path(args.build, layout_maps.RESULTS, "6_final.def"), special=True)
    masters = layout_maps.read_lef(layout_maps.platform_lefs(args.flow_home))
    macros = design.macros(masters)
    bumps = layout_maps.read_bumps(args.bumps)
    ir = Path(args.build, "signoff/mcg/ir")

    summary = [f"Static drop at the peak workload, run {args.run}, limit {LIMIT_PCT}% of {SUPPLY_VOLTS} V", ""]
    summary.append(f"{'net':8} {'worst':>7} {'mV':>6} {'mean':>6} {'current':>9}  where")
    table = [["bump", "net", "x_um", "y_um", "current_ma"]]
    for net in SUPPLIES:
        drops = read_drops(layout_maps.build_path(ir, f"{net}.voltage.csv"), net)
        net_bumps = [b for b in bumps if b["net"] == net]
        straps = [rect for layer, rect in design.wires[net] if layer == "M9"]
        currents = bump_currents(layout_maps.build_path(ir, f"{net}.current.csv"), net_bumps, straps)
        draw(net, drops, design, macros, bumps, currents, args.run, out / f"drop_{net}.png")

        drop, x, y, instance = max(drops, key=lambda d: d[0])
        mean = sum(d[0] for d in drops) / len(drops)
        total = sum(currents.values())
        summary.append(f"{net:8} {100 * drop / SUPPLY_VOLTS:6.2f}% {1000 * drop:6.2f} {100 * mean / SUPPLY_VOLTS:5.2f}% "
                       f"{1000 * total:6.2f} mA  {instance} ({x:.2f}, {y:.2f})")
        for bump in net_bumps:
            table.append([bump["bump"], net, f"{bump['x']:.1f}", f"{bump['y']:.1f}",
                          f"{1000 * currents.get(bump['bump'], 0.0):.3f}"])

    summary += ["", "Current of each bump, mA", ""]
    for row in table[1:]:
        summary.append(f"{row[0]:4} {row[1]:8} ({row[2]:>5}, {row[3]:>5})  {float(row[4]):7.3f}")
    (out / "drop_summary.txt").write_text("\n".join(summary) + "\n")
    with open(out / "bump_currents.csv", "w", newline="") as file:
        csv.writer(file, lineterminator="\n").writerows(table)
    print("\n".join(summary))


if __name__ == "__main__":
    try:
        main()
    except (layout_maps.LayoutError, OSError, KeyError, ValueError) as error:
        sys.exit(f"drop_map: {error}")
