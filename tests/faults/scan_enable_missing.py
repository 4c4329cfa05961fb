# deliberate test bug: one scan flop of a chain has its SE tied low, so the
# chain is whole in the netlist but shifts nothing past that flop. Writes a
# damaged copy of a stitched netlist for scan-shift to reject.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

flops = list(re.finditer(r"\n\s*SDF\w+ (\\\S+ |\w+ )\s*\((.*?)\);", text, re.S))
if len(flops) < 100:
    sys.exit("scan_enable_missing: fewer than 100 scan flops in " + source)
flop = flops[len(flops) // 2]
damaged, count = re.subn(r"\.SE\([^)]*\)", ".SE(1'b0)", flop.group(0))
if count != 1:
    sys.exit("scan_enable_missing: %s has no SE pin" % flop.group(1))
open(target, "w").write(text[:flop.start()] + damaged + text[flop.end():])
print("SE of %s tied low" % flop.group(1).strip())
