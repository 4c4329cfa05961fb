#!/usr/bin/env python3
"""Final timing of a layout before and after an ECO, endpoint by endpoint.

    python3 flow/eco_timing.py BEFORE_REPORTS AFTER_REPORTS
"""

import argparse
import sys
from pathlib import Path

from compare_timing import CORNERS, MODES, SIDES, flow_slacks, ps, table


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before", type=Path, help="the flow's reports folder before the ECO")
    parser.add_argument("after", type=Path, help="the same after it")
    parser.add_argument("--prefix", default="6_timing", help="name of the timing reports")
    parser.add_argument("--moved", type=float, default=0.1, help="least change in ps that counts")
    parser.add_argument("--touched", type=Path,
                        help="endpoints that a path through a touched net reaches, one a line; "
                             "the table then holds the other endpoints alone")
    args = parser.parse_args()
    excluded = set()
    if args.touched:
        excluded = set(args.touched.read_text().split())
        if not excluded:
            print(f"eco_timing: no endpoint in {args.touched}")
            return 1

    rows = []
    touched_rows = []
    worst_loss = None
    for mode in MODES:
        for corner in CORNERS:
            for side in SIDES:
                before = flow_slacks(args.before, mode, corner, side, args.prefix)
                after = flow_slacks(args.after, mode, corner, side, args.prefix)
                common = (before.keys() & after.keys()) - excluded
                changes = {name: after[name] - before[name] for name in common}
                moved = [name for name, change in changes.items() if abs(change) >= args.moved]
                loss = min(changes.items(), key=lambda item: item[1])
                if worst_loss is None or loss[1] < worst_loss[1]:
                    worst_loss = (f"{mode} {CORNERS[corner]} {SIDES[side]} {loss[0]}", loss[1])
                rows.append([mode, CORNERS[corner], SIDES[side], len(common),
                             len(before.keys() ^ after.keys()), len(moved),
                             ps(min(before[name] for name in common)), ps(min(after[name] for name in common)),
                             ps(min(changes.values())), ps(max(changes.values()))])
                reached = sorted(excluded & after.keys())
                if reached:
                    touched_rows.append([mode, CORNERS[corner], SIDES[side], len(reached),
                                         ps(min(after[name] for name in reached)),
                                         min(reached, key=lambda name: after[name])])
    scope = f" Endpoints reached through a touched net ({len(excluded)}) are left out." if excluded else ""
    print(f"Slack in ps. An endpoint counts as moved at {args.moved} ps or more.{scope}\n")
    print(table(["mode", "corner", "check", "endpoints", "in one only", "moved",
                 "worst before", "worst after", "change, lowest", "highest"], rows))
    print(f"\nlargest loss: {worst_loss[0]} {ps(worst_loss[1])}")
    if touched_rows:
        print("\nEndpoints reached through a touched net, after the ECO:\n")
        print(table(["mode", "corner", "check", "endpoints", "worst", "worst endpoint"], touched_rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
