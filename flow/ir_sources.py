#!/usr/bin/env python3
"""Feed points for the sign-off drop analysis, one every 2 um along each M9
strap of a bump's net under the bump's pad, printed as the [power] sources of
signoff/mcg.toml.

    python3 flow/ir_sources.py build/flow/results/asap7/mcg/base/2_floorplan.def

Run it again whenever the grid or the bump map changes, and paste the output
over the sources in signoff/mcg.toml. It fails when a bump finds no strap of
its net under its pad.
"""

import csv
import re
import sys
from pathlib import Path

STEP_UM = 2.0
NETS = ("VDD", "VDD_CMP", "VSS")


def m9_straps(def_path):
    """{net: [(x0, y0, x1, y1)]} of the M9 stripes in the DEF, in um."""
    text = Path(def_path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    straps = {net: [] for net in NETS}
    for block in re.split(r"\n\s*- ", special)[1:]:
        net = block.split()[0]
        if net not in straps:
            continue
        pattern = r"M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)"
        for width, x0, y0, x1, y1 in re.findall(pattern, block):
            half = int(width) / 2
            x0, y0 = int(x0), int(y0)
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            if x0 == x1:
                box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            else:
                box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            straps[net].append(tuple(value / units for value in box))
    return straps


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    straps = m9_straps(sys.argv[1])
    bumps = Path(__file__).with_name("bumps.csv")
    points = {net: [] for net in NETS}
    with bumps.open() as file:
        for bump in csv.DictReader(file):
            net = bump["net"]
            x, y, half = float(bump["x_um"]), float(bump["y_um"]), float(bump["pad_um"]) / 2
            found = 0
            for x0, y0, x1, y1 in straps[net]:
                low, high = max(y0, y - half), min(y1, y + half)
                if x1 <= x - half or x0 >= x + half or low >= high:
                    continue
                center = round((x0 + x1) / 2, 3)
                position = low + STEP_UM / 2
                while position < high:
                    points[net].append((center, round(position, 3)))
                    position += STEP_UM
                found += 1
            if not found:
                sys.exit(f"ir_sources.py: bump {bump['bump']} finds no {net} strap on M9 under its pad")

    for net in NETS:
        rows = ", ".join(f'["M9", {px}, {py}]' for px, py in points[net])
        print(f"sources.{net} = [{rows}]")


if __name__ == "__main__":
    main()
