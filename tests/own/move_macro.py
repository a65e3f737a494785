#!/usr/bin/env python3
"""Write a copy of a DEF with its first memory moved by one site and its first pin by one track."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
moved_macro = False
moved_pin = False
section = ""
pin = ""
with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        if re.match(r"(COMPONENTS|PINS) ", line):
            section = line.split()[0]
        if section == "COMPONENTS" and not moved_macro and "fakeram" in line:
            line, count = re.subn(r"(FIXED|PLACED) \( (-?\d+) ", lambda m: f"{m.group(1)} ( {int(m.group(2)) + 54} ", line)
            moved_macro = count > 0
        if section == "PINS" and line.startswith("- "):
            pin = line.split()[1]
        if section == "PINS" and not moved_pin and pin not in ("VDD", "VSS") and re.search(r"\+ (PLACED|FIXED) \(", line):
            line = re.sub(r"(PLACED|FIXED) \( (-?\d+) ", lambda m: f"{m.group(1)} ( {int(m.group(2)) + 144} ", line)
            moved_pin = True
        writer.write(line)
if not (moved_macro and moved_pin):
    sys.exit("no memory or no pin found to move")
print(f"{target}: a memory moved by one site and a pin by one track")
