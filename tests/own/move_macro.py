#!/usr/bin/env python3
"""Write a copy of a DEF with its first memory moved by one site and its first signal pin by one track,
or with one standard cell in ten moved by one site (--cells)."""

import re
import sys

cells_only = "--cells" in sys.argv
source, target = [argument for argument in sys.argv[1:] if argument != "--cells"]
moved_macro = False
moved_pin = False
section = ""
pin = ""
standard = 0
with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        if re.match(r"(COMPONENTS|PINS) ", line):
            section = line.split()[0]
        if cells_only:
            if section == "COMPONENTS" and re.match(r"\s*- \S+ \w+_ASAP7_75t_", line) and not re.search(r"TAPCELL|FILLER|DECAP", line):
                standard += 1
                if standard % 10 == 0:
                    line = re.sub(r"(PLACED) \( (-?\d+) ", lambda m: f"{m.group(1)} ( {int(m.group(2)) + 54} ", line)
            writer.write(line)
            continue
        if section == "COMPONENTS" and not moved_macro and "fakeram" in line:
            line, count = re.subn(r"(FIXED|PLACED) \( (-?\d+) ", lambda m: f"{m.group(1)} ( {int(m.group(2)) + 54} ", line)
            moved_macro = count > 0
        if section == "PINS" and line.startswith("- "):
            pin = line.split()[1]
        if section == "PINS" and not moved_pin and pin not in ("VDD", "VSS") and re.search(r"\+ (PLACED|FIXED) \(", line):
            line = re.sub(r"(PLACED|FIXED) \( (-?\d+) ", lambda m: f"{m.group(1)} ( {int(m.group(2)) + 144} ", line)
            moved_pin = True
        writer.write(line)
if cells_only:
    if standard == 0:
        sys.exit("no standard cell found to move")
    print(f"{target}: {standard // 10} of {standard} standard cells moved by one site")
elif not (moved_macro and moved_pin):
    sys.exit("no memory or no pin found to move")
else:
    print(f"{target}: a memory moved by one site and a pin by one track")
