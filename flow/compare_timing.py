#!/usr/bin/env python3
"""Tables of the flow's final timing against sign-off's, endpoint by endpoint."""

import argparse
import json
import re
from pathlib import Path

MODES = ("func", "cmp_off", "shift")
CORNERS = {"slow": "SS", "fast": "FF"}
SIDES = {"max": "setup", "min": "hold"}

END_LINE = re.compile(r"^(\S+) \(\S+\)\s+\S+\s+\S+\s+(\S+) \((?:MET|VIOLATED)\)")


def flow_slacks(reports, mode, corner, side, prefix="6_timing"):
    """Worst slack of each endpoint in ps, from the flow's endpoint report."""
    slacks = {}
    path = reports / f"{prefix}_{mode}_{corner}_{side}.txt"
    for line in path.read_text().splitlines():
        match = END_LINE.match(line)
        if match:
            name, slack = match.group(1), float(match.group(2))
            slacks[name] = min(slack, slacks.get(name, slack))
    return slacks


def signoff_slacks(timing, mode, corner, side):
    """Worst slack of each endpoint in ps, from sign-off's facts file."""
    slacks = {}
    path = timing / mode / CORNERS[corner] / "sta.tsv"
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != side:
            continue
        name, slack = fields[5], float(fields[4]) * 1000.0
        slacks[name] = min(slack, slacks.get(name, slack))
    return slacks


def signoff_worst(report, mode, corner, side):
    """Sign-off's own worst figure for the mode and corner, in ps."""
    key = f"{SIDES[side]}_slack_{mode}_{CORNERS[corner]}_ns"
    return report["checks"]["slack"]["figures"][key]["value"] * 1000.0


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def ps(value):
    return "" if value is None else f"{value:+.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, type=Path, help="the flow's reports folder")
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off's output folder of the level")
    parser.add_argument("--flow-run", required=True, help="run name of the flow's reports")
    parser.add_argument("--signoff-run", required=True, help="run name of the sign-off")
    parser.add_argument("--count", type=int, default=5, help="endpoints per mode and side")
    parser.add_argument("--prefix", default="6_timing", help="name of the flow's timing reports")
    args = parser.parse_args()

    report = json.loads((args.signoff / "report.json").read_text())
    timing = args.signoff / "timing"
    print(f"Flow: run {args.flow_run}. Sign-off: run {args.signoff_run}. Slack in ps.\n")

    # Worst slack of each mode, corner and side
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for side in SIDES:
                flow = min(flow_slacks(args.flow, mode, corner, side, args.prefix).values())
                signoff = signoff_worst(report, mode, corner, side)
                rows.append([mode, CORNERS[corner], SIDES[side], ps(signoff), ps(flow), ps(flow - signoff)])
    print(table(["mode", "corner", "check", "sign-off", "flow", "flow less sign-off"], rows))

    # Worst endpoints of each mode: setup at the slow corner, hold at both
    for mode in MODES:
        rows = []
        checks = [("slow", "max")] + [(corner, "min") for corner in CORNERS]
        for side in SIDES:
            found = []
            for corner, check in checks:
                if check != side:
                    continue
                flow = flow_slacks(args.flow, mode, corner, side, args.prefix)
                signoff = signoff_slacks(timing, mode, corner, side)
                for name, slack in signoff.items():
                    found.append((slack, name, corner, flow.get(name)))
            worst = {}
            for slack, name, corner, flow in sorted(found):
                if name not in worst:
                    worst[name] = (slack, corner, flow)
                if len(worst) == args.count:
                    break
            for name, (slack, corner, flow) in worst.items():
                difference = None if flow is None else flow - slack
                rows.append([SIDES[side], name, CORNERS[corner], ps(slack), ps(flow), ps(difference)])
        print(f"\n{mode}\n")
        print(table(["check", "endpoint", "corner", "sign-off", "flow", "flow less sign-off"], rows))

    # Spread of the difference near the worst
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for side in SIDES:
                flow = flow_slacks(args.flow, mode, corner, side, args.prefix)
                signoff = signoff_slacks(timing, mode, corner, side)
                worst = min(signoff.values())
                near = [name for name, slack in signoff.items() if slack < worst + 100.0]
                missing = [name for name in near if name not in flow]
                differences = [flow[name] - signoff[name] for name in near if name in flow]
                rows.append([mode, CORNERS[corner], SIDES[side], len(near), len(missing),
                             ps(min(differences)), ps(max(differences))])
    print("\nEndpoints within 100 ps of sign-off's worst\n")
    print(table(["mode", "corner", "check", "endpoints", "not in flow",
                 "flow less sign-off, lowest", "highest"], rows))


if __name__ == "__main__":
    main()
