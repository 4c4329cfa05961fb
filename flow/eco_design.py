#!/usr/bin/env python3
"""design.json of the patched tree, with its paths taken from the project's root."""

import json
import sys
from pathlib import Path


def main():
    tree, out = Path(sys.argv[1]), Path(sys.argv[2])
    design = json.loads((tree / "design.json").read_text())
    prefix = tree.as_posix().rstrip("/") + "/"

    def moved(path):
        if not (tree / path).exists():
            sys.exit(f"eco_design: {path} is not in {tree}")
        return prefix + path

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]

    # The bench reads its cases from the patched tree, not the frozen one
    cases = prefix + "tests/cases"
    bench["plusargs"] = [f"{args} +cases={cases}" for args in bench["plusargs"]]
    design["spec"] = moved(design["spec"])
    design["model"] = moved(design["model"])
    design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]
    design["flow"]["config"] = moved(design["flow"]["config"])

    out.write_text(json.dumps(design, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
