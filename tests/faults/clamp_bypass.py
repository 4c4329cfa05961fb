# deliberate test bug: rec_valid leaves the core through a buffer instead of
# its clamp. Writes a damaged copy of a netlist for check-clamps to reject.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

clamp = re.search(r"(AND2x\w+ \\u_clamp_rec_valid\.bit_gate\[0\]\.u_cell\s*\((.*?)\);)", text, re.S)
if not clamp:
    sys.exit("clamp_bypass: no clamp on rec_valid in " + source)
data_net = re.search(r"\.A\(([^)]*)\)", clamp.group(2)).group(1).strip()

damaged = clamp.group(1).replace(".Y(rec_valid)", ".Y(fault_clamp_end)")
bypass = "BUFx2_ASAP7_75t_R fault_bypass (\n    .A(%s),\n    .Y(rec_valid)\n  );\n  " % data_net
text = text.replace(clamp.group(1), bypass + damaged)
text = re.sub(r"(\n  wire )", r"\n  wire fault_clamp_end;\1", text, count=1)
open(target, "w").write(text)
