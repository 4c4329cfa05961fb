# deliberate test bug: an ECO route's wiring in which one net that the edits
# did not touch has a wire moved by 36 nm, as if the router had pushed it
# aside. Writes a damaged copy of the wiring DEF for the splice to reject,
# and prints the net's name.
import re
import sys

sys.path.insert(0, "flow")
from eco_splice import read_touched, split_def, wiring

original, source, touched_path, target = sys.argv[1:5]
_, entries, _ = split_def(original)
touched, _ = read_touched(touched_path)

# The first untouched net with a wire of its own
for name, entry in entries.items():
    if name not in touched and re.search(r"\( \d+ \d+ \) \( ", wiring(entry)):
        break
else:
    sys.exit(f"eco_splice_moved_net: no untouched wired net in {original}")
moved = re.sub(r"\( (\d+) (\d+) \) \( ",
               lambda point: f"( {int(point[1]) + 36} {point[2]} ) ( ", entry, count=1)

text = open(source).read()
start = text.index(f"\n    - {name} ", text.index("\nNETS ")) + 1
end = text.index("\n    - ", start) + 1
with open(target, "w") as out:
    out.write(text[:start] + moved + text[end:])
print(name)
