#!/usr/bin/env python3
"""Capacitance and resistance of each net in two SPEF files, side by side."""

import argparse
import random
import statistics
import sys
from pathlib import Path


def read_spef(path):
    """Total, ground and coupling capacitance in fF and summed resistance in
    ohms of each net, by name."""
    names = {}
    nets = {}
    section = None
    net = None
    c_unit = r_unit = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_unit = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_unit = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                fields = line.split()
                key = fields[1]
                net = {"total": float(fields[2]) * c_unit, "ground": 0.0, "coupling": 0.0,
                       "resistance": 0.0, "resistors": 0}
                nets[names.get(key, key)] = net
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*END"):
                section = None
                net = None
            elif section == "names":
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*"):
                    names[fields[0]] = fields[1].replace("\\", "")
                elif fields:
                    section = None
            elif section == "cap":
                fields = line.split()
                if len(fields) == 3:
                    net["ground"] += float(fields[2]) * c_unit
                elif len(fields) == 4:
                    net["coupling"] += float(fields[3]) * c_unit
                elif fields:
                    sys.exit(f"{path}: unparsed capacitance line: {line.strip()}")
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    net["resistance"] += float(fields[3]) * r_unit
                    net["resistors"] += 1
                elif fields:
                    sys.exit(f"{path}: unparsed resistance line: {line.strip()}")
    if c_unit is None or r_unit is None or not nets:
        sys.exit(f"{path}: no units or no nets read")
    return nets


def ratio(flow, signoff):
    return flow / signoff if signoff > 0 else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow", type=Path, help="the flow's SPEF")
    parser.add_argument("signoff", type=Path, help="sign-off's SPEF")
    parser.add_argument("--sample", type=int, default=0, help="print this many nets drawn at random")
    parser.add_argument("--nets", nargs="*", default=[], help="print these nets")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    flow = read_spef(args.flow)
    signoff = read_spef(args.signoff)
    common = sorted(set(flow) & set(signoff))
    only_flow = len(set(flow) - set(signoff))
    only_signoff = len(set(signoff) - set(flow))
    print(f"nets: {len(flow)} in the flow's file, {len(signoff)} in sign-off's, "
          f"{len(common)} in both, {only_flow} only in the flow's, {only_signoff} only in sign-off's")
    if only_signoff > len(signoff) // 100:
        sys.exit("more than 1% of sign-off's nets are missing from the flow's file")

    # Sums over the nets in both
    print(f"{'quantity':<22}{'flow':>14}{'sign-off':>14}{'ratio':>9}{'median':>9}")
    for key, unit in (("total", "fF"), ("ground", "fF"), ("coupling", "fF"), ("resistance", "ohm")):
        left = sum(flow[name][key] for name in common)
        right = sum(signoff[name][key] for name in common)
        per_net = [r for r in (ratio(flow[name][key], signoff[name][key]) for name in common) if r]
        median = statistics.median(per_net) if per_net else float("nan")
        print(f"{key + ' ' + unit:<22}{left:>14.1f}{right:>14.1f}{left / right:>9.4f}{median:>9.4f}")

    # Nets by size of sign-off's capacitance
    print(f"\n{'sign-off total fF':<22}{'nets':>8}{'cap ratio':>11}{'res ratio':>11}")
    bins = ((0, 1), (1, 2), (2, 5), (5, 10), (10, 20), (20, 1e9))
    for low, high in bins:
        members = [name for name in common if low <= signoff[name]["total"] < high]
        if not members:
            continue
        cap = sum(flow[n]["total"] for n in members) / sum(signoff[n]["total"] for n in members)
        right = sum(signoff[n]["resistance"] for n in members)
        res = sum(flow[n]["resistance"] for n in members) / right if right else float("nan")
        label = f"{low:g} to {high:g}" if high < 1e9 else f"{low:g} and over"
        print(f"{label:<22}{len(members):>8}{cap:>11.4f}{res:>11.4f}")

    chosen = list(args.nets)
    if args.sample:
        random.seed(args.seed)
        chosen += random.sample(common, args.sample)
    if chosen:
        print(f"\n{'net':<60}{'C flow':>9}{'C so':>9}{'Cc flow':>9}{'Cc so':>9}{'R flow':>9}{'R so':>9}")
        for name in chosen:
            if name not in flow or name not in signoff:
                sys.exit(f"net {name} is not in both files")
            f, s = flow[name], signoff[name]
            print(f"{name[:59]:<60}{f['total']:>9.3f}{s['total']:>9.3f}{f['coupling']:>9.3f}"
                  f"{s['coupling']:>9.3f}{f['resistance']:>9.1f}{s['resistance']:>9.1f}")


if __name__ == "__main__":
    main()
