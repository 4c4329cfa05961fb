# deliberate test bugs: a UPF without the rec_valid group (group), or with
# the core's port groups clamped to 1 (clamp). Writes a doctored copy of the
# UPF for check-upf to reject.
import re
import sys

case, source, target = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()

if case == "group":
    doctored = re.sub(r"\n    rec_valid +rec_valid +1\n", "\n", text)
elif case == "clamp":
    doctored = text.replace("-clamp_value 0", "-clamp_value 1", 1)
else:
    sys.exit("upf_doctored: unknown case " + case)

if doctored == text:
    sys.exit("upf_doctored: the %s case found nothing to change in %s" % (case, source))
open(target, "w").write(doctored)
