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
TIED, UNOBSERVABLE, REDUNDANT, BLOCKED, ABORTED, REDUNDANT_IN_CELL = 4, 5, 6, 7, 8, 9

CLASS_NAMES = {
    DETECTED_RANDOM: "detected by random patterns",
    DETECTED_DETERMINISTIC: "detected by SAT patterns",
    DETECTED_SHIFT: "detected by the chain test",
    TIED: "untestable, tied",
    UNOBSERVABLE: "untestable, unobservable",
    REDUNDANT: "untestable, redundant",
    REDUNDANT_IN_CELL: "untestable, redundant in its cell",
    BLOCKED: "undetected, needs the SRAMs",
    ABORTED: "aborted",
    UNDETECTED: "not tried",
}
DETECTED = (DETECTED_RANDOM, DETECTED_DETERMINISTIC, DETECTED_SHIFT)
UNTESTABLE = (TIED, UNOBSERVABLE, REDUNDANT, REDUNDANT_IN_CELL)


class Engine:
    def __init__(self, library, model):
        self.lib = ctypes.CDLL(library)
        self.lib.atpg_load.restype = ctypes.c_void_p
        self.lib.atpg_load.argtypes = [ctypes.c_char_p, ctypes.c_char_p, ctypes.c_int]
        for name in ("atpg_free", "atpg_sizes", "atpg_seed", "atpg_random", "atpg_static", "atpg_block_random",
                     "atpg_block_set", "atpg_block_run", "atpg_status", "atpg_set_status", "atpg_statuses",
                     "atpg_reach_capture", "atpg_cnf", "atpg_pattern_count", "atpg_write_faults", "atpg_explain",
                     "atpg_ideal", "atpg_ideal_testable", "atpg_fault_site", "atpg_known_ever", "atpg_cnf_known",
                     "atpg_threads", "atpg_blocked"):
            function = getattr(self.lib, name)
            function.argtypes = None
        self.lib.atpg_seed.argtypes = [ctypes.c_void_p, ctypes.c_ulonglong]
        self.lib.atpg_block_random.argtypes = [ctypes.c_void_p, ctypes.c_ulonglong]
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

    def status(self, index):
        return self.lib.atpg_status(self.handle, index)

    def set_status(self, index, status):
        self.lib.atpg_set_status(self.handle, index, status)

    def statuses(self):
        out = (ctypes.c_int * self.faults)()
        self.lib.atpg_statuses(self.handle, out)
        return list(out)

    def reach_capture(self, index):
        return self.lib.atpg_reach_capture(self.handle, index)

    def ideal(self, blocks):
        return self.lib.atpg_ideal(self.handle, blocks)

    def ideal_testable(self, index):
        return self.lib.atpg_ideal_testable(self.handle, index)

    def site(self, index):
        return self.lib.atpg_fault_site(self.handle, index)

    def blocked(self, index):
        return self.lib.atpg_blocked(self.handle, index)

    def known_ever(self, net):
        return self.lib.atpg_known_ever(self.handle, net)

    def cnf(self, index, mode, support_limit=20000, points=16):
        start = time.time()
        result = self._formula(self.lib.atpg_cnf, index, mode, support_limit, points)
        PROFILE["cnf"] = PROFILE.get("cnf", 0.0) + time.time() - start
        return result

    def cnf_known(self, net):
        return self._formula(self.lib.atpg_cnf_known, net)

    def _formula(self, function, *arguments):
        clauses = ctypes.POINTER(ctypes.c_int)()
        controls = ctypes.POINTER(ctypes.c_int)()
        length, pairs, variables = ctypes.c_int(), ctypes.c_int(), ctypes.c_int()
        result = function(self.handle, *arguments, ctypes.byref(clauses), ctypes.byref(length),
                          ctypes.byref(controls), ctypes.byref(pairs), ctypes.byref(variables))
        if result == 1:
            return None
        flat = clauses[:length.value]
        formula = []
        start = 0
        index = flat.index
        while start < len(flat):
            end = index(0, start)
            formula.append(flat[start:end])
            start = end + 1
        pairs = controls[:2 * pairs.value]
        return formula, list(zip(pairs[0::2], pairs[1::2])), result == 2

    def run_block(self, seed, cubes, mode, status):
        self.lib.atpg_block_random(self.handle, seed)
        for bit, cube in enumerate(cubes):
            for control, value in cube:
                self.lib.atpg_block_set(self.handle, bit, control, value)
        return self.lib.atpg_block_run(self.handle, mode, status)

    def pattern_count(self, status):
        return self.lib.atpg_pattern_count(self.handle, status)

    def write_faults(self, path):
        if self.lib.atpg_write_faults(self.handle, path.encode()):
            raise RuntimeError("can't write " + path)

    def explain(self, index, pattern, path):
        return self.lib.atpg_explain(self.handle, index, pattern, path.encode()) == 0


