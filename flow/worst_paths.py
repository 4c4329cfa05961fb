#!/usr/bin/env python3
"""Worst setup and hold paths of each mode from sign-off's path reports.

python3 flow/worst_paths.py build/signoff/mcg [--count 3]
"""
import argparse
import pathlib
import re
import sys

BLOCK = re.compile(
    r"Startpoint: (\S+).*?Endpoint: (\S+).*?Path Type: (max|min).*?(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)",
    re.S)


def paths(report):
    text = report.read_text()
    found = [(float(m.group(4)), m.group(1), m.group(2)) for m in BLOCK.finditer(text)]
    if text.count("Startpoint:") != len(found):
        sys.exit(f"worst_paths.py: {report}: {text.count('Startpoint:')} paths, {len(found)} read")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff")
    parser.add_argument("--count", type=int, default=3)
    args = parser.parse_args()
    timing = pathlib.Path(args.signoff) / "timing"
    modes = sorted(path.name for path in timing.iterdir() if path.is_dir())
    if not modes:
        sys.exit(f"worst_paths.py: no modes under {timing}")
    for mode in modes:
        for check in ("setup", "hold"):
            rows = []
            for corner in sorted((timing / mode).iterdir()):
                report = corner / f"{check}.rpt"
                if not report.exists():
                    sys.exit(f"worst_paths.py: {report} is missing")
                rows += [(slack, corner.name, start, end) for slack, start, end in paths(report)]
            rows.sort()
            for slack, corner, start, end in rows[:args.count]:
                print(f"{mode:8s} {check:5s} {corner:3s} {slack * 1000:+8.1f} ps  {start} -> {end}")


if __name__ == "__main__":
    main()
