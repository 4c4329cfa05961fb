#!/usr/bin/env python3
"""The upper straps of the north strip and the band, M9, M8 and M7 one above
the other, coloured by net, to show where VDD cuts the VDD_CMP straps.

    python3 flow/strap_cuts.py BUILD OUT --run NAME
"""

import argparse
import sys
from pathlib import Path

import layout_maps

COLOURS = {"VDD": 0xd02020, "VDD_CMP": 0x2050d0, "VSS": 0xb8b8b8}
LAYERS = ("M9", "M8", "M7")
GAP_UM = 9.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build")
    parser.add_argument("out")
    parser.add_argument("--run", required=True, help="the run's name, printed on the picture")
    parser.add_argument("--bumps", default=str(Path(__file__).with_name("bumps.csv")))
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    design = layout_maps.Def(layout_maps.build_path(args.build, layout_maps.RESULTS, "6_final.def"), special=True)
    bumps = layout_maps.read_bumps(args.bumps)
    x0, _, x1, top = design.die

    # Window: from a little below the VDD pads to the die's north edge
    vdd_pads = [b for b in bumps if b["net"] == "VDD"]
    if not vdd_pads:
        raise layout_maps.LayoutError(f"{args.bumps} has no VDD bump")
    bottom = min(b["y"] - b["pad"] / 2 for b in vdd_pads) - 6.0
    height = top - bottom

    # One panel a layer, each shifted down below the one before
    picture = layout_maps.Picture()
    for panel, layer in enumerate(LAYERS):
        shift = panel * (height + GAP_UM)

        def moved(rect):
            return (max(rect[0], x0), max(rect[1], bottom) - shift, min(rect[2], x1), min(rect[3], top) - shift)

        for net, colour in COLOURS.items():
            rects = [moved(rect) for name, rect in design.wires[net]
                     if name == layer and rect[3] > bottom and rect[1] < top]
            picture.boxes(colour, rects, 0)
        picture.frame(0x000000, (x0, bottom - shift, x1, top - shift), 0.4)
        if "band" in design.regions:
            picture.frame(0x7030a0, moved(design.regions["band"]), 0.4)
        for bump in bumps:
            half = bump["pad"] / 2
            pad = (bump["x"] - half, bump["y"] - half, bump["x"] + half, bump["y"] + half)
            if pad[3] > bottom:
                picture.frame(0x000000 if bump["net"] == "VDD" else 0x606060, moved(pad), 0.5 if bump["net"] == "VDD" else 0.25)
                picture.text(0x000000, f"{bump['bump']} {bump['net']}", bump["x"], bump["y"] - shift, 2.6, "center")
        picture.text(0x000000, layer, x0 - 2.0, bottom - shift + height / 2, 4.0, "right")

    # Title and legend
    picture.text(0x000000, f"Upper straps of the north strip and the band by net, run {args.run}", x0, top + 5.0, 4.5)
    legend_y = bottom - 2 * (height + GAP_UM) - 6.0
    for i, (net, colour) in enumerate(COLOURS.items()):
        picture.box(colour, (x0 + 60 * i, legend_y - 1.5, x0 + 60 * i + 8, legend_y + 1.5))
        picture.text(0x000000, net, x0 + 60 * i + 10, legend_y, 3.2)
    picture.text(0x7030a0, "purple: always-on band", x0 + 180, legend_y, 3.2)
    picture.text(0x000000, "squares: bump pads", x0 + 260, legend_y, 3.2)
    picture.save(out / "strap_cuts.png", (x0 - 14, legend_y - 5, x1 + 4, top + 10), 1600)

    # Cuts: where a VDD_CMP strap of the floor stops below VDD
    lines = [f"Upper straps from y {bottom:.1f} um to the north edge, run {args.run}", ""]
    for layer in LAYERS:
        counts = []
        for net in COLOURS:
            shapes = [r for name, r in design.wires[net] if name == layer and r[3] > bottom and r[1] < top]
            counts.append(f"{net} {len(shapes)}")
        lines.append(f"{layer}: straps reaching into the window: {', '.join(counts)}")
    (out / "strap_cuts.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    try:
        main()
    except (layout_maps.LayoutError, OSError, KeyError, ValueError) as error:
        sys.exit(f"strap_cuts: {error}")
