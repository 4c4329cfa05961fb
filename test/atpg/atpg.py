"""Stuck-at ATPG for full-scan test: random patterns, then SAT on each fault left."""

import argparse
import ctypes
import json
import os
import re
import sys
import time

CAPTURE, SHIFT, IDEAL = 0, 1, 2

UNDETECTED, DETECTED_RANDOM, DETECTED_DETERMINISTIC, DETECTED_SHIFT = 0, 1, 2, 3
TIED, UNOBSERVABLE, REDUNDANT, BLOCKED, ABORTED, REDUNDANT_IN_CELL, ABORTED_CONE = 4, 5, 6, 7, 8, 9, 10
MEMORY_TEST, HELD = 11, 12

CLASS_NAMES = {
    DETECTED_RANDOM: "detected by random patterns",
    DETECTED_DETERMINISTIC: "detected by SAT patterns",
    DETECTED_SHIFT: "detected by the chain test",
    TIED: "untestable, tied",
    UNOBSERVABLE: "untestable, unobservable",
    REDUNDANT: "untestable, redundant",
    REDUNDANT_IN_CELL: "untestable, redundant in its cell",
    BLOCKED: "undetected, needs the SRAMs",
    ABORTED: "aborted, conflict limit",
    ABORTED_CONE: "aborted, cone cut",
    MEMORY_TEST: "detected by memory test",
    HELD: "undetected, blocked by a held input",
    UNDETECTED: "not tried",
}
DETECTED = (DETECTED_RANDOM, DETECTED_DETERMINISTIC, DETECTED_SHIFT)
UNTESTABLE = (TIED, UNOBSERVABLE, REDUNDANT, REDUNDANT_IN_CELL)


class Engine:
    def __init__(self, library, model):
        self.lib = ctypes.CDLL(library)
        self.lib.atpg_load.restype = ctypes.c_void_p
        self.lib.atpg_load.argtypes = [ctypes.c_char_p, ctypes.c_char_p, ctypes.c_int]
        for name in ("atpg_free", "atpg_sizes", "atpg_seed", "atpg_random", "atpg_static", "atpg_statuses",
                     "atpg_reach_capture", "atpg_pattern_count", "atpg_write_faults", "atpg_explain", "atpg_ideal",
                     "atpg_threads", "atpg_deterministic", "atpg_compact"):
            function = getattr(self.lib, name)
            function.argtypes = None
        self.lib.atpg_seed.argtypes = [ctypes.c_void_p, ctypes.c_ulonglong]
        self.lib.atpg_deterministic.argtypes = [ctypes.c_void_p, ctypes.c_int, ctypes.c_int, ctypes.c_int,
                                                ctypes.c_double, ctypes.c_char_p, ctypes.POINTER(ctypes.c_long)]
        message = ctypes.create_string_buffer(1000)
        self.handle = self.lib.atpg_load(model.encode(), message, 1000)
        if not self.handle:
            raise RuntimeError("the engine can't load %s: %s" % (model, message.value.decode()))
        self.handle = ctypes.c_void_p(self.handle)
        sizes = (ctypes.c_int * 6)()
        self.lib.atpg_sizes(self.handle, sizes)
        self.nets, self.nodes, self.controls, self.pins, self.faults, self.levels = list(sizes)

    def seed(self, value):
        self.lib.atpg_seed(self.handle, value)

    def threads(self, count):
        self.lib.atpg_threads(self.handle, count)

    def random(self, mode, max_blocks, stall_blocks, status):
        return self.lib.atpg_random(self.handle, mode, max_blocks, stall_blocks, status)

    def static(self):
        self.lib.atpg_static(self.handle)

    def statuses(self):
        out = (ctypes.c_int * self.faults)()
        self.lib.atpg_statuses(self.handle, out)
        return list(out)

    def reach_capture(self, index):
        return self.lib.atpg_reach_capture(self.handle, index)

    def ideal(self, blocks):
        return self.lib.atpg_ideal(self.handle, blocks)

    def deterministic(self, budget, retry_budget, batch, seconds, log):
        out = (ctypes.c_long * len(SAT_FIGURES))()
        if self.lib.atpg_deterministic(self.handle, budget, retry_budget, batch, seconds, log.encode(), out):
            raise RuntimeError("can't write " + log)
        figures = dict(zip(SAT_FIGURES, out))
        for name in [name for name in figures if name.endswith("_ms")]:
            figures[name[:-3] + "_s"] = round(figures.pop(name) / 1000.0, 2)
        return figures

    def compact(self):
        return self.lib.atpg_compact(self.handle)

    def pattern_count(self, status):
        return self.lib.atpg_pattern_count(self.handle, status)

    def write_faults(self, path):
        if self.lib.atpg_write_faults(self.handle, path.encode()):
            raise RuntimeError("can't write " + path)

    def explain(self, index, pattern, path):
        return self.lib.atpg_explain(self.handle, index, pattern, path.encode()) == 0


