"""Four-state simulations of mcg with VDD_CMP held unknown, and from all-X."""

import argparse
import os
import re
import shlex
import subprocess
import sys

CHECKS = {
    "cmp_off": ("fourstate-cmp-off", "fourstate_cmp_off_tb"),
    "reset": ("fourstate-reset", "fourstate_reset_tb"),
}

KIT_FILES = [
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
]


class CheckFailure(Exception):
    pass


def setting(name):
    if not os.environ.get(name):
        raise CheckFailure("%s is not set" % name)
    return os.environ[name]


def verilog_name(name):
    """Hierarchical name from the layout database as a Verilog identifier."""
    name = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
        return name
    return "\\" + name + " "


def kit_models(out_dir):
    """Cell models for every Vt. The kit has RVT models only, so the other
    flavours are copies with the suffix changed and the primitives left out,
    since those may be defined once."""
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
    return models


def core_outputs(rtl_dir):
    """Output ports of mcg_core, from its header."""
    text = open(os.path.join(rtl_dir, "mcg_core.sv")).read()
    header = re.search(r"module\s+mcg_core\b.*?\((.*?)\);", text, re.S)
    if not header:
        raise CheckFailure("no header of mcg_core in rtl/mcg_core.sv")
    names = []
    for line in header.group(1).splitlines():
        line = line.split("//")[0].strip()
        if line.startswith("output"):
            names.append(re.findall(r"(\w+)\s*,?\s*$", line)[0])
    if not names:
        raise CheckFailure("mcg_core has no outputs")
    return names


def top_instances(rtl_dir):
    """Instance names in mcg, with the module of each."""
    text = open(os.path.join(rtl_dir, "mcg.sv")).read()
    return re.findall(r"^\s*(mcg_\w+)\s*(?:#\s*\(.*?\)\s*)?(u_\w+)\s*\(", text, re.M)


def rtl_lists(rtl_dir):
    instances = top_instances(rtl_dir)
    clamps = [name for module, name in instances if module == "mcg_clamp"]
    always_on = [name for module, name in instances
                 if module not in ("mcg_clamp", "mcg_core")]
    if "u_core" not in [name for _, name in instances] or not clamps or not always_on:
        raise CheckFailure("mcg.sv lacks u_core, its clamps or the always-on units")

    forces = ["dut.u_core.%s" % name for name in core_outputs(rtl_dir)]
    forces += ["dut.%s.data_in" % name for name in clamps]
    dumps = [(0, "dut.%s" % name) for name in always_on]
    return forces, dumps


def read_domains(domains_file):
    """Domain, cell and output pins of each instance, by its Verilog name."""
    cells = {}
    for line in open(domains_file):
        fields = line.split()
        name = fields[2].replace("\\", "")
        pins = sorted(set(pin.strip("{}").split("[")[0] for pin in fields[3:]))
        cells[name] = (fields[0], fields[1], pins)
    return cells


def switched_netlist(netlist, cells, target, switch):
    """A copy of the netlist in which every output of a VDD_CMP cell passes a
    gate that turns it unknown while the supply is off. Forcing the same
    outputs from the testbench gave the same result, but ran a hundred times
    slower."""
    text = open(netlist).read()
    wires = []
    assigns = []

    def reroute(connection):
        def replace(token):
            wire = "cmp_off_%d" % len(wires)
            wires.append(wire)
            assigns.append("  assign %s = %s ? %s : 1'bx;" % (token.group(0).strip(), switch, wire))
            return wire + (" " if token.group(0).endswith(" ") else "")
        return re.sub(r"\\\S+ |[A-Za-z_][\w$]*(\s*\[\d+\])?", replace, connection)

    def instance(match):
        name = match.group(2).strip().lstrip("\\")
        cell = cells.get(name)
        if not cell or cell[0] != "VDD_CMP":
            return match.group(0)
        body = match.group(3)
        for pin in cell[2]:
            body = re.sub(r"(\.%s\()(.*?)(\)\s*(?:[,\n]|$))" % re.escape(pin),
                          lambda pin_match: pin_match.group(1) + reroute(pin_match.group(2)) + pin_match.group(3),
                          body, count=1, flags=re.S)
        return match.group(1) + match.group(2) + "(" + body + ");"

    # Synthesis writes two spaces and a pin a line, the router one space and
    # the last pin's parenthesis on the closing one
    text = re.sub(r"^([ \t]*\w+[ \t]+)(\\\S+[ \t]+|\w+[ \t]*)\((.*?)\);", instance, text, flags=re.S | re.M)
    if not wires:
        raise CheckFailure("no output of a VDD_CMP cell found in " + netlist)
    first_wire = re.search(r"^[ \t]*wire ", text, re.M).start()
    end = text.rindex("endmodule")
    text = (text[:first_wire] + "".join("  wire %s;\n" % wire for wire in wires) + text[first_wire:end]
            + "\n".join(assigns) + "\nendmodule\n")
    with open(target, "w") as out:
        out.write(text)
    return len(wires)


