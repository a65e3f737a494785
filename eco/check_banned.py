#!/usr/bin/env python3
"""Count banned cells in a layout's DEF and in its netlist."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from def_reader import read_def  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--banned", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    args = parser.parse_args()

    banned = {line.split("\t")[0] for line in Path(args.banned).read_text().splitlines()
              if line and not line.startswith("#")}
    if not banned:
        print("check-banned: the cell list names no banned cell: FAIL")
        return 1
    layout = Counter(state[0] for state in read_def(args.def_file)["components"].values() if state[0] in banned)
    masters = re.findall(r"^\s*(\w+)\s+\S+\s*\(", Path(args.netlist).read_text(), re.M)
    if not masters:
        print(f"check-banned: no cell read from {args.netlist}: FAIL")
        return 1
    netlist = Counter(master for master in masters if master in banned)
    for name, count in sorted((layout + netlist).items()):
        print(f"{name}: {layout[name]} in the layout, {netlist[name]} in the netlist")
    total = sum(layout.values()) + sum(netlist.values())
    print(f"check-banned: {sum(layout.values())} banned cells in the layout, {sum(netlist.values())} in the "
          f"netlist of {len(masters)} cells: {'FAIL' if total else 'PASS'}")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
