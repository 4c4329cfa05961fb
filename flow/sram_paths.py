#!/usr/bin/env python3
"""Worst slack of the SRAM read and write paths by mode and corner, from
sign-off's endpoint slacks (timing/MODE/CORNER/sta.tsv).

    python3 flow/sram_paths.py SIGNOFF_OUT
"""

import argparse
import sys
from pathlib import Path


def kind_of(pin):
    return "bank" if ".g_bank[" in pin else "lane"


def read_slacks(path):
    """{(side, direction, kind): worst slack in ps} of one session. Reads start
    at a macro's rd_out and end at a register; writes end at a macro input."""
    worst = {}
    with open(path) as file:
        for line in file:
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            side, slack, end, start = fields[1], float(fields[4]) * 1000.0, fields[5], fields[6]
            if ".u_macro/" in end:
                key = (side, "write", kind_of(end))
            elif ".u_macro/rd_out" in start:
                key = (side, "read", kind_of(start))
            else:
                continue
            worst[key] = min(worst.get(key, slack), slack)
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out")
    args = parser.parse_args()

    sessions = sorted(Path(args.out, "timing").glob("*/*/sta.tsv"))
    if not sessions:
        sys.exit(f"sram_paths.py: no timing sessions under {args.out}")
    columns = [(side, direction, kind) for side in ("max", "min")
               for direction in ("read", "write") for kind in ("bank", "lane")]
    print(f"{'mode':8} {'corner':6} " + " ".join(
        f"{('setup' if s == 'max' else 'hold') + ' ' + d + ' ' + k:>17}" for s, d, k in columns))
    for path in sessions:
        mode, corner = path.parent.parent.name, path.parent.name
        worst = read_slacks(path)
        cells = [f"{worst[c]:17.1f}" if c in worst else f"{'-':>17}" for c in columns]
        print(f"{mode:8} {corner:6} " + " ".join(cells))


if __name__ == "__main__":
    main()
