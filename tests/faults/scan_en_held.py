# deliberate test bug: the shift mode holds scan_en at 1 again, so no path
# from it is timed. Writes a damaged copy of the constraints for
# check-scan-en to reject.
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

anchor = "    set_case_analysis 1 [get_ports scan_mode]\n"
if text.count(anchor) != 1:
    sys.exit("scan_en_held: the shift mode's scan_mode line is not in " + source)
open(target, "w").write(text.replace(anchor, anchor + "    set_case_analysis 1 [get_ports scan_en]\n"))
print("scan_en held at 1 in the shift mode")
