"""The ATPG on a small netlist whose every fault has a known class."""

import argparse
import os
import subprocess
import sys

LETTERS = {"1": "D", "2": "D", "3": "S", "4": "T", "5": "U", "6": "R", "7": "B", "8": "A", "9": "R", "11": "M", "12": "H", "0": "-"}


def run(command, log):
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log.write("$ %s\n%s\n" % (" ".join(command), result.stdout))
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--library", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--case", required=True, help="netlist; its answers are in the .expected file beside it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    here = os.path.dirname(os.path.abspath(__file__))
    os.makedirs(args.out, exist_ok=True)
    expected = {}
    with open(os.path.splitext(args.case)[0] + ".expected") as source:
        for line in source:
            if line.strip() and not line.startswith("#"):
                instance, pin, value, letter = line.split()
                expected[(instance, pin, value)] = letter

    failures = []
    with open(os.path.join(args.out, "selftest.log"), "w") as log:
        model = os.path.join(args.out, "model.txt")
        status, text = run([sys.executable, os.path.join(here, "netlist.py"), "--top", "tiny", "--unknown", "x", "--hold", "mode=1",
                            "--liberty", *args.liberty, "--out", model, args.case], log)
        if status:
            print("atpg-test: FAIL: the model was not built: %s" % text.strip().splitlines()[-1])
            return 1

        # Once as usual, once with every fault left to SAT, once more so with
        # four threads on small batches, and once with no conflicts allowed in
        # the first pass, so that the second pass decides
        runs = {"random": [], "sat-only": ["--max-blocks", "0", "--ideal-blocks", "0"],
                "sat-threads": ["--max-blocks", "0", "--ideal-blocks", "0", "--threads", "4", "--batch", "8"],
                "second-pass": ["--max-blocks", "0", "--ideal-blocks", "0", "--budget", "0"]}
        for name, options in runs.items():
            out = os.path.join(args.out, name)
            status, text = run([sys.executable, os.path.join(here, "atpg.py"), "--library", args.library,
                                "--model", model, "--out", out, "--threads", "1", *options], log)
            if status:
                failures.append("%s: %s" % (name, text.strip().splitlines()[-1] if text else "no output"))
            if not os.path.exists(os.path.join(out, "faults.txt")):
                continue
            seen = {}
            with open(os.path.join(out, "faults.txt")) as source:
                for line in source:
                    instance, cell, pin, output, value, index, fault_status = line.split()[:7]
                    seen[(instance, pin, value)] = LETTERS[fault_status]
            for key in sorted(set(expected) | set(seen)):
                if expected.get(key) != seen.get(key):
                    failures.append("%s: %s.%s stuck-at-%s is %s, expected %s"
                                    % (name, key[0], key[1], key[2], seen.get(key, "missing"),
                                       expected.get(key, "no fault")))

    if failures:
        print("\n".join("  " + failure for failure in failures[:20]))
        print("atpg-test: FAIL: %d of %d answers differ" % (len(failures), len(runs) * len(expected)))
        return 1
    print("atpg-test: PASS: %d pin faults of %s, each in its class with and without random patterns"
          % (len(expected), os.path.basename(args.case)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
