"""Gate netlist and Liberty reader that writes the capture-cycle model for the engine."""

import gzip
import json
import os
import re
import sys


class ModelError(Exception):
    pass


# Liberty

LIBERTY_ITEM = re.compile(
    r'[{}]'
    r'|^\s*(cell|pin|bus|ff|latch|statetable|type)\s*\(([^)]*)\)'
    r'|^\s*(function|direction|next_state|clocked_on|clock_gate_\w+|clock_gating_integrated_cell'
    r'|bit_from|bit_to|bus_type|clock)\s*:\s*("[^"]*"|[^;]*);', re.M)


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        text = source.read()
    stack = []
    pending = ("", "")
    types = {}
    cell = None
    for match in LIBERTY_ITEM.finditer(text):
        token = match.group(0)
        if token == "{":
            stack.append(pending)
            pending = ("", "")
            continue
        if token == "}":
            kind, name = stack.pop()
            if kind == "cell":
                cells[cell["name"]] = cell
                cell = None
            continue
        if match.group(1):
            kind, name = match.group(1), match.group(2).strip().strip('"')
            pending = (kind, name)
            if kind == "cell":
                cell = {"name": name, "pins": {}, "functions": {}, "ff": None, "icg": None,
                        "widths": {}, "clock_pins": [], "latch": False, "gate_pins": {}}
            elif kind == "type":
                types[name] = {}
            elif cell is None:
                continue
            elif kind in ("pin", "bus") and len(stack) == 2:
                cell["pins"][name] = None
            elif kind == "ff":
                names = [part.strip() for part in name.split(",")]
                cell["ff"] = {"state": names[0], "complement": names[1] if len(names) > 1 else None}
            elif kind in ("latch", "statetable"):
                cell["latch"] = True
            continue
        pending = ("", "")
        attribute, value = match.group(3), match.group(4).strip().strip('"')
        frame, name = stack[-1] if stack else ("", "")
        if frame == "type" and attribute in ("bit_from", "bit_to"):
            types[name][attribute] = int(value)
        elif cell is None:
            continue
        elif frame == "cell" and attribute == "clock_gating_integrated_cell":
            cell["icg"] = {"style": value}
        elif frame == "ff":
            cell["ff"][attribute] = value
        elif frame in ("pin", "bus") and len(stack) == 3:
            if attribute == "direction":
                cell["pins"][name] = value
            elif attribute == "function":
                cell["functions"][name] = value
            elif attribute == "bus_type":
                if value not in types:
                    raise ModelError("%s: bus type %s of %s.%s is not defined" % (path, value, cell["name"], name))
                cell["widths"][name] = (types[value]["bit_from"], types[value]["bit_to"])
            elif attribute == "clock" and value == "true":
                cell["clock_pins"].append(name)
            elif attribute.startswith("clock_gate_") and value == "true":
                cell["gate_pins"][attribute] = name
    return cells


def read_libraries(paths, cache):
    stamp = [[path, os.path.getmtime(path)] for path in paths]
    if cache and os.path.exists(cache):
        with open(cache) as source:
            saved = json.load(source)
        if saved["stamp"] == stamp:
            return saved["cells"]
    cells = {}
    for path in paths:
        read_liberty(path, cells)
    if cache:
        with open(cache, "w") as out:
            json.dump({"stamp": stamp, "cells": cells}, out)
    return cells


