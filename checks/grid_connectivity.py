#!/usr/bin/env python3
"""Every supply pin of every cell and macro reaches a bump of its own net
through the grid's shapes and vias.

    python3 checks/grid_connectivity.py DEF [--flow-home DIR] [--bumps CSV]
"""

import argparse
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import layout_maps  # noqa: E402

BIN_UM = 5.0
NAME = "check-grid"


class Shapes:
    """Metal shapes of one net with a union-find over their overlaps."""

    def __init__(self):
        self.rects = []
        self.layers = []
        self.parent = []
        self.bins = defaultdict(list)

    def find(self, index):
        while self.parent[index] != index:
            self.parent[index] = self.parent[self.parent[index]]
            index = self.parent[index]
        return index

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[max(a, b)] = min(a, b)

    def keys(self, layer, rect):
        for bx in range(int(rect[0] // BIN_UM), int(rect[2] // BIN_UM) + 1):
            for by in range(int(rect[1] // BIN_UM), int(rect[3] // BIN_UM) + 1):
                yield layer, bx, by

    def touching(self, layer, rect):
        """Indices of the shapes on a layer that overlap or abut a rectangle."""
        found = set()
        for key in self.keys(layer, rect):
            for other in self.bins.get(key, ()):
                box = self.rects[other]
                if box[0] <= rect[2] and rect[0] <= box[2] and box[1] <= rect[3] and rect[1] <= box[3]:
                    found.add(other)
        return found

    def add(self, layer, rect):
        index = len(self.rects)
        self.rects.append(rect)
        self.layers.append(layer)
        self.parent.append(index)
        for other in self.touching(layer, rect):
            self.union(index, other)
        for key in self.keys(layer, rect):
            self.bins[key].append(index)
        return index


def metal(layer):
    return layer.startswith("M") or layer == "Pad"


def grid_of(design, net):
    shapes = Shapes()
    for layer, rect in design.wires[net]:
        shapes.add(layer, rect)
    for via, x, y in design.via_uses[net]:
        placed = [shapes.add(layer, (x + r[0], y + r[1], x + r[2], y + r[3]))
                  for layer, r in design.vias[via].items() if metal(layer)]
        for index in placed[1:]:
            shapes.union(placed[0], index)
    return shapes


def bump_of(rect, bumps):
    cx, cy = (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2
    for bump in bumps:
        if abs(cx - bump["x"]) <= bump["pad"] / 2 + 1.0 and abs(cy - bump["y"]) <= bump["pad"] / 2:
            return bump["bump"]
    return "off a bump"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--flow-home", default="/opt/orfs/flow")
    parser.add_argument("--bumps", default=str(Path(__file__).resolve().parent.parent / "flow" / "bumps.csv"))
    args = parser.parse_args()

    masters = layout_maps.read_lef(layout_maps.platform_lefs(args.flow_home))
    design = layout_maps.Def(args.def_file, special=True, supply_connections=True)
    bumps = layout_maps.read_bumps(args.bumps)
    failures = 0

    # Master of each instance and the net of each supply pin
    unknown = sorted({master for master, *_ in design.components.values() if master not in masters})
    if unknown:
        print(f"  masters without a LEF view: {' '.join(unknown[:10])}")
        failures += len(unknown)
    pin_net = {}
    for net in layout_maps.SUPPLIES:
        for instance, pin in design.connections[net]:
            pin_net[(instance, pin)] = net
    wildcard = {net: {pin for instance, pin in design.connections[net] if instance == "*"}
                for net in layout_maps.SUPPLIES}

    for net in layout_maps.SUPPLIES:
        shapes = grid_of(design, net)
        if not shapes.rects:
            print(f"  {net}: no grid shapes")
            failures += 1
            continue

        # Islands that a bump pin touches
        fed = {}
        for layer, rect in design.supply_pins[net]:
            for index in shapes.touching(layer, rect):
                fed.setdefault(shapes.find(index), set()).add(bump_of(rect, bumps))
        fed_bumps = set().union(*fed.values()) if fed else set()

        # Supply pins of the cells and macros on this net
        counts = {"cell": [0, 0], "macro": [0, 0]}
        lost = []
        for instance, (master_name, x, y, orientation) in design.components.items():
            master = masters.get(master_name)
            if master is None:
                continue
            kind = "macro" if master_name.startswith("fakeram") else "cell"
            for pin, geometry in master["supply"].items():
                if pin_net.get((instance, pin)) != net and pin not in wildcard[net]:
                    continue
                counts[kind][0] += 1
                reached = False
                for layer, rect in geometry:
                    placed = layout_maps.placed_rect(rect, master["size"], (x, y), orientation)
                    if any(shapes.find(i) in fed for i in shapes.touching(layer, placed)):
                        reached = True
                        break
                if reached:
                    counts[kind][1] += 1
                else:
                    lost.append(f"{kind} {instance.replace(chr(92), '')} ({master_name}) pin {pin} at ({x:.2f}, {y:.2f})")

        # Supply pins that no net claims
        if net == "VSS":
            claimed = set(pin_net)
            for instance, (master_name, *_) in design.components.items():
                for pin in masters.get(master_name, {"supply": {}})["supply"]:
                    if (instance, pin) not in claimed and not any(pin in wildcard[n] for n in layout_maps.SUPPLIES):
                        lost.append(f"instance {instance} pin {pin} on no supply net")

        islands = {shapes.find(i) for i in range(len(shapes.rects))}
        floating = islands - set(fed)
        print(f"  {net}: {counts['cell'][1]} of {counts['cell'][0]} cell pins and {counts['macro'][1]} of "
              f"{counts['macro'][0]} macro pins reach a bump; {len(shapes.rects)} shapes in {len(islands)} "
              f"piece(s), {len(fed)} fed by bumps {' '.join(sorted(fed_bumps))}")
        for line in lost[:20]:
            print(f"  {net}: not reached: {line}")
        if len(lost) > 20:
            print(f"  {net}: and {len(lost) - 20} more pins not reached")
        for root in sorted(floating)[:5]:
            members = [i for i in range(len(shapes.rects)) if shapes.find(i) == root]
            box = [min(shapes.rects[i][0] for i in members), min(shapes.rects[i][1] for i in members),
                   max(shapes.rects[i][2] for i in members), max(shapes.rects[i][3] for i in members)]
            layers = sorted({shapes.layers[i] for i in members})
            print(f"  {net}: piece without a bump: {len(members)} shapes on {' '.join(layers)} "
                  f"in ({box[0]:.2f}, {box[1]:.2f}) ({box[2]:.2f}, {box[3]:.2f})")
        if not fed:
            print(f"  {net}: no bump pin touches the grid")
            failures += 1
        if counts["cell"][0] + counts["macro"][0] == 0:
            print(f"  {net}: no supply pin on this net")
            failures += 1
        failures += len(lost)

    if failures:
        print(f"{NAME}: FAIL: {failures} supply pins or nets do not reach a bump of their own net")
        return 1
    print(f"{NAME}: PASS: every cell and macro supply pin of VDD, VDD_CMP and VSS reaches a bump of its net")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (layout_maps.LayoutError, OSError, KeyError, ValueError) as error:
        print(f"{NAME}: FAIL: {error}")
        sys.exit(1)
