#!/usr/bin/env python3
"""Holds the LEF abstract of mcg to the routed layout's DEF, the pin order
and the bump map: size, pins and their shapes, order along each edge, and
the layers of pins and obstructions."""

import argparse
import csv
import sys

SIGNAL_LAYERS = [f"M{n}" for n in range(1, 8)]
SUPPLIES = ("VDD", "VDD_CMP", "VSS")


class Unreadable(Exception):
    pass


def statements(path):
    """The file's statements, as word lists, with comments dropped."""
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0]
            for word in line.replace(";", " ; ").split():
                if word == ";":
                    yield number, words
                    words = []
                else:
                    words.append(word)
            if words and words[0] in ("END", "PORT", "OBS", "PIN", "MACRO", "UNITS") and len(words) <= 2:
                yield number, words
                words = []
    if words:
        raise Unreadable(f"{path}: statement left open at the end: {' '.join(words)}")


def read_lef(path):
    lef = {"size": None, "pins": {}, "order": [], "obs": {}}
    pin = None
    layer = None
    section = None
    for number, words in statements(path):
        key = words[0]
        if section is None:
            if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "DATABASE", "UNITS"):
                continue
            if key == "END" and words[1:] in (["UNITS"], ["LIBRARY"]):
                continue
            if key == "MACRO":
                section = "macro"
                continue
        elif section == "macro":
            if key in ("CLASS", "ORIGIN", "FOREIGN"):
                continue
            if key == "SIZE" and len(words) == 4 and words[2] == "BY":
                lef["size"] = (float(words[1]), float(words[3]))
                continue
            if key == "PIN" and len(words) == 2:
                pin = {"direction": None, "use": None, "shapes": set()}
                lef["pins"][words[1]] = pin
                lef["order"].append(words[1])
                section = "pin"
                continue
            if key == "OBS":
                section = "obs"
                continue
            if key == "END" and words[1:] == ["mcg"]:
                section = None
                continue
        elif section == "pin":
            name = lef["order"][-1]
            if key == "DIRECTION":
                pin["direction"] = words[1]
                continue
            if key == "USE":
                pin["use"] = words[1]
                continue
            if key == "PORT":
                section = "port"
                continue
            if key == "END" and words[1:] == [name]:
                section = "macro"
                continue
        elif section in ("port", "obs"):
            if key == "LAYER":
                layer = words[1]
                continue
            if key == "RECT" and len(words) == 5:
                rect = tuple(round(float(value) * 1000) for value in words[1:])
                if section == "port":
                    pin["shapes"].add((layer, rect))
                else:
                    lef["obs"].setdefault(layer, []).append(rect)
                continue
            if key == "END" and len(words) == 1:
                section = "pin" if section == "port" else "macro"
                continue
        raise Unreadable(f"{path}:{number}: unexpected statement: {' '.join(words)}")
    return lef


def read_def(path):
    """Die area and pins of a DEF, in database units of 1/1000 um."""
    layout = {"die": None, "pins": {}}
    pin = None
    shape = None
    in_pins = False
    for number, words in statements(path):
        key = words[0]
        if key == "UNITS" and words[-1] != "1000":
            raise Unreadable(f"{path}:{number}: the check reads DEF units of 1000 only")
        if key == "DIEAREA":
            numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
            if len(numbers) != 4:
                raise Unreadable(f"{path}:{number}: die area is no rectangle")
            layout["die"] = tuple(numbers)
        if key == "PINS":
            in_pins = True
            continue
        if not in_pins:
            continue
        if key == "END":
            break
        if key != "-":
            raise Unreadable(f"{path}:{number}: unexpected statement in PINS")
        pin = {"direction": None, "use": None, "shapes": set()}
        layout["pins"][words[1]] = pin
        index = 2
        while index < len(words):
            word = words[index]
            if word != "+":
                raise Unreadable(f"{path}:{number}: cannot read pin {words[1]} at '{word}'")
            option = words[index + 1]
            if option in ("NET", "DIRECTION", "USE"):
                if option != "NET":
                    pin[option.lower()] = words[index + 2]
                index += 3
            elif option == "SPECIAL":
                index += 2
            elif option == "PORT":
                index += 2
            elif option == "LAYER":
                layer = words[index + 2]
                values = [int(w) for w in words[index + 3:index + 11] if w not in ("(", ")")]
                shape = (layer, tuple(values))
                index += 11
            elif option in ("FIXED", "PLACED"):
                x, y = int(words[index + 3]), int(words[index + 4])
                orient = words[index + 6]
                if orient != "N" or shape is None:
                    raise Unreadable(f"{path}:{number}: pin {words[1]} has orientation {orient}")
                layer, (x0, y0, x1, y1) = shape
                pin["shapes"].add((layer, (x + x0, y + y0, x + x1, y + y1)))
                shape = None
                index += 7
            else:
                raise Unreadable(f"{path}:{number}: pin {words[1]} has option {option}")
    if layout["die"] is None or not layout["pins"]:
        raise Unreadable(f"{path}: no die area or no pins")
    return layout