# Liberty functions

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise ModelError("can't read function %r" % text)
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    tokens.append(None)
    index = [0]

    def peek():
        return tokens[index[0]]

    def take():
        index[0] += 1
        return tokens[index[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = expression()
            if take() != ")":
                raise ModelError("unbalanced function %r" % text)
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and (token[0].isalpha() or token[0] == "_"):
            node = ("pin", token)
        else:
            raise ModelError("can't read function %r" % text)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    # Liberty also takes a space as AND
    def term():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def xor_term():
        node = term()
        while peek() == "^":
            take()
            node = ("xor", node, term())
        return node

    def expression():
        node = xor_term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, xor_term())
        return node

    tree = expression()
    if peek() is not None:
        raise ModelError("trailing text in function %r" % text)
    return tree


def function_pins(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "pin":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            function_pins(child, found)
    return found


class Program:
    """Straight-line code over the inputs: slots 0..n-1 are inputs, each op adds a slot."""

    def __init__(self, inputs):
        self.inputs = list(inputs)
        self.ops = []

    def add(self, *op):
        self.ops.append(op)
        return len(self.inputs) + len(self.ops) - 1

    def compile(self, tree, names):
        kind = tree[0]
        if kind == "pin":
            if tree[1] not in names:
                raise ModelError("function names unknown pin %s" % tree[1])
            return names[tree[1]]
        if kind == "const":
            return self.add("c1" if tree[1] else "c0")
        if kind == "not":
            return self.add("n", self.compile(tree[1], names))
        left = self.compile(tree[1], names)
        right = self.compile(tree[2], names)
        return self.add({"and": "a", "or": "o", "xor": "x"}[kind], left, right)

    def text(self, result):
        # The last slot is the output, so an output that is an input gets a copy
        if result < len(self.inputs):
            result = self.add("b", result)
        elif result != len(self.inputs) + len(self.ops) - 1:
            result = self.add("b", result)
        words = [str(len(self.inputs))]
        for op in self.ops:
            words.extend(str(part) for part in op)
        return " ".join(words)


def program_for(tree, inputs, extra=None):
    program = Program(inputs)
    names = {name: index for index, name in enumerate(inputs)}
    if extra:
        names.update({name: program.add("n", slot) for name, slot in extra.items()})
    return program.text(program.compile(tree, names))


# Verilog

VERILOG_TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S)", re.S)


def verilog_tokens(text):
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return VERILOG_TOKEN.findall(text)


def clean(name):
    return name[1:] if name.startswith("\\") else name


def read_verilog(path, top):
    with open(path) as source:
        tokens = verilog_tokens(source.read())
    position = 0
    modules = {}
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        name = clean(tokens[position + 1])
        module, position = read_module(tokens, position + 2)
        modules[name] = module
    if top not in modules:
        raise ModelError("%s has no module %s" % (path, top))
    if len(modules) > 1:
        raise ModelError("%s holds %d modules; the reader takes a flat netlist" % (path, len(modules)))
    return modules[top]


def read_range(tokens, position):
    if tokens[position] != "[":
        return None, position
    high, low = int(tokens[position + 1]), int(tokens[position + 3])
    return (high, low), position + 5


def read_module(tokens, position):
    module = {"ports": {}, "vectors": {}, "instances": [], "assigns": []}
    while tokens[position] != ";":
        position += 1
    position += 1
    while tokens[position] != "endmodule":
        word = tokens[position]
        if word in ("input", "output", "inout", "wire"):
            position += 1
            span, position = read_range(tokens, position)
            while True:
                name = clean(tokens[position])
                position += 1
                if span:
                    module["vectors"][name] = span
                if word != "wire":
                    module["ports"][name] = word
                if tokens[position] == ",":
                    position += 1
                    continue
                break
            position += 1
        elif word == "assign":
            left, position = read_expression(tokens, position + 1)
            position += 1
            right, position = read_expression(tokens, position)
            module["assigns"].append((left, right))
            position += 1
        else:
            cell = clean(word)
            position += 1
            if tokens[position] == "#":
                raise ModelError("parameters on instance of %s" % cell)
            name = clean(tokens[position])
            position += 2
            connections = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    raise ModelError("instance %s connects by order" % name)
                pin = clean(tokens[position + 1])
                position += 3
                if tokens[position] == ")":
                    connections[pin] = []
                else:
                    connections[pin], position = read_expression(tokens, position)
                position += 1
            module["instances"].append((cell, name, connections))
            position += 2
    return module, position + 1


def read_expression(tokens, position):
    """A net, bit, constant or concatenation, as a list of bits from the most significant."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = read_expression(tokens, position)
            bits.extend(part)
        return bits, position + 1
    constant = re.match(r"(\d+)'[bB]([01xXzZ_]+)$", token)
    if constant:
        digits = constant.group(2).replace("_", "").rjust(int(constant.group(1)), "0")
        return ["1'b" + digit.lower() for digit in digits[-int(constant.group(1)):]], position + 1
    name = clean(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[" and not token.startswith("\\"):
        if tokens[position + 2] == ":":
            high, low = int(tokens[position + 1]), int(tokens[position + 3])
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)], position + 5
        return ["%s[%s]" % (name, tokens[position + 1])], position + 3
    return [name], position


def expand(module, bits):
    """Whole vectors into their bits."""
    out = []
    for bit in bits:
        if bit in module["vectors"]:
            high, low = module["vectors"][bit]
            step = -1 if high >= low else 1
            out.extend("%s[%d]" % (bit, index) for index in range(high, low + step, step))
        else:
            out.append(bit)
    return out


# Capture-cycle model

OBSERVE_CAPTURE = 1
OBSERVE_SHIFT = 2
OBSERVE_IDEAL = 4


class Model:
    def __init__(self):
        self.net_ids = {}
        self.net_names = []
        self.programs = {}
        self.nodes = []
        self.sources = []
        self.observed = []
        self.instances = []
        self.pins = []
        self.clock_nets = set()
        self.macro_outputs = []

    def net(self, name):
        if name not in self.net_ids:
            self.net_ids[name] = len(self.net_names)
            self.net_names.append(name)
        return self.net_ids[name]

    def program(self, text):
        if text not in self.programs:
            self.programs[text] = len(self.programs)
        return self.programs[text]

    def write(self, path):
        with open(path, "w") as out:
            out.write("nets %d\n" % len(self.net_names))
            for name in self.net_names:
                out.write(name + "\n")
            out.write("programs %d\n" % len(self.programs))
            for text, index in sorted(self.programs.items(), key=lambda item: item[1]):
                out.write(text + "\n")
            out.write("instances %d\n" % len(self.instances))
            for name, cell in self.instances:
                out.write("%s %s\n" % (name, cell))
            out.write("nodes %d\n" % len(self.nodes))
            for program, output, inputs, instance in self.nodes:
                out.write("%d %d %d %d %s\n" % (program, output, instance, len(inputs), " ".join(map(str, inputs))))
            out.write("sources %d\n" % len(self.sources))
            for kind, net in self.sources:
                out.write("%s %d\n" % (kind, net))
            out.write("observed %d\n" % len(self.observed))
            for net, mask, instance in self.observed:
                out.write("%d %d %d\n" % (net, mask, instance))
            out.write("clocks %d\n" % len(self.clock_nets))
            for net in sorted(self.clock_nets):
                out.write("%d\n" % net)
            out.write("pins %d\n" % len(self.pins))
            for instance, pin, site, output in self.pins:
                out.write("%d %s %d %d\n" % (instance, pin, site, output))
            out.write("macro_outputs %d\n" % len(self.macro_outputs))
            for net in self.macro_outputs:
                out.write("%d\n" % net)


def cell_kind(cell):
    if cell["latch"] and not cell["icg"]:
        return "latch"
    if cell["icg"]:
        return "icg"
    if cell["ff"]:
        return "flop"
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    if outputs and all(pin in cell["functions"] for pin in outputs):
        if len(outputs) == 1 and cell["functions"][outputs[0]].strip() in ("0", "1"):
            return "tie"
        return "logic"
    if outputs:
        return "blackbox"
    return "empty"


def cell_pin_bits(cell, pin, count):
    if pin in cell["widths"]:
        start, end = cell["widths"][pin]
        step = -1 if start >= end else 1
        return ["%s[%d]" % (pin, bit) for bit in range(start, end + step, step)]
    return [pin]


def build(netlist, top, cells, scan_enable, uncontrolled=(), held=None):
    held = held or {}
    module = read_verilog(netlist, top)
    model = Model()
    ports = {}
    for name, direction in module["ports"].items():
        for bit in expand(module, [name]):
            ports[bit] = direction
    if scan_enable not in ports:
        raise ModelError("the netlist has no port %s" % scan_enable)
    for name in held:
        if ports.get(name) != "input":
            raise ModelError("the netlist has no input %s to hold" % name)

    # Pins by net
    drivers = {}
    loads = {}
    placed = []
    for cell_name, name, connections in module["instances"]:
        if cell_name not in cells:
            if any(connections.values()):
                raise ModelError("%s is a %s, which no library describes" % (name, cell_name))
            continue
        cell = cells[cell_name]
        kind = cell_kind(cell)
        if kind == "empty":
            continue
        if kind == "latch":
            raise ModelError("%s is a latch (%s), which the capture model does not take" % (name, cell_name))
        bits = {}
        for pin, nets in connections.items():
            nets = expand(module, nets)
            if pin not in cell["pins"]:
                raise ModelError("%s has no pin %s on %s" % (cell_name, pin, name))
            names = cell_pin_bits(cell, pin, len(nets))
            if nets and len(names) != len(nets):
                raise ModelError("%s.%s has %d bits, %d connected" % (name, pin, len(names), len(nets)))
            for bit_name, net in zip(names, nets):
                bits[bit_name] = (net, cell["pins"][pin])
        index = len(model.instances)
        model.instances.append((name, cell_name))
        placed.append((index, name, cell, kind, bits))
        for pin, (net, direction) in bits.items():
            if net.startswith("1'b"):
                continue
            if direction == "output":
                if net in drivers:
                    raise ModelError("net %s has two drivers" % net)
                drivers[net] = (index, pin)
            else:
                loads.setdefault(net, []).append((index, pin))
    for left, right in module["assigns"]:
        raise ModelError("assign statements are not read (%s)" % " ".join(left))

    # Clock nets, back from every clock pin through buffers and clock gates
    by_index = {entry[0]: entry for entry in placed}
    clock_pins = set()
    work = []
    for index, name, cell, kind, bits in placed:
        for pin in cell["clock_pins"]:
            if pin in bits:
                clock_pins.add((index, pin))
                work.append(bits[pin][0])
    clock_names = set()
    clock_roots = set()
    while work:
        net = work.pop()
        if net in clock_names:
            continue
        if net.startswith("1'b"):
            raise ModelError("a clock pin is tied to %s" % net)
        clock_names.add(net)
        if net in drivers:
            index, pin = drivers[net]
            _, name, cell, kind, bits = by_index[index]
            inputs = [p for p in bits if bits[p][1] == "input"]
            if kind == "icg":
                clock_pin = cell["gate_pins"]["clock_gate_clock_pin"]
            elif kind == "logic" and len(inputs) == 1:
                clock_pin = inputs[0]
            else:
                raise ModelError("clock net %s is driven by %s (%s)" % (net, name, cell["name"]))
            clock_pins.add((index, clock_pin))
            work.append(bits[clock_pin][0])
        elif ports.get(net) == "input":
            clock_roots.add(net)
        else:
            raise ModelError("clock net %s has no driver" % net)
    for net in clock_names:
        for index, pin in loads.get(net, []):
            if (index, pin) not in clock_pins:
                raise ModelError("clock net %s reaches %s.%s, which is no clock pin"
                                 % (net, model.instances[index][0], pin))
    for net in clock_names:
        model.clock_nets.add(model.net(net))

    # Sites: an input pin on a net with more than one load gets a branch net
    # of its own, and so does every pin tied to a constant
    def fanout(net):
        return len(loads.get(net, [])) + (1 if ports.get(net) == "output" else 0)

    def site(net, index, pin):
        label = "%s>%s/%s" % (net, model.instances[index][0], pin)
        if net.startswith("1'b"):
            branch = model.net(label)
            model.sources.append(("tie" + net[-1], branch))
            return branch
        stem = model.net(net)
        if fanout(net) <= 1:
            return stem
        branch = model.net(label)
        model.nodes.append((model.program("1 b 0"), branch, [stem], index))
        if net in clock_names:
            model.clock_nets.add(branch)
        return branch

    # Ports
    for name, direction in ports.items():
        net = model.net(name)
        if direction == "input":
            if name in clock_roots:
                model.sources.append(("clock", net))
            elif name == scan_enable:
                model.sources.append(("scan_enable", net))
            elif name in held:
                model.sources.append(("hold" + held[name], net))
            elif name in uncontrolled:
                model.sources.append(("unknown", net))
            else:
                model.sources.append(("free", net))
        elif direction == "output":
            mask = OBSERVE_CAPTURE | OBSERVE_IDEAL
            if re.match(r"scan_out\[\d+\]$", name):
                mask |= OBSERVE_SHIFT
            model.observed.append((net, mask, -1))
        else:
            raise ModelError("inout port %s" % name)

    # Cells
    for index, name, cell, kind, bits in placed:
        inputs = [pin for pin in bits if bits[pin][1] == "input"]
        outputs = [pin for pin in bits if bits[pin][1] == "output"]
        for pin in cell["pins"]:
            if cell["pins"][pin] == "input" and pin not in bits and pin not in cell["widths"] and kind != "blackbox":
                raise ModelError("%s.%s is not connected" % (name, pin))
        sites = {pin: site(bits[pin][0], index, pin) for pin in inputs}

        def output_net(pin):
            net = bits[pin][0]
            return model.net(net if net else "%s/%s" % (name, pin))

        if kind == "blackbox":
            for pin in outputs:
                model.sources.append(("unknown", output_net(pin)))
                model.macro_outputs.append(output_net(pin))
            for pin in inputs:
                model.observed.append((sites[pin], OBSERVE_IDEAL, index))
            continue

        # Fault pins: every signal pin of a cell that is not a macro
        for pin in inputs:
            model.pins.append((index, pin, sites[pin], 0))
        for pin in outputs:
            model.pins.append((index, pin, output_net(pin), 1))

        if kind == "tie":
            value = cell["functions"][outputs[0]].strip()
            model.sources.append(("tie" + value, output_net(outputs[0])))
        elif kind == "logic":
            for pin in outputs:
                tree = parse_function(cell["functions"][pin])
                if bits[pin][0] in clock_names:
                    # On a clock net the model carries the pulse, which an
                    # inverter passes like a buffer
                    if len(inputs) != 1:
                        raise ModelError("clock cell %s has %d inputs" % (name, len(inputs)))
                    text = "1 b 0"
                else:
                    used = function_pins(tree)
                    for used_pin in used:
                        if used_pin not in sites:
                            raise ModelError("%s.%s is not connected" % (name, used_pin))
                    text = program_for(tree, inputs)
                model.nodes.append((model.program(text), output_net(pin), [sites[p] for p in inputs], index))
        elif kind == "icg":
            gate = cell["gate_pins"]
            if cell["icg"]["style"] != "latch_posedge_precontrol":
                raise ModelError("clock gate %s is %s" % (cell["name"], cell["icg"]["style"]))
            order = [gate["clock_gate_clock_pin"], gate["clock_gate_enable_pin"], gate["clock_gate_test_pin"]]
            pulse = "3 o 1 2 a 0 3"
            out = gate["clock_gate_out_pin"]
            model.nodes.append((model.program(pulse), output_net(out), [sites[p] for p in order], index))
        elif kind == "flop":
            ff = cell["ff"]
            clock = ff["clocked_on"].strip()
            if not re.match(r"^[A-Za-z_]\w*$", clock):
                raise ModelError("%s is clocked on %r" % (cell["name"], clock))
            state = model.net("%s:%s" % (name, ff["state"]))
            model.sources.append(("state", state))
            extra = {ff["complement"]: 0} if ff["complement"] else None
            for pin in outputs:
                tree = parse_function(cell["functions"][pin])
                names = [ff["state"]]
                model.nodes.append((model.program(program_for(tree, names, extra)), output_net(pin), [state], index))
            # The captured value: the next state on a clock pulse, else the
            # state held
            data = [pin for pin in inputs if pin != clock]
            next_tree = parse_function(ff["next_state"])
            tree = ("or", ("and", ("pin", clock), next_tree),
                    ("and", ("not", ("pin", clock)), ("pin", ff["state"])))
            names = [clock, ff["state"]] + data
            captured = model.net("%s:next" % name)
            model.nodes.append((model.program(program_for(tree, names)), captured,
                                [sites[clock], state] + [sites[p] for p in data], index))
            model.observed.append((captured, OBSERVE_CAPTURE | OBSERVE_SHIFT | OBSERVE_IDEAL, index))

    # Nets that nothing drives are unknown
    driven = {node[1] for node in model.nodes} | {source[1] for source in model.sources}
    for net in range(len(model.net_names)):
        if net not in driven:
            model.sources.append(("unknown", net))
    return model


def main():
    import argparse
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--cache")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--unknown", nargs="*", default=[], help="inputs that patterns can't set")
    parser.add_argument("--hold", nargs="*", default=[], help="inputs held through the test, as NAME=0 or NAME=1")
    parser.add_argument("--out", required=True)
    parser.add_argument("netlist")
    args = parser.parse_args()
    held = {}
    for item in args.hold:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            raise ModelError("a held input needs =0 or =1: %s" % item)
        held[name] = value
    cells = read_libraries(args.liberty, args.cache)
    model = build(args.netlist, args.top, cells, args.scan_enable, args.unknown, held)
    model.write(args.out)
    print("model: %d nets, %d nodes, %d sources, %d observed, %d fault pins"
          % (len(model.net_names), len(model.nodes), len(model.sources), len(model.observed), len(model.pins)))


if __name__ == "__main__":
    try:
        main()
    except ModelError as error:
        print("model: FAIL: %s" % error)
        sys.exit(1)
