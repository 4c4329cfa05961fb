"""Sign-off's DRC draws: each draw's verdict and markers, and the windows they read together."""

import argparse
import glob
import json
import math
import os
import re
import sys

import klayout.db as db

NAME = "drc-draws"
WINDOW_UM = 10.0

# Vias V1 to V8 in the platform's layer map. A window's clip keeps the whole
# of every shape that touches it, so long wires reach far beyond it, but the
# vias stay within about 0.6 um of its edges and place it on the grid.
VIA_LAYERS = [21, 25, 35, 45, 55, 65, 75, 85]
HALO_UM = 1.0
INSIDE_UM = 1.5

NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")


class Missing(Exception):
    pass


def seed_of(folder):
    # report.json does not keep the seed, so it comes from the folder's name,
    # as make drc-draws writes it
    found = re.search(r"seed[-_]?(\d+)", os.path.basename(os.path.normpath(folder)))
    return found.group(1) if found else "default"


def read_report(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise Missing("%s: no report.json" % folder)
    try:
        report = json.load(open(path))
    except ValueError as error:
        raise Missing("%s: report.json unreadable (%s)" % (folder, error))
    drc = report.get("checks", {}).get("drc")
    if not drc:
        raise Missing("%s: report.json has no drc check" % folder)
    figures = drc.get("figures", {})
    for key in ("drc_violations", "drc_stock_markers"):
        if not isinstance(figures.get(key, {}).get("value"), int):
            raise Missing("%s: report.json has no figure %s" % (folder, key))
    notes = [NOTE.search(note) for note in drc.get("notes", [])]
    notes = [note for note in notes if note]
    if len(notes) != 1:
        raise Missing("%s: report.json does not say how many windows the deck ran on" % folder)
    gds = [digest for name, digest in report.get("inputs", {}).items() if name.endswith(".gds")]
    if len(gds) != 1:
        raise Missing("%s: report.json names no GDS among its inputs" % folder)
    return {
        "verdict": report.get("verdict", "none"),
        "status": drc.get("status", "none"),
        "judged": figures["drc_violations"]["value"],
        "stock": figures["drc_stock_markers"]["value"],
        "read": int(notes[0].group(1)),
        "die_windows": int(notes[0].group(2)),
        "gds": gds[0],
    }


def place_window(path, grid):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Missing("%s: %d top cells" % (path, len(tops)))
    top = tops[0]
    box = db.Box()
    for number in VIA_LAYERS:
        index = layout.find_layer(number, 0)
        if index is not None:
            box += db.Region(top.begin_shapes_rec(index)).bbox()
    if box.empty():
        raise Missing("%s: no vias to place the window by" % path)
    box = box.to_dtype(layout.dbu)
    die = top.dbbox()

    # Grid cell under the vias' centre, which must hold them within the halo
    columns, rows, width, height = grid(die)
    column = int((box.center().x - die.left) // width)
    row = int((box.center().y - die.bottom) // height)
    left = die.left + column * width
    bottom = die.bottom + row * height
    margins = (box.left - left, left + width - box.right, box.bottom - bottom, bottom + height - box.top)
    if not all(-HALO_UM <= margin <= INSIDE_UM for margin in margins):
        raise Missing("%s: vias over %.2f %.2f %.2f %.2f fit no window" % (
            path, box.left, box.bottom, box.right, box.top))
    return column, row


def read_windows(folder, stated):
    drc = os.path.join(folder, "drc")
    if not os.path.isdir(drc):
        raise Missing("%s: no drc folder" % folder)
    violations = os.path.join(drc, "violations.txt")
    if not os.path.isfile(violations):
        raise Missing("%s: no drc/violations.txt" % folder)
    markers = sum(1 for line in open(violations) if line.strip())

    paths = glob.glob(os.path.join(drc, "window*.gds"))
    numbers = sorted(int(re.search(r"window(\d+)\.gds$", path).group(1)) for path in paths)
    if numbers != list(range(stated["read"])):
        raise Missing("%s: %d window clips, numbered %s, where the report says %d" % (
            folder, len(numbers), "none" if not numbers else "%d to %d" % (numbers[0], numbers[-1]),
            stated["read"]))

    die_shape = {}

    def grid(die):
        columns = math.ceil(die.width() / WINDOW_UM - 1e-6)
        rows = math.ceil(die.height() / WINDOW_UM - 1e-6)
        if columns * rows != stated["die_windows"]:
            raise Missing("%s: a %.1f x %.1f um die has %d x %d windows, the report says %d" % (
                folder, die.width(), die.height(), columns, rows, stated["die_windows"]))
        die_shape["die"] = (die.width(), die.height(), columns, rows)
        return columns, rows, die.width() / columns, die.height() / rows

    windows = []
    for number in numbers:
        stem = os.path.join(drc, "window%d" % number)
        log = stem + ".log"
        if not os.path.isfile(stem + ".lyrdb"):
            raise Missing("%s: no markers database for window %d" % (folder, number))
        if not os.path.isfile(log) or "DECK FINISHED" not in open(log).read():
            raise Missing("%s: the deck did not finish on window %d" % (folder, number))
        windows.append(place_window(stem + ".gds", grid))
    if len(set(windows)) != len(windows):
        raise Missing("%s: the same window placed twice" % folder)
    return set(windows), markers, die_shape["die"]


def placed_cells(path, columns, rows, width, height):
    """Cells other than fill, taps and decaps, by the window of their origin."""
    counts = {}
    units = None
    inside = False
    statement = ""
    placed = re.compile(r"^\s*-\s+\S+\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            statement += " " + line.strip()
            if ";" not in line:
                continue
            found = placed.search(statement)
            statement = ""
            if not found or re.search(r"FILL|TAP|DECAP", found.group(1), re.I):
                continue
            x = int(found.group(2)) / units
            y = int(found.group(3)) / units
            window = (min(int(x // width), columns - 1), min(int(y // height), rows - 1))
            counts[window] = counts.get(window, 0) + 1
    if units is None or not counts:
        raise Missing("%s: no units or no placed cells" % path)
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", help="sign-off output folders of DRC runs (--out)")
    parser.add_argument("--def", dest="def_file", help="the layout's DEF, to give the share of placed cells read")
    arguments = parser.parse_args()

    union = set()
    failed = []
    layouts = set()
    dies = set()
    total = None
    print("%-30s %-8s %-8s %-6s %8s %8s %9s %6s" % (
        "draw", "seed", "verdict", "drc", "markers", "stock", "windows", "new"))
    for folder in arguments.folders:
        try:
            if not os.path.isdir(folder):
                raise Missing("%s: no such folder" % folder)
            stated = read_report(folder)
            windows, markers, die = read_windows(folder, stated)
        except Missing as error:
            print("%s: FAIL: %s" % (NAME, error))
            return 1
        if markers != stated["judged"] + stated["stock"]:
            print("%s: FAIL: %s: drc/violations.txt has %d markers, the report %d judged and %d stock" % (
                NAME, folder, markers, stated["judged"], stated["stock"]))
            return 1
        new = len(windows - union)
        union |= windows
        layouts.add(stated["gds"])
        dies.add(die)
        total = stated["die_windows"]
        print("%-30s %-8s %-8s %-6s %8d %8d %5d/%-3d %6d" % (
            os.path.normpath(folder)[-30:], seed_of(folder), stated["verdict"], stated["status"],
            stated["judged"], stated["stock"], len(windows), total, new))
        if stated["status"] != "pass" or stated["judged"] != 0:
            failed.append("%s has %d markers (drc %s)" % (folder, stated["judged"], stated["status"]))

    # A union means nothing over different layouts
    if len(layouts) != 1 or len(dies) != 1:
        print("%s: FAIL: the draws ran on %d different GDS files" % (NAME, len(layouts)))
        return 1
    width, height, columns, rows = dies.pop()
    share = 100.0 * len(union) / total
    print("windows read by the %d draws together: %d of %d (%.1f%%), a grid of %d x %d on the %.1f x %.1f um die" % (
        len(arguments.folders), len(union), total, share, columns, rows, width, height))
    if arguments.def_file:
        try:
            counts = placed_cells(arguments.def_file, columns, rows, width / columns, height / rows)
        except (Missing, OSError) as error:
            print("%s: FAIL: %s" % (NAME, error))
            return 1
        read = sum(counts.get(window, 0) for window in union)
        print("placed cells other than fill, taps and decaps in those windows: %d of %d (%.1f%%)" % (
            read, sum(counts.values()), 100.0 * read / sum(counts.values())))
    if failed:
        print("%s: FAIL: %s" % (NAME, "; ".join(failed)))
        return 1
    print("%s: PASS: %d draws without a marker, %.1f%% of the die's windows read" % (
        NAME, len(arguments.folders), share))
    return 0


if __name__ == "__main__":
    sys.exit(main())
