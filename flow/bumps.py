#!/usr/bin/env python3
"""Writes the bump map of mcg, flow/bumps.csv."""
import argparse
import csv

PITCH = 50.0
PAD = 16.0


def bump_map(die_width, die_height):
    # The array is centred on the die
    columns = int(die_width // PITCH)
    rows = int(die_height // PITCH)
    x0 = (die_width - columns * PITCH + PITCH) / 2
    y0 = (die_height - rows * PITCH + PITCH) / 2
    north = rows - 1
    sites = {}
    for row in range(rows):
        for column in range(columns):
            x = x0 + column * PITCH
            y = y0 + row * PITCH
            net = "VSS" if (row + column) % 2 == 0 else "VDD_CMP"
            sites[(column, row)] = [x, y, net]

    # Alternate sites are VSS and the rest VDD_CMP, but for the power sites
    # of the north row, which feed the band. With its two outer sites alone,
    # the band's middle, 100 um from either, read 2.40% of drop at sign-off.
    for column in range(columns):
        if sites[(column, north)][2] != "VSS":
            sites[(column, north)][2] = "VDD"

    for (column, row), (x, y, net) in sorted(sites.items(), key=lambda s: (s[0][1], s[0][0])):
        yield f"B{row}{column}", x, y, net


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("die_width", type=float)
    parser.add_argument("die_height", type=float)
    parser.add_argument("out", nargs="?", default="flow/bumps.csv")
    args = parser.parse_args()
    writer = csv.writer(open(args.out, "w", newline=""), lineterminator="\n")
    writer.writerow(["bump", "x_um", "y_um", "net", "pad_um"])
    for name, x, y, net in bump_map(args.die_width, args.die_height):
        writer.writerow([name, f"{x:.1f}", f"{y:.1f}", net, f"{PAD:.1f}"])


if __name__ == "__main__":
    main()
