"""Damage a copy of the counters database's DEF in place, as one of the faults that
eco/check_counters.py must catch."""

import argparse
import re
import sys

def edit_components(path, edit):
    """Rewrite the COMPONENTS section line by line; edit returns the new line, or None to drop it."""
    section = False
    changed = 0
    with open(path) as reader:
        lines = reader.readlines()
    with open(path, "w") as writer:
        for line in lines:
            if re.match(r"COMPONENTS \d+ ;", line):
                section = True
            elif line.startswith("END COMPONENTS"):
                section = False
            elif section and line.lstrip().startswith("- "):
                new = edit(line)
                if new != line:
                    changed += 1
                if new is None:
                    continue
                line = new
            writer.write(line)
    return changed


def shift(line, step):
    return re.sub(r"(PLACED|FIXED) \( (-?\d+) ", lambda match: f"{match.group(1)} ( {int(match.group(2)) + step} ",
                  line, count=1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--kind", required=True, choices=["macro", "cluster", "cells"])
    parser.add_argument("--cluster", default="spare_5_", help="name prefix of the cluster to remove")
    parser.add_argument("--count", type=int, default=1400, help="start cells to move for the cells fault")
    args = parser.parse_args()

    if args.kind == "macro":
        state = {"done": False}

        def edit(line):
            if state["done"] or "fakeram" not in line:
                return line
            state["done"] = True
            return shift(line, 54)
    elif args.kind == "cluster":
        def edit(line):
            return None if line.split()[1].startswith(args.cluster) else line
    else:
        state = {"moved": 0}

        def edit(line):
            fields = line.split()
            if state["moved"] >= args.count or not re.match(r"\w+_ASAP7_75t_", fields[2]) \
                    or re.match(r"(TAPCELL|FILLER|DECAP)", fields[2]) or fields[1].startswith(("spare_", "u_counters")):
                return line
            state["moved"] += 1
            return shift(line, 54)

    changed = edit_components(args.def_file, edit)
    if changed == 0:
        sys.exit(f"{args.def_file}: no component changed for the {args.kind} fault")
    print(f"{args.def_file}: {args.kind} fault, {changed} components changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