def flop_watch(cells):
    """Checks of every always-on flop's outputs, for the netlist."""
    lines = []
    for name, (domain, master, pins) in sorted(cells.items()):
        if domain == "VDD" and re.match(r"(DFF|SDF)", master):
            for pin in pins:
                signal = "dut.%s.%s" % (verilog_name(name), pin)
                lines.append('      if ($isunknown(%s)) fail("%s/%s unknown");' % (signal, name, pin))
    if not lines:
        raise CheckFailure("no always-on flop in the domain list")
    return lines


def write_rtl_includes(out_dir, forces, dumps, vcd):
    with open(os.path.join(out_dir, "forces.svh"), "w") as out:
        out.write("task automatic switch_off();\n")
        for signal in forces:
            out.write("  force %s = 'x;\n" % signal)
        out.write("endtask\n\ntask automatic switch_on();\n")
        for signal in forces:
            out.write("  release %s;\n" % signal)
        out.write("endtask\n")
    with open(os.path.join(out_dir, "always_on.svh"), "w") as out:
        out.write("task automatic watch_always_on();\n")
        out.write('  $dumpfile("%s");\n' % vcd)
        for depth, scope in dumps:
            out.write("  $dumpvars(%d, %s);\n" % (depth, scope))
        out.write("endtask\n")


def write_netlist_includes(out_dir, watch):
    with open(os.path.join(out_dir, "forces.svh"), "w") as out:
        out.write("bit vdd_cmp_on = 1'b1;\n\n")
        out.write("task automatic switch_off();\n  vdd_cmp_on = 1'b0;\nendtask\n\n")
        out.write("task automatic switch_on();\n  vdd_cmp_on = 1'b1;\nendtask\n")
    with open(os.path.join(out_dir, "always_on.svh"), "w") as out:
        out.write("bit watching = 1'b0;\n\n")
        out.write("task automatic watch_always_on();\n  watching = 1'b1;\nendtask\n\n")
        out.write("always @(negedge clk_core) begin\n  if (watching) begin\n")
        out.write("\n".join(watch))
        out.write("\n  end\nend\n")


def unknown_signals(vcd):
    """Names of dumped signals that were ever unknown, and the signal count."""
    if not os.path.exists(vcd):
        raise CheckFailure("the simulation wrote no dump at " + vcd)
    names = {}
    scope = []
    unknown = set()
    in_header = True
    with open(vcd) as dump:
        for line in dump:
            if in_header:
                words = line.split()
                if not words:
                    continue
                if words[0] == "$scope":
                    scope.append(words[2])
                elif words[0] == "$upscope":
                    scope.pop()
                elif words[0] == "$var":
                    # The kit's models keep a notifier that nothing drives
                    if words[4] != "notifier":
                        names.setdefault(words[3], ".".join(scope + [words[4]]))
                elif words[0] == "$enddefinitions":
                    in_header = False
                continue
            if line[0] in "bBrR":
                value, code = line[1:].split()
            elif line[0] in "01xXzZ":
                value, code = line[0], line[1:].strip()
            else:
                continue
            if code in names and re.search(r"[xXzZ]", value):
                unknown.add(names[code])
    if not names:
        raise CheckFailure("the dump %s holds no signal" % vcd)
    return sorted(unknown), len(set(names.values()))


