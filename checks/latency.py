"""Workload latency and throughput from the newest report or bench log that has them."""

import json
import os
import re
import sys

NAME = "check-latency"
MOST_LATENCY = 24
LEAST_RATE = 1.0


def figures_of(path):
    """The two figures from a report (JSON) or a run log (FIGURE lines)."""
    found = {}
    if path.endswith(".json"):
        def walk(item):
            if isinstance(item, dict):
                for key, value in item.items():
                    if key in ("bench_max_latency_cycles", "bench_positions_per_cycle") \
                            and isinstance(value, (int, float)):
                        found[key[len("bench_"):]] = float(value)
                    walk(value)
            elif isinstance(item, list):
                for value in item:
                    walk(value)
        walk(json.load(open(path)))
    else:
        for name, value in re.findall(r"^FIGURE (max_latency_cycles|positions_per_cycle) (\S+)\s*$",
                                      open(path).read(), re.M):
            found[name] = float(value)
    return found


def main():
    sources = [path for path in sys.argv[1:] if os.path.exists(path)]
    for path in sorted(sources, key=os.path.getmtime, reverse=True):
        try:
            found = figures_of(path)
        except (ValueError, OSError):
            continue
        if len(found) < 2:
            continue
        latency = found["max_latency_cycles"]
        rate = found["positions_per_cycle"]
        text = "max_latency_cycles %g (at most %d), positions_per_cycle %.4f (at least %.1f), from %s" % (
            latency, MOST_LATENCY, rate, LEAST_RATE, path)
        if latency <= MOST_LATENCY and rate >= LEAST_RATE:
            print("%s: PASS: %s" % (NAME, text))
            return 0
        print("%s: FAIL: %s" % (NAME, text))
        return 1
    print("%s: FAIL: no workload figures in any of %s" % (NAME, " ".join(sys.argv[1:]) or "no sources"))
    return 1


if __name__ == "__main__":
    sys.exit(main())
