import re
import sys

# Copy a cell LEF with the first pin shape of one macro moved by 10 nm.
source, macro, target = sys.argv[1:4]
text = open(source).read()
start = text.index(f"MACRO {macro}\n")
match = re.compile(r"RECT ([0-9.]+) ").search(text, start)
moved = f"RECT {float(match.group(1)) + 0.01:.3f} "
open(target, "w").write(text[:match.start()] + moved + text[match.end():])
print(f"{macro}: {match.group(0).strip()} moved to {moved.strip()} in {target}")
