"""Scan shift through every chain of the layout's stitched netlist."""

import argparse
import os
import re
import shlex
import subprocess
import sys

NAME = "scan-shift"
TOP = "scan_shift_tb"

# Combinational cells come from the kit; the sequential ones are our own, and
# the cells without signal pins are empty
KIT_FILES = [
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
]

# The kit's flops change QN in the same instant as their clock. Behind a
# clock tree without delays a flop one buffer later then takes its
# neighbour's new bit, so our models give QN 10 ps.
FLOP_MODEL = """module {name} (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @({edge} CLK) QN <= #0.01 ~(SE ? SI : D);
endmodule
"""

PLAIN_FLOP_MODEL = """module {name} (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @({edge} CLK) QN <= #0.01 ~D;
endmodule
"""

CLOCK_GATE_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enabled;
  always @(CLK or ENA or SE) if (!CLK) enabled <= ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
"""


class CheckFailure(Exception):
    pass


def setting(name):
    if not os.environ.get(name):
        raise CheckFailure("%s is not set" % name)
    return os.environ[name]


def cell_models(netlist, out_dir):
    """Kit models for every Vt, and our own for the sequential cells that
    the netlist uses."""
    source = os.path.join(setting("FLOW_HOME"), "platforms/asap7/verilog/stdcell")
    kit_dir = os.path.join(out_dir, "kit")
    os.makedirs(kit_dir, exist_ok=True)
    models = []
    for file_name in KIT_FILES:
        path = os.path.join(source, file_name)
        if not os.path.exists(path):
            raise CheckFailure("no cell models at " + path)
        models.append(path)
        text = open(path).read()
        cells_only = re.sub(r"\nprimitive .*?\nendprimitive", "\n", text, flags=re.S)
        for suffix in ("L", "SL"):
            copy = os.path.join(kit_dir, file_name.replace("RVT", suffix + "VT"))
            with open(copy, "w") as out:
                out.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + suffix, cells_only))
            models.append(copy)

    masters = set(re.findall(r"^\s*((?:SDF|DFF|ICG|DHL|DLL|TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+)\s",
                             open(netlist).read(), re.M))
    own = os.path.join(out_dir, "sequential.v")
    with open(own, "w") as out:
        out.write("`timescale 1ns / 1ps\n\n")
        for master in sorted(masters):
            if re.match(r"SDF[HL]x\d+_", master):
                template = FLOP_MODEL
            elif re.match(r"DFF[HL]QNx\d+_", master):
                template = PLAIN_FLOP_MODEL
            elif re.match(r"ICGx\w+_", master):
                template = CLOCK_GATE_MODEL
            elif re.match(r"(TAPCELL|FILLER|DECAP)", master):
                template = "module {name};\nendmodule\n"
            else:
                raise CheckFailure("no shift model for %s" % master)
            edge = "negedge" if re.match(r"(SDFL|DFFL)", master) else "posedge"
            out.write(template.format(name=master, edge=edge) + "\n")
    models.append(own)
    return models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("layouts", nargs="+",
                        help="stitched netlists or DEFs, most finished first; the first that exists is taken")
    args = parser.parse_args()

    try:
        out_dir = os.path.abspath(args.out)
        os.makedirs(out_dir, exist_ok=True)
        checks_dir = os.path.dirname(os.path.abspath(__file__))

        # The newest stitched design
        layout = next((path for path in args.layouts if os.path.exists(path)), None)
        if layout is None:
            raise CheckFailure("the layout has no stitched netlist yet (none of %s)"
                               % ", ".join(os.path.basename(path) for path in args.layouts))

        # Chains
        chains = os.path.join(out_dir, "chains.txt")
        environment = dict(os.environ, CHAINS_OUT=chains)
        if layout.endswith(".def"):
            netlist = os.path.join(out_dir, "stitched.v")
            environment.update(DEF=os.path.abspath(layout), VERILOG_OUT=netlist)
        else:
            netlist = os.path.abspath(layout)
            environment.update(NETLIST=netlist)
        for stale in (chains, os.path.join(out_dir, "stitched.v")):
            if os.path.exists(stale):
                os.remove(stale)
        with open(os.path.join(out_dir, "trace.log"), "w") as log:
            status = subprocess.run(["openroad", "-exit", "-no_init", os.path.join(checks_dir, "scan_trace.tcl")],
                                    env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        trace_log = open(os.path.join(out_dir, "trace.log")).read()
        failure = re.findall(r"^%s: FAIL: (.*)$" % NAME, trace_log, re.M)
        if failure:
            raise CheckFailure("%s: %s" % (os.path.basename(layout), failure[0]))
        if status != 0 or not os.path.exists(chains) or not os.path.exists(netlist):
            raise CheckFailure("tracing the chains of %s stopped with status %d, see %s"
                               % (layout, status, os.path.join(out_dir, "trace.log")))
        table = [line.split() for line in open(chains) if line.strip()]
        if len(table) != 16:
            raise CheckFailure("the trace gave %d chains, not 16" % len(table))
        with open(os.path.join(out_dir, "chains.svh"), "w") as out:
            out.write("task automatic load_chains();\n")
            for chain, length, inversions in table:
                out.write("  length[%s] = %s;\n  inversions[%s] = %s;\n" % (chain, length, chain, inversions))
            out.write("endtask\n")

        # Sources
        macros = [os.path.abspath(path) for path in setting("MACRO_MODELS").split()]
        with open(os.path.join(out_dir, "files.f"), "w") as files:
            files.write("+incdir+%s\n" % out_dir)
            for path in [netlist] + macros + cell_models(netlist, out_dir):
                files.write(path + "\n")
            files.write(os.path.join(checks_dir, TOP + ".sv") + "\n")

        # Simulation
        command = setting("SCAN_SIMULATOR").format(
            files=shlex.quote(os.path.join(out_dir, "files.f")), top=TOP, dir=shlex.quote(out_dir))
        log_path = os.path.join(out_dir, "simulation.log")
        with open(log_path, "w") as log:
            try:
                status = subprocess.run(command, shell=True, cwd=out_dir, stdout=log,
                                        stderr=subprocess.STDOUT, timeout=args.timeout).returncode
            except subprocess.TimeoutExpired:
                raise CheckFailure("the simulation ran past %d s" % args.timeout)
        log_text = open(log_path).read()
        findings = [line for line in log_text.splitlines() if line.startswith("  ")]
        if findings:
            print("\n".join(findings))
        result = re.findall(r"^TESTBENCH (PASS|FAIL).*$", log_text, re.M)
        summary = re.findall(r"^TESTBENCH PASS: (.*)$", log_text, re.M)
        if status != 0 or result != ["PASS"]:
            if not findings:
                print("\n".join(log_text.splitlines()[-5:]))
            raise CheckFailure("%s: the simulation ended with status %d and %s, see %s"
                               % (os.path.basename(layout), status,
                                  "testbench " + result[-1] if result else "no verdict", log_path))
        print("%s: PASS: %s, %s" % (NAME, os.path.basename(layout), summary[0]))
        return 0

    except (CheckFailure, subprocess.TimeoutExpired) as failure:
        print("%s: FAIL: %s" % (NAME, failure))
        return 1


if __name__ == "__main__":
    sys.exit(main())