# What the engine's SAT step gives back, in its order
SAT_FIGURES = ("left", "tried", "sat_calls", "known_calls", "unknown_sites", "blocks", "unconfirmed", "contradicted",
               "not_tried", "variables", "clauses", "build_ms", "solve_ms", "sat_wall_ms", "simulate_wall_ms",
               "deterministic_ms", "retried", "retry_resolved")


def hierarchy(name, depth):
    parts = re.split(r"\.(?![^\[]*\])", name)
    if len(parts) <= 1:
        return name if name != "-" else "(nothing)"
    return re.sub(r"\[\d+\]", "[*]", ".".join(parts[:min(depth, len(parts) - 1)]))


def report(engine, faults_path, figures, out_path, blocked_reach):
    by_class = {}
    pin_by_status = {}
    groups = {}
    with open(faults_path) as source:
        for line in source:
            instance, cell, pin, output, value, index, status, pattern, ideal, seen = line.split()
            index, status = int(index), int(status)
            by_class[index] = status
            pin_by_status[status] = pin_by_status.get(status, 0) + 1
            if status in DETECTED or status == MEMORY_TEST:
                continue
            if status == BLOCKED:
                cause = "seen only at SRAM inputs" if not blocked_reach.get(index) else "needs SRAM read data"
            else:
                cause = CLASS_NAMES[status]
            key = (cause, hierarchy(seen, 3))
            groups.setdefault(key, set()).add(index)
    class_by_status = {}
    for status in by_class.values():
        class_by_status[status] = class_by_status.get(status, 0) + 1

    total = len(by_class)
    # The memory test's faults count as detected in both coverages; the scan
    # figure leaves them undetected
    scan = sum(class_by_status.get(s, 0) for s in DETECTED)
    memory = class_by_status.get(MEMORY_TEST, 0)
    detected = scan + memory
    untestable = sum(class_by_status.get(s, 0) for s in UNTESTABLE)
    figures.update({
        "faults_collapsed": total,
        "faults_uncollapsed": sum(pin_by_status.values()),
        "detected": detected,
        "detected_scan": scan,
        "detected_memory_test": memory,
        "untestable": untestable,
        "fault_coverage": 100.0 * detected / total,
        "test_coverage": 100.0 * detected / (total - untestable),
        "test_coverage_scan": 100.0 * scan / (total - untestable),
        "classes": {CLASS_NAMES[s]: n for s, n in sorted(class_by_status.items())},
        "pin_faults": {CLASS_NAMES[s]: n for s, n in sorted(pin_by_status.items())},
    })
    figures["behind_srams"] = class_by_status.get(BLOCKED, 0)
    figures["behind_srams_share"] = 100.0 * figures["behind_srams"] / total
    aborted = class_by_status.get(ABORTED, 0) + class_by_status.get(ABORTED_CONE, 0)
    figures["aborted"] = aborted
    figures["aborted_share"] = 100.0 * aborted / total
    ranked = sorted(groups.items(), key=lambda item: -len(item[1]))
    figures["undetected_groups"] = [[cause, place, len(members)] for (cause, place), members in ranked[:25]]

    with open(out_path, "w") as out:
        out.write("Stuck-at ATPG, capture cycle of full scan\n\n")
        out.write("netlist            %s\n" % figures["netlist"])
        out.write("faults             %d collapsed, %d on pins\n" % (total, figures["faults_uncollapsed"]))
        out.write("held inputs        %s\n" % (" ".join(figures["held"]) or "none"))
        out.write("fault coverage     %.2f%% (%d of %d, %d of them by the memory test)\n"
                  % (figures["fault_coverage"], detected, total, memory))
        out.write("test coverage      %.2f%% (untestable %d left out)\n" % (figures["test_coverage"], untestable))
        out.write("by scan alone      %.2f%% test coverage\n" % figures["test_coverage_scan"])
        out.write("patterns           %d (%d random, %d from SAT), %d before compaction\n"
                  % (figures["patterns"], figures["patterns_random"], figures["patterns_sat"],
                     figures["patterns_found"]))
        out.write("behind the SRAMs   %d (%.2f%% of all faults)\n"
                  % (figures["behind_srams"], figures["behind_srams_share"]))
        out.write("aborted            %d (%.2f%% of all faults)\n" % (aborted, figures["aborted_share"]))
        out.write("run time           %.1f s\n" % figures["seconds"])
        out.write("SAT step           %.1f s, %d faults tried, %d calls (%.1f s building, %.1f s solving "
                  "over all threads)\n" % (figures["times"]["sat"], figures["tried"], figures["sat_calls"],
                                           figures["build_s"], figures["solve_s"]))
        out.write("second pass        %d aborted faults tried again on their whole cones, %d resolved\n\n"
                  % (figures["retried"], figures["retry_resolved"]))
        out.write("%-36s %10s %10s\n" % ("class", "collapsed", "pins"))
        for status in sorted(set(class_by_status) | set(pin_by_status)):
            out.write("%-36s %10d %10d\n" % (CLASS_NAMES[status], class_by_status.get(status, 0),
                                           pin_by_status.get(status, 0)))
        out.write("\nLargest groups of faults not detected (collapsed), by where they would be seen\n\n")
        for (cause, place), members in ranked[:40]:
            out.write("%8d  %-36s %s\n" % (len(members), cause, place))
    return figures


