#!/usr/bin/env python3
"""Leave the data input of the result valid register undriven in a copy of a netlist."""

import re
import sys

path = sys.argv[1]
text = open(path).read()
match = re.search(r"(\n\s*\w+\s+\\?u_result\.res_valid\S*\s*\((?:.|\n)*?\.D\()([^()]*)(\))", text)
if match is None:
    sys.exit(f"{path}: no result valid register found")
text = text[:match.start(2)] + "fault_undriven" + text[match.end(2):]
open(path, "w").write(text)
print(f"{path}: the result valid register's D input left undriven, was {match.group(2).strip()}")