def simulate(check, top, out_dir, rtl_dir, netlist, domains, timeout):
    """One run on the RTL (netlist None) or on a netlist; the detail of its
    pass, or CheckFailure."""
    checks_dir = os.path.dirname(os.path.abspath(__file__))
    os.makedirs(out_dir, exist_ok=True)
    vcd = os.path.join(out_dir, "always_on.vcd")
    if os.path.exists(vcd):
        os.remove(vcd)

    # Sources
    if netlist:
        if not os.path.exists(netlist):
            raise CheckFailure("no netlist at " + netlist)
        what = os.path.basename(netlist)
        design = [os.path.abspath(netlist)]
        if check == "cmp_off":
            if not domains or not os.path.exists(domains):
                raise CheckFailure("no domain list for " + what)
            cells = read_domains(domains)
            design = [os.path.join(out_dir, "switched.v")]
            switched = switched_netlist(netlist, cells, design[0], top + ".vdd_cmp_on")
            watch = flop_watch(cells)
            write_netlist_includes(out_dir, watch)
    else:
        what = "RTL"
        design = [os.path.join(rtl_dir, os.path.basename(f)) for f in setting("RTL_FILES").split()]
        if check == "cmp_off":
            forces, dumps = rtl_lists(rtl_dir)
            write_rtl_includes(out_dir, forces, dumps, vcd)
    design += [os.path.abspath(f) for f in setting("MACRO_MODELS").split()]
    for path in design:
        if not os.path.exists(path):
            raise CheckFailure("missing source " + path)
    with open(os.path.join(out_dir, "files.f"), "w") as files:
        files.write("+incdir+%s\n" % out_dir)
        for path in design:
            files.write(path + "\n")
        for path in kit_models(out_dir):
            files.write("-v %s\n" % path)
        files.write(os.path.join(checks_dir, top + ".sv") + "\n")

    # Simulation
    # The command is a template from the make include
    command = setting("SIMULATOR").format(
        files=shlex.quote(os.path.join(out_dir, "files.f")), top=top, dir=shlex.quote(out_dir))
    log_path = os.path.join(out_dir, "simulation.log")
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, shell=True, cwd=out_dir, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise CheckFailure("%s: the simulation ran past %d s" % (what, timeout))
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
                           % (what, status, "testbench " + result[-1] if result else "no verdict", log_path))
    detail = summary[0]

    # Always-on units
    if check == "cmp_off" and netlist:
        detail = "%d VDD_CMP outputs switched off, %d always-on flop outputs watched, %s" % (
            switched, len(watch), detail)
    elif check == "cmp_off":
        unknown, count = unknown_signals(vcd)
        for signal in unknown[:20]:
            print("  unknown: " + signal)
        if unknown:
            raise CheckFailure("%s: %d of %d always-on signals were unknown after the resets"
                               % (what, len(unknown), count))
        detail = "%d always-on signals known after the resets, %s" % (count, detail)
    return "%s (%s)" % (what, detail)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=sorted(CHECKS))
    parser.add_argument("--rtl", help="folder of the RTL, when it is a damaged copy")
    parser.add_argument("--netlist", help="a netlist to run after the RTL")
    parser.add_argument("--domains", help="domain list of the netlist, from checks/clamps.tcl")
    parser.add_argument("--no-rtl", action="store_true", help="the netlist alone")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()
    name, top = CHECKS[args.check]
    checks_dir = os.path.dirname(os.path.abspath(__file__))
    rtl_dir = os.path.abspath(args.rtl or os.path.join(os.path.dirname(checks_dir), "rtl"))
    out_dir = os.path.abspath(args.out)

    try:
        passes = []
        if not args.no_rtl:
            passes.append(simulate(args.check, top, os.path.join(out_dir, "rtl"), rtl_dir, None, None,
                                   args.timeout))
        if args.netlist:
            passes.append(simulate(args.check, top, os.path.join(out_dir, "netlist"), rtl_dir,
                                   args.netlist, args.domains, args.timeout))
        if not passes:
            raise CheckFailure("nothing to simulate")
        print("%s: PASS: %s" % (name, "; ".join(passes)))
        return 0

    except CheckFailure as failure:
        print("%s: FAIL: %s" % (name, failure))
        return 1


if __name__ == "__main__":
    sys.exit(main())
