# deliberate test bug: the clamps of the core's scan outputs have their
# enable tied high, so they pass the chains' last flops while the core is
# still in reset. Writes a damaged copy of a stitched netlist for
# fourstate-reset to reject.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

clamp = r"AND2x\w+\s+\\u_clamp_scan_out\.bit_gate\[\d+\]\.u_cell\s*\(.*?\);"
damaged, count = re.subn(clamp, lambda match: re.sub(r"\.B\([^)]*\)", ".B(1'b1)", match.group(0)),
                         text, flags=re.S)
if count == 0:
    sys.exit("scan_clamps_open: no scan output clamp in " + source)
open(target, "w").write(damaged)
print("enable of %d scan output clamps tied high" % count)
