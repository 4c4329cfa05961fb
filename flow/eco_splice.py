#!/usr/bin/env python3
"""Put the wiring of an ECO route into a copy of the routed DEF.

    python3 flow/eco_splice.py ORIGINAL.def WIRING.def TOUCHED.txt PATCHED.def REPORT.txt
"""

import argparse
import re
import sys

NET_START = "    - "


class SpliceError(Exception):
    pass


def split_def(path):
    """Lines before the NETS section with its header line, the section's
    entries in order as {name: text}, and the lines after it."""
    with open(path) as file:
        text = file.read()
    match = re.search(r"^NETS (\d+) ;\n", text, re.MULTILINE)
    end = text.find("\nEND NETS\n", match.end() if match else 0)
    if not match or end < 0:
        raise SpliceError(f"{path}: no NETS section")
    body = text[match.end():end + 1]
    entries = {}
    for chunk in re.split(r"^(?=    - )", body, flags=re.MULTILINE):
        if not chunk:
            continue
        if not chunk.startswith(NET_START):
            raise SpliceError(f"{path}: NETS section starts with {chunk[:40]!r}")
        name = chunk[len(NET_START):].split(None, 1)[0]
        if name in entries:
            raise SpliceError(f"{path}: net {name} twice")
        entries[name] = chunk
    if len(entries) != int(match.group(1)):
        raise SpliceError(f"{path}: NETS says {match.group(1)}, holds {len(entries)}")
    return text[:match.start()], entries, text[end + 1:]


def def_name(name):
    """A database name as DEF writes it, with its brackets escaped."""
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def read_touched(path):
    """Touched net names, and which of them the edits removed."""
    touched, removed = set(), set()
    with open(path) as file:
        for line in file:
            fields = line.split()
            if not fields:
                continue
            touched.add(def_name(fields[0]))
            if fields[1:] == ["removed"]:
                removed.add(def_name(fields[0]))
    return touched, removed


def wiring(entry):
    """The routing statements of a net entry, from its first ROUTED on."""
    match = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) ", entry)
    if not match:
        return ""
    rest = entry[match.start():]
    # Net properties after the wiring end it
    tail = re.search(r"\+ (?!ROUTED|FIXED|COVER|NOSHIELD|SHAPE|MASK)[A-Z]+", rest[1:])
    return rest[:tail.start() + 1] if tail else rest.rstrip().rstrip(";")


def measure(entry, dbu):
    """Wire length in um, the layers that hold wire and the via count of a
    net entry."""
    length = 0
    layers = set()
    vias = 0
    for path in re.split(r"\b(?:ROUTED|FIXED|COVER|NOSHIELD|NEW)\b", wiring(entry))[1:]:
        tokens = path.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        last = None
        i = 1
        while i < len(tokens):
            if tokens[i] == "(":
                close = tokens.index(")", i)
                values = tokens[i + 1:close]
                i = close + 1
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None:
                    length += abs(x - last[0]) + abs(y - last[1])
                    layers.add(tokens[0])
                last = (x, y)
            elif tokens[i] in ("RECT", "VIRTUAL"):
                # A patch has no length, and a virtual jump ends the run
                close = tokens.index(")", i)
                if tokens[i] == "RECT":
                    layers.add(tokens[0])
                else:
                    values = tokens[i + 2:close]
                    last = (last[0] if values[0] == "*" else int(values[0]),
                            last[1] if values[1] == "*" else int(values[1]))
                i = close + 1
            elif tokens[i] in ("MASK", "STYLE", "TAPERRULE", "SHAPE"):
                i += 2
            elif tokens[i] in ("TAPER", "+"):
                i += 1
            else:
                vias += 1
                i += 1
    return length / dbu, sorted(layers, key=lambda name: (len(name), name)), vias


def pin_count(entry):
    head = re.split(r"\+ ", entry, maxsplit=1)[0]
    return head.count("(")


def splice(original_path, wiring_path, touched_path, patched_path):
    head, entries, tail = split_def(original_path)
    _, scratch, _ = split_def(wiring_path)
    touched, removed = read_touched(touched_path)

    # Wiring of the touched nets, and of any other net that the session
    # routed. Held nets come out of the session without wiring, so one with
    # wiring was moved by the router and must show as a difference below.
    taken = {}
    for name, entry in scratch.items():
        if name in touched or wiring(entry):
            taken[name] = entry
    missing = touched - removed - set(taken)
    if missing:
        raise SpliceError(f"touched nets missing from the wiring: {' '.join(sorted(missing))}")

    patched = {}
    for name, entry in entries.items():
        if name in removed:
            continue
        patched[name] = taken.pop(name, entry)
    patched.update(taken)

    with open(patched_path, "w") as file:
        file.write(head)
        file.write(f"NETS {len(patched)} ;\n")
        file.write("".join(patched.values()))
        file.write(tail)
    return touched


def compare(original_path, patched_path, touched):
    """Nets whose entry differs between the two DEFs, read back from the
    files, with every section other than NETS held byte for byte."""
    head, entries, tail = split_def(original_path)
    patched_head, patched, patched_tail = split_def(patched_path)
    if patched_head != head or patched_tail != tail:
        raise SpliceError("the patched DEF differs outside its NETS section")
    differing = {name for name in entries.keys() | patched.keys()
                 if entries.get(name) != patched.get(name)}
    unrouted = sorted(name for name in touched & patched.keys()
                      if pin_count(patched[name]) > 1 and not wiring(patched[name]))
    return patched, differing, unrouted


def listed(names, most=20):
    names = sorted(names)
    more = f" and {len(names) - most} more" if len(names) > most else ""
    return " ".join(names[:most]) + more if names else "none"


def drc_markers(path):
    with open(path) as file:
        return sum(1 for line in file if line.startswith("violation type"))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("original")
    parser.add_argument("wiring")
    parser.add_argument("touched")
    parser.add_argument("patched")
    parser.add_argument("report")
    parser.add_argument("--drc", help="the router's violation report of the ECO route")
    args = parser.parse_args()

    try:
        touched = splice(args.original, args.wiring, args.touched, args.patched)
        patched, differing, unrouted = compare(args.original, args.patched, touched)
    except SpliceError as error:
        print(f"eco-splice: FAIL: {error}")
        return 1

    with open(args.original) as file:
        dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", file.read(4096), re.MULTILINE).group(1))

    lines = [f"touched nets        {len(touched)}", ""]
    lines.append(f"{'net':60} {'pins':>5} {'length um':>10} {'vias':>5}  layers")
    for name in sorted(touched):
        if name not in patched:
            lines.append(f"{name:60} removed")
            continue
        length, layers, vias = measure(patched[name], dbu)
        lines.append(f"{name:60} {pin_count(patched[name]):5d} {length:10.2f} {vias:5d}  {' '.join(layers)}")
    lines.append("")
    lines.append(f"nets differing      {len(differing)} of {len(patched)}")
    if args.drc:
        lines.append(f"router markers      {drc_markers(args.drc)}")

    failures = []
    if differing - touched:
        failures.append(f"nets differing but not touched: {listed(differing - touched)}")
    if touched - differing:
        failures.append(f"nets touched but not differing: {listed(touched - differing)}")
    if unrouted:
        failures.append(f"touched nets left without wiring: {listed(unrouted)}")
    lines.append("")
    if failures:
        lines.append(f"eco-splice: FAIL: {'; '.join(failures)}")
    else:
        lines.append(f"eco-splice: PASS: the {len(touched)} touched nets differ, and no other")

    with open(args.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
