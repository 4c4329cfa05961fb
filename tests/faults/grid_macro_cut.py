# deliberate test bug: the VDD_CMP vias from M4 up over lane 0's even history
# macro are left out, so its M4 supply pins join no strap. Writes a damaged copy of a
# layout DEF for check-grid to reject.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
macro = r"u_core.u_verify.g_lane\[0\].u_lane.u_even.u_macro"

# The macro's box, from its placement and the history macro's size
text = open(source)
units = None
box = None
for line in text:
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = int(line.split()[3])
    if line.strip().startswith(f"- {macro} "):
        x, y = (int(v) for v in re.search(r"\( (-?\d+) (-?\d+) \)", line).groups())
        box = (x, y, x + round(33.25 * units), y + round(46.8 * units))
        break
if box is None:
    sys.exit(f"grid_macro_cut: no {macro} in {source}")
text.seek(0)

# Every VDD_CMP via on M4 whose origin lies on the macro goes
removed = 0
net = None
with open(target, "w") as out:
    for line in text:
        stripped = line.strip()
        if stripped.startswith("- "):
            net = stripped.split()[1]
        via = re.match(r"NEW M4 \d+ \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \w+$", stripped)
        if net == "VDD_CMP" and via:
            x, y = int(via[1]), int(via[2])
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                removed += 1
                continue
        out.write(line)
if removed == 0:
    sys.exit(f"grid_macro_cut: no VDD_CMP via on M4 over {macro}")
print(f"grid_macro_cut: {removed} VDD_CMP vias on M4 left out over {macro}")
