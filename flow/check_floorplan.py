#!/usr/bin/env python3
"""Holds a placed mcg (DEF) and the flow settings to the floorplan and scan targets."""
import argparse
import glob
import os
import re
import sys

# The specification's 55% with the memory test (Memory test and bypass,
# Added sizes) holds after the clock tree and repair. A placed
# design before the tree must stay under it, but by no more than the tree,
# scan flops, hold buffers and repair are expected to add (8 points).
UTILIZATION_TARGET = 55.0
UTILIZATION_MARGIN = 3.0
UTILIZATION_BEFORE_TREE = 8.0
HALO_UM = 1.0
CHANNEL_UM = 10.0
TOP_SIGNAL_LAYER = "M7"
SCAN_CHAINS = 16

PIN_SIDES = {
    "in_": "west", "wbus_in": "west",
    "rec_": "east", "wbus_out": "east",
    "ring_": "north", "cmp_": "north", "scan_": "north", "clk_": "north",
}
ALWAYS_ON = re.compile(r"^(u_power|u_wbus|u_ring|u_snapshot|u_clamp_[^.]*)\.")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    """Size of every master, and the side of its signal pins in R0 for blocks."""
    sizes, sides = {}, {}
    for path in paths:
        macro = pin = None
        use = ""
        pin_x = []
        width = height = 0.0
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin_x = words[1], []
            elif words[0] == "SIZE" and macro:
                width, height = float(words[1]), float(words[3])
                sizes[macro] = (width, height)
            elif words[0] == "PIN":
                pin, use = words[1], ""
            elif words[0] == "USE" and pin:
                use = words[1]
            elif words[0] == "RECT" and pin and use not in ("POWER", "GROUND"):
                pin_x.append((float(words[1]) + float(words[3])) / 2)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                if pin_x and width > 10:
                    sides[macro] = "west" if max(pin_x) < width / 2 else "east"
                macro = None
    return sizes, sides


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "regions": {}, "groups": {}, "wires": []}
    text = open(path).read()
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(v) for v in die.groups())

    # Core: the rows' extent
    rows = [tuple(int(v) for v in m) for m in
            re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M)]
    heights = sorted({y for _, y, _, _ in rows})
    row_height = min(b - a for a, b in zip(heights, heights[1:]))
    design["core"] = (min(x for x, _, _, _ in rows), heights[0],
                      max(x + n * step for x, _, n, step in rows), heights[-1] + row_height)

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"][name.replace("\\", "")] = (master, int(x), int(y), orient)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        special = "+ SPECIAL" in entry or "USE POWER" in entry or "USE GROUND" in entry
        if name and not special:
            design["pins"][name.group(1).replace("\\", "")] = (
                (int(place.group(1)), int(place.group(2))) if place else None,
                layer.group(1) if layer else None)

    section = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if match:
                design["regions"][match.group(1)] = tuple(int(v) for v in match.groups()[1:])

    section = re.search(r"^GROUPS \d+ ;(.*?)^END GROUPS", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            words = entry.split()
            if len(words) > 1 and words[0] == "-":
                members = [w.replace("\\", "") for w in words[2:] if not w.startswith("+")]
                region = re.search(r"\+\s+REGION\s+(\S+)", entry)
                design["groups"][words[1]] = (region.group(1) if region else None,
                                              [m for m in members if m != "REGION" and m != (region.group(1) if region else "")])

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for entry in section.group(1).split(";\n"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            continue
        terminals = [(i.replace("\\", ""), p) for i, p in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])]
        design["nets"][name.group(1).replace("\\", "")] = terminals
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry):
            design["wires"].append((name.group(1), layer))
    return design


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
        self.failed += not passed


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default="build/flow/results/asap7/mcg/base/3_place.def")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--lef", nargs="*", default=sorted(
        glob.glob(f"{flow_home}/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef")
        + [f"{flow_home}/platforms/asap7/lef/fakeram_256x64.lef",
           f"{flow_home}/platforms/asap7/lef/fakeram7_64x256.lef"]))
    args = parser.parse_args()

    report = Report()
    settings = read_config(args.config)
    sizes, pin_sides = read_lefs(args.lef)
    design = read_def(args.def_file)
    dbu = design["dbu"]
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    die_width, die_height = (die_x1 - die_x0) / dbu, (die_y1 - die_y0) / dbu
    core = [v / dbu for v in design["core"]]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    def box(name):
        master, x, y, orient = design["components"][name]
        width, height = sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90", "E", "W", "FE", "FW"):
            width, height = height, width
        return x / dbu, y / dbu, x / dbu + width, y / dbu + height

    macros = [n for n, c in design["components"].items() if c[0] in pin_sides]
    cells = [n for n, c in design["components"].items() if c[0] not in pin_sides]

    # Outline
    ratio = die_width / die_height
    report.check("outline", abs(ratio - 2.0) < 0.02,
                 f"{die_width:.2f} x {die_height:.2f} um, {ratio:.3f} to 1, 2 to 1 wanted")

    # Utilization: cells, taps and macros over the core
    used = sum(sizes[design["components"][n][0]][0] * sizes[design["components"][n][0]][1]
               for n in design["components"])
    utilization = 100.0 * used / core_area
    if re.match(r"[23]_", os.path.basename(args.def_file)):
        low, high = UTILIZATION_TARGET - UTILIZATION_BEFORE_TREE, UTILIZATION_TARGET
    else:
        low, high = UTILIZATION_TARGET - UTILIZATION_MARGIN, UTILIZATION_TARGET + UTILIZATION_MARGIN
    report.check("utilization", low <= utilization <= high,
                 f"{utilization:.1f}% of {core_area:.0f} um2, {low:.0f} to {high:.0f} wanted")

    # Keep-outs: macros inside the core and apart, no cell within a halo
    macro_boxes = {n: box(n) for n in macros}
    problems = []
    for name, (x0, y0, x1, y1) in macro_boxes.items():
        if x0 < core[0] - 0.01 or y0 < core[1] - 0.03 or x1 > core[2] + 0.01 or y1 > core[3] + 0.01:
            problems.append(f"{name} leaves the core")
    names = sorted(macro_boxes)
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            ax0, ay0, ax1, ay1 = macro_boxes[a]
            bx0, by0, bx1, by1 = macro_boxes[b]
            if ax0 < bx1 and bx0 < ax1 and ay0 < by1 and by0 < ay1:
                problems.append(f"{a} overlaps {b}")
    for name in cells:
        x0, y0, x1, y1 = box(name)
        for mx0, my0, mx1, my1 in macro_boxes.values():
            if x0 < mx1 + HALO_UM and mx0 - HALO_UM < x1 and y0 < my1 + HALO_UM and my0 - HALO_UM < y1:
                problems.append(f"{name} within {HALO_UM} um of a macro")
                break
    report.check("keep-outs", not problems,
                 f"{len(macros)} macros, {len(problems)} faults {problems[:3]}")

    # Pins by prefix on their edge
    wrong = []
    for name, (place, layer) in design["pins"].items():
        side = next((s for prefix, s in PIN_SIDES.items() if name.startswith(prefix)), None)
        if side is None or place is None:
            wrong.append(f"{name} unplaced or of no interface")
            continue
        x, y = place
        at = {"west": x - die_x0 < 0.5 * dbu, "east": die_x1 - x < 0.5 * dbu, "north": die_y1 - y < 0.5 * dbu}
        if not at[side]:
            wrong.append(f"{name} not on the {side} edge")
    report.check("pin sides", not wrong, f"{len(design['pins'])} pins, {len(wrong)} faults {wrong[:3]}")

    # Macro pins face their partner's pins across a channel of logic
    faults = []
    for name in macros:
        master, x, y, orient = design["components"][name]
        side = pin_sides[master]
        if orient in ("MY", "FN", "R180", "S"):
            side = "east" if side == "west" else "west"
        x0, y0, x1, y1 = macro_boxes[name]
        partners = [(other, b) for other, b in macro_boxes.items() if other != name
                    and b[1] < y1 and y0 < b[3] and (b[0] >= x1 if side == "east" else b[2] <= x0)]
        if not partners:
            faults.append(f"{name} faces no macro")
            continue
        other, (ox0, oy0, ox1, oy1) = min(partners, key=lambda p: abs(p[1][0] - x1) if side == "east" else abs(x0 - p[1][2]))
        other_master, _, _, other_orient = design["components"][other]
        other_side = pin_sides[other_master]
        if other_orient in ("MY", "FN", "R180", "S"):
            other_side = "east" if other_side == "west" else "west"
        gap_x0, gap_x1 = (x1, ox0) if side == "east" else (ox1, x0)
        logic = sum(1 for c in cells if gap_x0 <= box(c)[0] < gap_x1 and y0 <= box(c)[1] < y1
                    and not PHYSICAL.match(design["components"][c][0]))
        if other_side == side or gap_x1 - gap_x0 < CHANNEL_UM or logic == 0:
            faults.append(f"{name} ({orient}) and {other} ({other_orient}) do not face across logic")
    report.check("macro orientation", not faults, f"{len(macros)} macros, {len(faults)} faults {faults[:2]}")

    # Band: the always-on group inside its region, no other cell in it
    faults = []
    groups = {name: members for name, (region, members) in design["groups"].items()}
    band = design["regions"].get("band")
    members = set(groups.get("band", []))
    if band is None or not members:
        faults.append("no band region or group")
    else:
        bx0, by0, bx1, by1 = (v / dbu for v in band)
        for name in cells:
            if PHYSICAL.match(design["components"][name][0]):
                continue
            x0, y0, x1, y1 = box(name)
            inside = bx0 <= x0 and x1 <= bx1 + 0.01 and by0 <= (y0 + y1) / 2 <= by1
            if name in members and not inside:
                faults.append(f"{name} is always on, outside the band")
            elif name not in members and inside:
                faults.append(f"{name} is switched, inside the band")
            elif ALWAYS_ON.match(name) and name not in members:
                faults.append(f"{name} is not in the band group")
    report.check("band", not faults, f"{len(members)} always-on cells, {len(faults)} faults {faults[:3]}")

    # Routing layers: the setting, and no signal wire or pin above it
    top = settings.get("MAX_ROUTING_LAYER")
    above = LAYERS[LAYERS.index(TOP_SIGNAL_LAYER) + 1:]
    high = [n for n, layer in design["wires"] if layer in above]
    high += [n for n, (place, layer) in design["pins"].items() if layer in above]
    report.check("routing layers", top == TOP_SIGNAL_LAYER and not high,
                 f"MAX_ROUTING_LAYER {top}, {len(high)} signal wires or pins above {TOP_SIGNAL_LAYER}")

    # Scan chains: scan_in[k] through scan flops to scan_out[k]
    loads, drivers = {}, {}
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            if inst == "PIN":
                continue
            if pin in ("Q", "QN", "Y", "CON", "SN", "GCLK"):
                drivers[(inst, pin)] = net
            else:
                loads.setdefault(net, []).append((inst, pin))
    outputs = {}
    for (inst, pin), net in drivers.items():
        outputs.setdefault(inst, []).append(net)
    port_net = {}
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            if inst == "PIN":
                port_net[pin.replace("\\", "")] = net
    def reach(net, end):
        """Scan inputs and the chain's end found from a net through buffers,
        inverters, lockup latches and the scan output clamps."""
        found, stack, seen = [], [net], set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net == end:
                found.append(None)
            for inst, pin in loads.get(net, []):
                master = design["components"][inst][0]
                if pin == "SI":
                    found.append(inst)
                elif master.startswith(("BUF", "INV", "CKINV", "HB", "DLL")) or (
                        master.startswith("AND2") and inst.startswith("u_clamp_") and pin == "A"):
                    stack.extend(outputs.get(inst, []))
        return found

    faults = []
    lengths = []
    for chain in range(SCAN_CHAINS):
        end = port_net.get(f"scan_out[{chain}]")
        net = port_net.get(f"scan_in[{chain}]")
        flops, seen = 0, set()
        while net is not None:
            found = reach(net, end)
            flops_found = [f for f in found if f is not None and f not in seen]
            if len(flops_found) == 1:
                seen.add(flops_found[0])
                flops += 1
                net = (outputs.get(flops_found[0]) or [None])[0]
            else:
                if None not in found or flops_found:
                    faults.append(f"chain {chain} broken after {flops} flops")
                break
        if flops == 0 and f"chain {chain} broken after 0 flops" not in faults:
            faults.append(f"chain {chain} has no scan flops")
        lengths.append(flops)
    report.check("scan chains", not faults,
                 f"{SCAN_CHAINS - len(faults)} of {SCAN_CHAINS} chains whole, lengths {lengths} {faults[:2]}")

    print(f"{report.failed} of 8 targets missed" if report.failed else "floorplan and scan targets met")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