PROFILE = {}


def solve(solver_name, formula, budget):
    from pysat.solvers import Solver
    start = time.time()
    with Solver(name=solver_name, bootstrap_with=formula) as solver:
        loaded = time.time()
        solver.conf_budget(budget)
        solver.prop_budget(2000 * budget)
        answer = solver.solve_limited()
        model = solver.get_model() if answer else None
    done = time.time()
    for key, value in (("load", loaded - start), ("solve %s" % answer, done - loaded)):
        PROFILE[key] = PROFILE.get(key, 0.0) + value
    PROFILE["calls %s" % answer] = PROFILE.get("calls %s" % answer, 0) + 1
    return answer, model


# The engine of the parent process, which forked workers share
ENGINE = None


def sat_slice(task):
    """SAT on one slice of the faults left, with the slice's own fault dropping."""
    worker, left, solver_name, budget, deadline = task
    engine = ENGINE
    engine.threads(1)
    counts = {"sat_calls": 0, "known_calls": 0, "unknown_sites": 0, "timed_out": 0}
    verdicts = {}
    blocks = []
    cubes = []
    waiting = []
    always_unknown = {}

    def flush():
        if not cubes:
            return
        seed = (worker << 32) + len(blocks) + 1
        engine.run_block(seed, cubes, CAPTURE, DETECTED_DETERMINISTIC)
        blocks.append((seed, list(cubes)))
        for index in waiting:
            verdicts[index] = DETECTED_DETERMINISTIC
        cubes.clear()
        waiting.clear()

    # A site that no pattern can make known hides both its faults
    def site_unknown(site):
        if engine.known_ever(site):
            return False
        if site not in always_unknown:
            formula = engine.cnf_known(site)[0]
            counts["known_calls"] += 1
            answer, _ = solve(solver_name, formula, budget)
            always_unknown[site] = answer is False
        return always_unknown[site]

    # With the SRAMs open to view: redundant, or blocked by them
    def ideal(index):
        if engine.ideal_testable(index):
            return BLOCKED
        problem = engine.cnf(index, IDEAL)
        if problem is None:
            return UNOBSERVABLE
        counts["sat_calls"] += 1
        answer, _ = solve(solver_name, problem[0], budget)
        if answer is False and not problem[2]:
            return REDUNDANT
        return BLOCKED if answer else ABORTED

    for index in left:
        if engine.status(index) != UNDETECTED:
            continue
        if time.time() > deadline:
            counts["timed_out"] += 1
            continue
        if engine.blocked(index) or site_unknown(engine.site(index)):
            counts["unknown_sites"] += 1
            verdicts[index] = ideal(index)
            engine.set_status(index, verdicts[index])
            continue
        # A small cone with the nearest observation points first, which
        # finds most tests, then the whole cone
        problem = engine.cnf(index, CAPTURE, 1500, 4)
        if problem is None:
            verdicts[index] = ideal(index)
            engine.set_status(index, verdicts[index])
            continue
        formula, controls, restricted = problem
        counts["sat_calls"] += 1
        answer, model = solve(solver_name, formula, budget)
        if restricted and not answer:
            formula, controls, restricted = engine.cnf(index, CAPTURE)
            counts["sat_calls"] += 1
            answer, model = solve(solver_name, formula, budget)
        if answer:
            cubes.append([(control, 1 if model[variable - 1] > 0 else 0) for control, variable in controls])
            waiting.append(index)
            # held back from the other SAT calls of this slice until simulated
            engine.set_status(index, ABORTED)
            if len(cubes) == 64:
                flush()
            continue
        if restricted:
            verdict = ABORTED
        else:
            verdict = ideal(index)
            if answer is None and verdict != REDUNDANT:
                verdict = ABORTED
        verdicts[index] = verdict
        engine.set_status(index, verdict)
    flush()
    counts["profile"] = dict(PROFILE)
    return verdicts, blocks, counts