def explain(engine, faults_path, folder, count, seed):
    """Patterns and expected values for a sample of detected pin faults, half
    found by random patterns and half by SAT, for an outside simulation."""
    import random
    os.makedirs(folder, exist_ok=True)
    for old in os.listdir(folder):
        os.remove(os.path.join(folder, old))
    pools = {DETECTED_RANDOM: [], DETECTED_DETERMINISTIC: []}
    with open(faults_path) as source:
        for line in source:
            instance, cell, pin, output, value, index, status, pattern = line.split()[:8]
            if int(status) in pools and int(pattern) >= 0:
                pools[int(status)].append((instance, cell, pin, output, value, int(index), int(pattern)))
    chooser = random.Random(seed)
    sample = []
    for status, pool in pools.items():
        sample += chooser.sample(pool, min(len(pool), count // 2 if status == DETECTED_RANDOM else count - count // 2))
    for number, (instance, cell, pin, output, value, index, pattern) in enumerate(sample):
        path = os.path.join(folder, "%03d.txt" % number)
        if not engine.explain(index, pattern, path):
            raise RuntimeError("can't explain fault %d" % index)
        with open(path) as source:
            body = source.read()
        with open(path, "w") as out:
            out.write("fault %s %s %s %s %s\n" % (instance, cell, pin, output, value))
            out.write(body)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--library", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist", default="")
    parser.add_argument("--held", nargs="*", default=[], help="inputs that the model holds, for the report")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--max-blocks", type=int, default=512)
    parser.add_argument("--stall-blocks", type=int, default=4)
    parser.add_argument("--min-gain", type=int, default=16, help="faults a random block must find to go on")
    parser.add_argument("--budget", type=int, default=1000, help="conflicts per SAT call")
    parser.add_argument("--retry-budget", type=int, default=20000,
                        help="conflicts per call when the aborted faults are tried again on their whole cones")
    parser.add_argument("--batch", type=int, default=256, help="faults given to SAT before their tests are simulated")
    parser.add_argument("--time-limit", type=float, default=600.0)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--ideal-blocks", type=int, default=64)
    parser.add_argument("--no-compact", dest="compact", action="store_false",
                        help="keep every pattern that detected a new fault")
    parser.add_argument("--explain", type=int, default=0, help="detected pin faults to write out for a cross-check")
    args = parser.parse_args()

    start = time.time()
    os.makedirs(args.out, exist_ok=True)
    engine = Engine(args.library, args.model)
    engine.seed(args.seed)
    engine.threads(args.threads)
    figures = {"netlist": args.netlist or args.model, "held": args.held, "controls": engine.controls,
               "nodes": engine.nodes, "levels": engine.levels}
    times = {}

    # Tied and unobservable faults need no patterns
    engine.static()
    times["static"] = time.time() - start

    # The chain test shifts random data through every flop
    step = time.time()
    figures["shift_detected"] = engine.random(SHIFT, 16, 2, DETECTED_SHIFT)
    times["shift"] = time.time() - step

    # Random patterns until a block finds little
    step = time.time()
    found = []
    while len(found) < args.max_blocks:
        found.append(engine.random(CAPTURE, 1, 1, DETECTED_RANDOM))
        if len(found) >= args.stall_blocks and max(found[-args.stall_blocks:]) < args.min_gain:
            break
    figures["random_blocks"] = len(found)
    figures["random_detected"] = sum(found)
    times["random"] = time.time() - step

    # The same with the SRAMs open to view, to tell blocked faults from
    # redundant ones without SAT
    step = time.time()
    found = []
    while len(found) < args.ideal_blocks and (len(found) < 2 or found[-1] + found[-2] > 0):
        found.append(engine.ideal(1))
    figures["ideal_blocks"] = len(found)
    figures["ideal_testable"] = sum(found)
    times["ideal"] = time.time() - step

    step = time.time()
    counts = engine.deterministic(args.budget, args.retry_budget, args.batch, start + args.time_limit - time.time(),
                                  os.path.join(args.out, "sat.log"))
    times["sat"] = time.time() - step
    figures.update(counts)

    # Blocked faults: observed only at SRAM inputs, or needing their read data
    statuses = engine.statuses()
    blocked_reach = {index: engine.reach_capture(index) for index, s in enumerate(statuses) if s == BLOCKED}

    # Patterns before and after the static compaction
    figures["patterns_found"] = engine.pattern_count(DETECTED_RANDOM) + engine.pattern_count(DETECTED_DETERMINISTIC)
    step = time.time()
    figures["compaction_lost"] = engine.compact() if args.compact else 0
    times["compaction"] = time.time() - step
    figures["patterns_random"] = engine.pattern_count(DETECTED_RANDOM)
    figures["patterns_sat"] = engine.pattern_count(DETECTED_DETERMINISTIC)
    figures["patterns"] = figures["patterns_random"] + figures["patterns_sat"]
    figures["times"] = {name: round(seconds, 2) for name, seconds in times.items()}
    faults_path = os.path.join(args.out, "faults.txt")
    engine.write_faults(faults_path)
    figures["seconds"] = time.time() - start
    report(engine, faults_path, figures, os.path.join(args.out, "report.txt"), blocked_reach)
    if args.explain:
        explain(engine, faults_path, os.path.join(args.out, "explain"), args.explain, args.seed)
    with open(os.path.join(args.out, "figures.json"), "w") as out:
        json.dump(figures, out, indent=1)
    problems = []
    if counts["unconfirmed"] or counts["contradicted"]:
        problems.append("%d faults unconfirmed by their own test, %d contradicted (sat.log)"
                        % (counts["unconfirmed"], counts["contradicted"]))
    if figures["compaction_lost"]:
        problems.append("%d detected faults lost by the compaction" % figures["compaction_lost"])
    if counts["not_tried"]:
        problems.append("%d faults not tried in the time limit" % counts["not_tried"])
    for problem in problems:
        print("atpg: " + problem)
    good = not problems
    print("atpg: %s: fault coverage %.2f%%, test coverage %.2f%%, %d patterns, %d collapsed faults, %.0f s"
          % ("PASS" if good else "FAIL", figures["fault_coverage"], figures["test_coverage"],
             figures["patterns"], figures["faults_collapsed"], figures["seconds"]))
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
