#!/usr/bin/env python3
"""Writes the bump map of mcg, flow/bumps.csv."""
import argparse
import csv

PITCH = 50.0
PAD = 16.0


def bump_map(die_width, die_height):
    # As many sites as fit with every pad on the die, centred
    columns = int((die_width - PAD) // PITCH) + 1
    rows = int((die_height - PAD) // PITCH) + 1
    x0 = (die_width - (columns - 1) * PITCH) / 2
    y0 = (die_height - (rows - 1) * PITCH) / 2
    north = rows - 1

    # Alternate sites are VSS, with the north row's west site on power, so
    # that with seven columns the band gets VDD bumps at x 15 and 315 um,
    # where the write bus enters and leaves it. The north row's power sites
    # are VDD and the rest VDD_CMP.
    for row in range(rows):
        for column in range(columns):
            x = x0 + column * PITCH
            y = y0 + row * PITCH
            if (north - row + column) % 2:
                net = "VSS"
            elif row == north:
                net = "VDD"
            else:
                net = "VDD_CMP"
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