def edge_order(layout):
    """Signal pins along each edge: west and east from the top down, north
    and south from west to east, as the floorplan writes the pin order."""
    x0, y0, x1, y1 = layout["die"]
    edges = {"west": [], "north": [], "east": [], "south": []}
    for name, pin in layout["pins"].items():
        if name in SUPPLIES:
            continue
        layer, (a, b, c, d) = sorted(pin["shapes"])[0]
        x, y = (a + c) // 2, (b + d) // 2
        if a == x0:
            edges["west"].append((-y, name))
        elif d == y1:
            edges["north"].append((x, name))
        elif c == x1:
            edges["east"].append((-y, name))
        elif b == y0:
            edges["south"].append((x, name))
    return {edge: [name for _, name in sorted(pins)] for edge, pins in edges.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("pin_order")
    parser.add_argument("bumps")
    args = parser.parse_args()

    faults = []
    try:
        lef = read_lef(args.lef)
        layout = read_def(args.def_file)
    except (OSError, Unreadable, ValueError, IndexError) as error:
        print(f"check_lef: FAIL: {error}")
        return 1

    # Size
    x0, y0, x1, y1 = layout["die"]
    if (x0, y0) != (0, 0):
        faults.append(f"the die starts at ({x0}, {y0}), not at the origin")
    size = (round(lef["size"][0] * 1000), round(lef["size"][1] * 1000)) if lef["size"] else None
    if size != (x1 - x0, y1 - y0):
        faults.append(f"LEF size {lef['size']} differs from the die {x1 / 1000} x {y1 / 1000} um")

    # Pins and their shapes
    for name in sorted(set(layout["pins"]) - set(lef["pins"])):
        faults.append(f"pin {name} of the layout is missing from the LEF")
    for name in sorted(set(lef["pins"]) - set(layout["pins"])):
        faults.append(f"LEF pin {name} is not in the layout")
    for name in sorted(set(lef["pins"]) & set(layout["pins"])):
        ours, theirs = lef["pins"][name], layout["pins"][name]
        for field in ("direction", "use"):
            if ours[field] != theirs[field]:
                faults.append(f"pin {name}: {field} {ours[field]} in the LEF, {theirs[field]} in the layout")
        if ours["shapes"] != theirs["shapes"]:
            faults.append(f"pin {name}: shapes {sorted(ours['shapes'])[:3]} differ from the layout's {sorted(theirs['shapes'])[:3]}")

    # Layers
    for name, pin in lef["pins"].items():
        allowed = ["M9"] if name in SUPPLIES else SIGNAL_LAYERS
        for layer, rect in pin["shapes"]:
            if layer not in allowed:
                faults.append(f"pin {name} has a shape on {layer}")
    for layer in SIGNAL_LAYERS:
        if lef["obs"].get(layer) != [(0, 0, x1, y1)]:
            faults.append(f"obstruction on {layer} does not cover the block alone")
    for layer in sorted(set(lef["obs"]) - set(SIGNAL_LAYERS) - {"M8", "M9"}):
        faults.append(f"obstruction on {layer}, which the abstract should not hold")
    for layer, rect in ((layer, rect) for pin in lef["pins"].values() for layer, rect in pin["shapes"]):
        if layer in ("M8", "M9"):
            for (a, b, c, d) in lef["obs"].get(layer, []):
                if a < rect[2] and c > rect[0] and b < rect[3] and d > rect[1]:
                    faults.append(f"obstruction {(a, b, c, d)} on {layer} covers a pin shape {rect}")

    # Order along each edge, against the layout and the pin order file
    expected = edge_order(layout)
    listed = {edge: [] for edge in expected}
    try:
        with open(args.pin_order) as handle:
            rows = [line for line in handle if not line.startswith("#")]
        for row in csv.DictReader(rows):
            listed[row["edge"]].append((int(row["order"]), row["pin"]))
    except (OSError, KeyError, ValueError) as error:
        print(f"check_lef: FAIL: cannot read the pin order {args.pin_order}: {error}")
        return 1
    listed = {edge: [name for _, name in sorted(pins)] for edge, pins in listed.items()}
    if listed != expected:
        faults.append("the pin order file differs from the layout's order along the edges")
    signal_order = [name for name in lef["order"] if name not in SUPPLIES]
    by_edge = [name for edge in ("west", "north", "east", "south") for name in expected[edge]]
    if signal_order != by_edge:
        first = next(i for i, pair in enumerate(zip(signal_order, by_edge)) if pair[0] != pair[1]) \
            if len(signal_order) == len(by_edge) else min(len(signal_order), len(by_edge))
        faults.append(f"LEF pins leave the edge order at position {first}")

    # Supply pins under the bumps of their own net
    try:
        with open(args.bumps) as handle:
            bumps = list(csv.DictReader(line for line in handle if not line.startswith("#")))
        pads = [(row["bump"], row["net"], float(row["x_um"]), float(row["y_um"]), float(row["pad_um"]))
                for row in bumps]
    except (OSError, KeyError, ValueError) as error:
        print(f"check_lef: FAIL: cannot read the bump map {args.bumps}: {error}")
        return 1
    for net in SUPPLIES:
        shapes = lef["pins"].get(net, {"shapes": set()})["shapes"]
        covered = set()
        for bump, bump_net, x, y, pad in pads:
            if bump_net != net:
                continue
            box = [round((x - pad / 2) * 1000), round((y - pad / 2) * 1000),
                   round((x + pad / 2) * 1000), round((y + pad / 2) * 1000)]
            inside = {shape for shape in shapes
                      if shape[1][0] >= box[0] and shape[1][1] >= box[1] and shape[1][2] <= box[2] and shape[1][3] <= box[3]}
            if not inside:
                faults.append(f"bump {bump} ({net}) has no {net} pin under its pad")
            covered |= inside
        for shape in sorted(shapes - covered):
            faults.append(f"{net} pin shape {shape} lies under no {net} bump")

    for fault in faults:
        print(f"check_lef: {fault}")
    pins = len(lef["pins"])
    if faults:
        print(f"check_lef: FAIL, {len(faults)} faults in {args.lef}")
        return 1
    print(f"check_lef: PASS, {size[0] / 1000:g} x {size[1] / 1000:g} um, {pins} pins in edge order, "
          f"obstructions on {', '.join(sorted(lef['obs']))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