def deterministic(engine, solver_name, budget, deadline, workers, log):
    """SAT for every fault left after the random patterns, in forked workers.
    Their patterns are then simulated again here, which must detect every
    fault that a worker found a test for."""
    global ENGINE
    import multiprocessing
    statuses = engine.statuses()
    left = [index for index, status in enumerate(statuses) if status == UNDETECTED]
    counts = {"left": len(left), "sat_calls": 0, "known_calls": 0, "unknown_sites": 0, "timed_out": 0,
              "blocks": 0, "unconfirmed": 0, "contradicted": 0}
    size = (len(left) + workers - 1) // workers
    tasks = [(worker, left[worker * size:(worker + 1) * size], solver_name, budget, deadline)
             for worker in range(workers)]
    ENGINE = engine
    with multiprocessing.get_context("fork").Pool(workers) as pool:
        results = pool.map(sat_slice, tasks)

    # Patterns first, so that dropping by any slice's patterns counts
    claimed = {}
    for verdicts, blocks, worker_counts in results:
        for name, value in worker_counts.items():
            if name == "profile":
                log.write("worker profile %s\n" % {k: round(v, 2) for k, v in value.items()})
                continue
            counts[name] += value
        for seed, cubes in blocks:
            engine.run_block(seed, cubes, CAPTURE, DETECTED_DETERMINISTIC)
            counts["blocks"] += 1
        claimed.update(verdicts)
    for index, verdict in claimed.items():
        status = engine.status(index)
        if verdict == DETECTED_DETERMINISTIC:
            if status != DETECTED_DETERMINISTIC:
                counts["unconfirmed"] += 1
                log.write("unconfirmed %d\n" % index)
                engine.set_status(index, ABORTED)
        elif status == DETECTED_DETERMINISTIC:
            if verdict in (REDUNDANT, TIED, UNOBSERVABLE, BLOCKED):
                counts["contradicted"] += 1
                log.write("contradicted %d, a slice found it %d\n" % (index, verdict))
        else:
            engine.set_status(index, verdict)
    return counts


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
            if status in DETECTED:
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
    detected = sum(class_by_status.get(s, 0) for s in DETECTED)
    untestable = sum(class_by_status.get(s, 0) for s in UNTESTABLE)
    figures.update({
        "faults_collapsed": total,
        "faults_uncollapsed": sum(pin_by_status.values()),
        "detected": detected,
        "untestable": untestable,
        "fault_coverage": 100.0 * detected / total,
        "test_coverage": 100.0 * detected / (total - untestable),
        "classes": {CLASS_NAMES[s]: n for s, n in sorted(class_by_status.items())},
        "pin_faults": {CLASS_NAMES[s]: n for s, n in sorted(pin_by_status.items())},
    })
    ranked = sorted(groups.items(), key=lambda item: -len(item[1]))
    figures["undetected_groups"] = [[cause, place, len(members)] for (cause, place), members in ranked[:25]]

    with open(out_path, "w") as out:
        out.write("Stuck-at ATPG, capture cycle of full scan\n\n")
        out.write("netlist            %s\n" % figures["netlist"])
        out.write("faults             %d collapsed, %d on pins\n" % (total, figures["faults_uncollapsed"]))
        out.write("fault coverage     %.2f%% (%d of %d)\n" % (figures["fault_coverage"], detected, total))
        out.write("test coverage      %.2f%% (untestable %d left out)\n" % (figures["test_coverage"], untestable))
        out.write("patterns           %d (%d random, %d from SAT)\n"
                  % (figures["patterns"], figures["patterns_random"], figures["patterns_sat"]))
        out.write("run time           %.1f s\n\n" % figures["seconds"])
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
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--max-blocks", type=int, default=512)
    parser.add_argument("--stall-blocks", type=int, default=4)
    parser.add_argument("--min-gain", type=int, default=16, help="faults a random block must find to go on")
    parser.add_argument("--budget", type=int, default=1000, help="conflicts per SAT call")
    parser.add_argument("--solver", default="glucose4")
    parser.add_argument("--time-limit", type=float, default=600.0)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--ideal-blocks", type=int, default=64)
    parser.add_argument("--explain", type=int, default=0, help="detected pin faults to write out for a cross-check")
    args = parser.parse_args()

    start = time.time()
    os.makedirs(args.out, exist_ok=True)
    try:
        import pysat  # noqa: F401
    except ImportError:
        print("atpg: FAIL: python-sat is not installed (pip install python-sat)")
        return 1

    engine = Engine(args.library, args.model)
    engine.seed(args.seed)
    engine.threads(args.threads)
    figures = {"netlist": args.netlist or args.model, "controls": engine.controls, "nodes": engine.nodes,
               "levels": engine.levels}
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
    with open(os.path.join(args.out, "sat.log"), "w") as log:
        counts = deterministic(engine, args.solver, args.budget, start + args.time_limit, args.threads, log)
    times["sat"] = time.time() - step
    figures.update(counts)

    # Blocked faults: observed only at SRAM inputs, or needing their read data
    statuses = engine.statuses()
    blocked_reach = {index: engine.reach_capture(index) for index, s in enumerate(statuses) if s == BLOCKED}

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
    good = counts["unconfirmed"] == 0 and counts["contradicted"] == 0
    print("atpg: %s: fault coverage %.2f%%, test coverage %.2f%%, %d patterns, %d collapsed faults, %.0f s"
          % ("PASS" if good else "FAIL", figures["fault_coverage"], figures["test_coverage"],
             figures["patterns"], figures["faults_collapsed"], figures["seconds"]))
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
