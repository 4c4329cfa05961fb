#!/usr/bin/env python3
"""Writes the bump map of mcg, flow/bumps.csv."""
import csv
import sys

DIE_WIDTH = 300.0
DIE_HEIGHT = 150.0
PITCH = 50.0
PAD = 16.0


def bump_map():
    columns = int(DIE_WIDTH // PITCH)
    rows = int(DIE_HEIGHT // PITCH)
    north = rows - 1
    sites = {}
    for row in range(rows):
        for column in range(columns):
            x = PITCH / 2 + column * PITCH
            y = PITCH / 2 + row * PITCH
            net = "VSS" if (row + column) % 2 == 0 else "VDD_CMP"
            sites[(column, row)] = [x, y, net]

    # Alternate sites are VSS and the rest VDD_CMP, but for the outer two
    # power sites of the north row, which feed the band from both ends.
    north_power = [c for c in range(columns) if sites[(c, north)][2] != "VSS"]
    for column in (north_power[0], north_power[-1]):
        sites[(column, north)][2] = "VDD"

    for (column, row), (x, y, net) in sorted(sites.items(), key=lambda s: (s[0][1], s[0][0])):
        yield f"B{row}{column}", x, y, net


def main():
    out = open(sys.argv[1], "w", newline="") if len(sys.argv) > 1 else sys.stdout
    writer = csv.writer(out, lineterminator="\n")
    writer.writerow(["bump", "x_um", "y_um", "net", "pad_um"])
    for name, x, y, net in bump_map():
        writer.writerow([name, f"{x:.1f}", f"{y:.1f}", net, f"{PAD:.1f}"])


if __name__ == "__main__":
    main()
