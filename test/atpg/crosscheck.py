"""Detected faults simulated again in Icarus on the netlist, with the fault put in."""

import argparse
import glob
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as reader  # noqa: E402

KIT_FILES = ["INVBUF", "SIMPLE", "AO", "OA"]

# The kit's flops take their new value in the same instant as the clock, so
# a flop one buffer further down the tree would see its neighbour's new
# value. Ours wait 10 ps, and their state can be set from the testbench.
FLOP = """module {name} (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= #0.01 ~(SE ? SI : D);
endmodule
"""

CLOCK_GATE = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enabled;
  always @(CLK or ENA or SE) if (!CLK) enabled <= ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
"""


def escape(name):
    return name if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name) else "\\" + name + " "


def cell_models(text, flow_home, folder):
    source = os.path.join(flow_home, "platforms/asap7/verilog/stdcell")
    paths = []
    for group in KIT_FILES:
        found = glob.glob(os.path.join(source, "asap7sc7p5t_%s_RVT_TT_*.v" % group))
        if len(found) != 1:
            raise RuntimeError("no single kit model file for %s in %s" % (group, source))
        paths.append(found[0])
        body = open(found[0]).read()
        cells = re.sub(r"\nprimitive .*?\nendprimitive", "\n", body, flags=re.S)
        for flavour in ("L", "SL"):
            copy = os.path.join(folder, "%s_%sVT.v" % (group, flavour))
            with open(copy, "w") as out:
                out.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavour, cells))
            paths.append(copy)
    own = os.path.join(folder, "sequential.v")
    with open(own, "w") as out:
        out.write("`timescale 1ns / 1ps\n\n")
        for master in sorted(set(re.findall(r"^\s*((?:SDF|DFF|ICG)\w*_ASAP7_75t_\w+)\s", text, re.M))):
            if re.match(r"SDFHx\d+_", master):
                out.write(FLOP.format(name=master))
            elif re.match(r"ICGx\d+_", master):
                out.write(CLOCK_GATE.format(name=master))
            else:
                raise RuntimeError("no model of our own for %s" % master)
    paths.append(own)
    return paths


def inject(text, faults):
    """Each sampled pin gets a net that the select port can hold at the stuck value."""
    header = re.search(r"module\s+\w+\s*\(", text)
    text = text[:header.end()] + "atpg_fault_select,\n    " + text[header.end():]
    declarations = ["  input [15:0] atpg_fault_select;"]
    assigns = []
    for number, (instance, pin, output, value) in enumerate(faults, start=1):
        start = re.search(r"^\s*\w+\s+" + re.escape(escape(instance)) + r"\s*\(", text, re.M)
        if not start:
            raise RuntimeError("instance %s is not in the netlist" % instance)
        end = text.index(");", start.end())
        block = text[start.end():end]
        connection = re.search(r"\.%s\(" % re.escape(pin), block)
        if not connection:
            raise RuntimeError("%s has no pin %s" % (instance, pin))
        depth, position = 1, connection.end()
        while depth:
            depth += {"(": 1, ")": -1}.get(block[position], 0)
            position += 1
        net = block[connection.end():position - 1].strip()
        local = "atpg_fault_%d" % number
        block = block[:connection.end()] + local + block[position - 1:]
        text = text[:start.end()] + block + text[end:]
        declarations.append("  wire %s;" % local)
        held = "1'b%s" % value
        if output == "1":
            assigns.append("  assign %s = atpg_fault_select == %d ? %s : %s;" % (net, number, held, local))
        else:
            assigns.append("  assign %s = atpg_fault_select == %d ? %s : %s;" % (local, number, held, net))
    body = text.index(";", header.end()) + 1
    text = text[:body] + "\n" + "\n".join(declarations) + "\n" + text[body:]
    closing = text.rindex("endmodule")
    return text[:closing] + "\n".join(assigns) + "\n" + text[closing:]


def read_sample(path):
    sample = {"controls": [], "observed": []}
    with open(path) as source:
        for line in source:
            words = line.split()
            if words[0] == "fault":
                sample["fault"] = tuple(words[1:])
            elif words[0] == "mode":
                sample["mode"] = int(words[1])
            elif words[0] == "control":
                sample["controls"].append((words[1], words[2]))
            elif words[0] == "observe":
                sample["observed"].append((words[1], words[2], words[3]))
    return sample


def testbench(module, samples, folder, scan_enable, held):
    controls = [name for name, _ in samples[0]["controls"]]
    observed = [name for name, _, _ in samples[0]["observed"]]
    for sample in samples:
        if [name for name, _ in sample["controls"]] != controls or \
                [name for name, _, _ in sample["observed"]] != observed:
            raise RuntimeError("the samples differ in their controls or observation points")
    with open(os.path.join(folder, "controls.mem"), "w") as out:
        for sample in samples:
            out.write("".join(value for _, value in reversed(sample["controls"])) + "\n")
    for which, column in (("good", 1), ("bad", 2)):
        with open(os.path.join(folder, which + ".mem"), "w") as out:
            for sample in samples:
                out.write("".join(entry[column] for entry in reversed(sample["observed"])) + "\n")

    # Where the engine sees the fault, the simulator must give a known value
    with open(os.path.join(folder, "strict.mem"), "w") as out:
        for sample in samples:
            out.write("".join("1" if "x" not in (good, bad) and good != bad else "0"
                              for _, good, bad in reversed(sample["observed"])) + "\n")

    inputs = {name: direction for name, direction in module["ports"].items()}
    lines = ["`timescale 1ns / 1ps", "module atpg_tb;"]
    for name, direction in inputs.items():
        span = module["vectors"].get(name)
        width = "[%d:%d] " % span if span else ""
        lines.append("  %s %s%s;" % ("reg" if direction == "input" else "wire", width, escape(name)))
    lines += [
        "  reg [15:0] select;",
        "  reg [%d:0] controls [0:%d];" % (len(controls) - 1, len(samples) - 1),
        "  reg [%d:0] good [0:%d];" % (len(observed) - 1, len(samples) - 1),
        "  reg [%d:0] bad [0:%d];" % (len(observed) - 1, len(samples) - 1),
        "  reg [%d:0] strict [0:%d];" % (len(observed) - 1, len(samples) - 1),
        "  reg [%d:0] seen;" % (len(observed) - 1),
        "  reg [%d:0] bits;" % (len(controls) - 1),
        "  reg [%d:0] wanted;" % (len(observed) - 1),
        "  integer sample, wrong, unknown, differ;",
    ]
    ports = ", ".join(".%s(%s)" % (escape(name), escape(name)) for name in inputs)
    lines.append("  mcg_under_test dut (.atpg_fault_select(select), %s);" % ports)

    # Controls: input ports and flop states
    lines.append("  task load;")
    lines.append("    begin")
    for name, value in held.items():
        lines.append("      %s = 1'b%s;" % (escape_bit(name), value))
    for position, name in enumerate(controls):
        if name.endswith(":IQN"):
            lines.append("      dut.%s.QN = bits[%d];" % (escape(name[:-4]), position))
        else:
            lines.append("      %s = bits[%d];" % (escape_bit(name), position))
    lines.append("    end")
    lines.append("  endtask")

    # Observation points: output ports before the edge, flops after it
    for phase, kind in (("ports", False), ("flops", True)):
        lines.append("  task check_%s;" % phase)
        lines.append("    begin")
        for position, name in enumerate(observed):
            if name.endswith(":next") != kind:
                continue
            value = "dut.%s.QN" % escape(name[:-5]) if kind else escape_bit(name)
            lines.append("      if (wanted[%d] !== 1'bx) begin if (%s === 1'bx) begin if (seen[%d]) wrong = wrong + 1; "
                         "else unknown = unknown + 1; end "
                         "else if (%s !== wanted[%d]) begin wrong = wrong + 1; "
                         "$display(\"  sample %%0d select %%0d: %s is %%b, expected %%b\", sample, select, %s, wanted[%d]); "
                         "end end" % (position, value, position, value, position, name, value, position))
        lines.append("    end")
        lines.append("  endtask")

    clocks = [name for name in inputs if name.startswith("clk")]
    lines += [
        "  task capture(input [15:0] fault, input faulty);",
        "    begin",
        "      select = fault;",
        "      %s" % " ".join("%s = 0;" % clock for clock in clocks),
        "      #1;",
        "      bits = controls[sample];",
        "      wanted = faulty ? bad[sample] : good[sample];",
        "      seen = faulty ? strict[sample] : 0;",
        "      load;",
        "      %s = 1'b0;" % scan_enable,
        "      #1;",
        "      check_ports;",
        "      %s" % " ".join("%s = 1;" % clock for clock in clocks),
        "      #1;",
        "      check_flops;",
        "    end",
        "  endtask",
        "  initial begin",
        "    $readmemb(\"controls.mem\", controls);",
        "    $readmemb(\"good.mem\", good);",
        "    $readmemb(\"bad.mem\", bad);",
        "    $readmemb(\"strict.mem\", strict);",
        "    for (sample = 0; sample < %d; sample = sample + 1) begin" % len(samples),
        "      wrong = 0; unknown = 0;",
        "      capture(0, 0);",
        "      $display(\"GOOD %0d wrong %0d unknown %0d\", sample, wrong, unknown);",
        "      wrong = 0; unknown = 0;",
        "      capture(sample + 1, 1);",
        "      $display(\"FAULTY %0d wrong %0d unknown %0d\", sample, wrong, unknown);",
        "    end",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    path = os.path.join(folder, "atpg_tb.v")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return path


def escape_bit(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    if match and re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", match.group(1)):
        return name
    return escape(name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="mcg")
    parser.add_argument("--samples", required=True, help="folder of the ATPG's explained faults")
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--hold", nargs="*", default=[], help="inputs held through the test, as NAME=0 or NAME=1")
    parser.add_argument("--out", required=True)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip the expected faulty value where each fault shows, which must fail")
    args = parser.parse_args()

    folder = os.path.abspath(args.out)
    os.makedirs(folder, exist_ok=True)
    samples = [read_sample(path) for path in sorted(glob.glob(os.path.join(args.samples, "*.txt")))]
    if not samples:
        print("atpg-crosscheck: FAIL: no explained faults in %s" % args.samples)
        return 1
    if args.corrupt:
        for sample in samples:
            for position, (name, good, bad) in enumerate(sample["observed"]):
                if "x" not in (good, bad) and good != bad:
                    sample["observed"][position] = (name, good, good)
                    break

    text = open(args.netlist).read()
    module = reader.read_verilog(args.netlist, args.top)
    faults = [(s["fault"][0], s["fault"][2], s["fault"][3], s["fault"][4]) for s in samples]
    changed = inject(text, faults)
    changed = re.sub(r"module\s+%s\b" % args.top, "module mcg_under_test", changed, count=1)

    # Taps and fillers have no pins, and the kit's models have no module for
    # some of them; the model reader passes over them too
    changed = re.sub(r"^[ \t]*[\w$\\]\S*[ \t]+\S+[ \t]*\([ \t]*\);[ \t]*\n", "", changed, flags=re.M)
    netlist = os.path.join(folder, "netlist.v")
    with open(netlist, "w") as out:
        out.write("`timescale 1ns / 1ps\n" + changed)
    models = cell_models(text, os.environ.get("FLOW_HOME", "/opt/orfs/flow"), folder)
    held = dict(item.split("=", 1) for item in args.hold)
    bench = testbench(module, samples, folder, args.scan_enable, held)

    binary = os.path.join(folder, "crosscheck.vvp")
    command = ["iverilog", "-g2012", "-o", binary, "-s", "atpg_tb", bench, netlist] + \
        [os.path.abspath(m) for m in args.macros] + models
    with open(os.path.join(folder, "simulation.log"), "w") as log:
        built = subprocess.run(command, cwd=folder, stdout=log, stderr=subprocess.STDOUT)
        if built.returncode:
            print("atpg-crosscheck: FAIL: the simulation did not build, see %s" % log.name)
            return 1
        ran = subprocess.run(["vvp", "-n", binary], cwd=folder, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                             text=True)
        log.write(ran.stdout)
    results = {}
    for kind, sample, wrong, unknown in re.findall(r"^(GOOD|FAULTY) (\d+) wrong (\d+) unknown (\d+)", ran.stdout, re.M):
        results[(kind, int(sample))] = (int(wrong), int(unknown))
    failures = []
    for number, sample in enumerate(samples):
        name = "%s.%s stuck-at-%s" % (sample["fault"][0], sample["fault"][2], sample["fault"][4])
        for kind in ("GOOD", "FAULTY"):
            if (kind, number) not in results:
                failures.append("%s: no %s result" % (name, kind.lower()))
            elif results[(kind, number)][0]:
                failures.append("%s: %d values differ in the %s run" % (name, results[(kind, number)][0], kind.lower()))
    unknown = sum(value[1] for value in results.values())
    details = [line for line in ran.stdout.splitlines() if line.startswith("  sample")]
    if details:
        print("\n".join(details[:10]))
    if failures:
        print("\n".join("  " + failure for failure in failures[:20]))
        print("atpg-crosscheck: FAIL: %d of %d samples differ" % (len(failures), len(samples)))
        return 1
    print("atpg-crosscheck: PASS: %d detected faults, good and faulty, match the simulator at %d points each "
          "(%d known values left unknown by the cell models)" % (len(samples), len(samples[0]["observed"]), unknown))
    return 0


if __name__ == "__main__":
    sys.exit(main())
