#!/usr/bin/env python3
"""Put the ties' routes, and the moves of nets near the clusters, into the placed DEF.

The routing session held the design's other wires as special wiring, so its DEF is used
for those nets alone. A net taken over must keep to M1 to M3 before and after.
"""
import argparse
import re
import sys

LOWER = {"M1", "M2", "M3", "V1", "V2", "VIA12", "VIA23"}
LAYER = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)|\)\s+(VIA\w+|V\d\w*)")


def nets_section(path):
    """Lines before the NETS section, its statements by name (as lines), and the lines after."""
    lines = open(path).read().splitlines(keepends=True)
    try:
        start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
        end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    except StopIteration:
        sys.exit(f"{path}: no complete NETS section")
    nets = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        stripped = line.strip()
        if current is None:
            match = re.match(r"- (\S+)", stripped)
            if match is None:
                sys.exit(f"{path}: net not read: {stripped[:80]}")
            current = match.group(1)
            order.append(current)
            nets[current] = []
        nets[current].append(line)
        if stripped.endswith(";"):
            current = None
    if current is not None:
        sys.exit(f"{path}: net {current} has no end")
    return lines[:start], order, nets, lines[end:]


def layers(statement):
    text = " ".join(line.strip() for line in statement)
    found = set()
    for match in LAYER.finditer(text):
        found.add(match.group(1) or match.group(2))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--placed", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--free", required=True, help="nets that the routing session left free")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    head, order, placed, tail = nets_section(args.placed)
    _, _, routed, _ = nets_section(args.routed)
    free = [name for name in open(args.free).read().split() if name]
    ties = [name for name in order if name.startswith("spare_")]
    if not ties:
        sys.exit("no spare nets in the placed DEF")

    failures = []
    taken = {}
    for name in ties:
        statement = routed.get(name)
        if statement is None or not any("ROUTED" in line for line in statement):
            failures.append(f"tie net {name} is not routed")
            continue
        taken[name] = statement
    moved = 0
    for name in free:
        if name not in placed or name not in routed:
            failures.append(f"free net {name} is missing")
            continue
        if routed[name] == placed[name]:
            continue
        moved += 1
        taken[name] = routed[name]
    for name, statement in taken.items():
        upper = layers(statement) - LOWER
        if upper:
            failures.append(f"{name} uses {', '.join(sorted(upper))}")
        if name in placed and layers(placed[name]) - LOWER:
            failures.append(f"{name} used layers above M3 before")
    if failures:
        for failure in failures[:20]:
            print(f"splice: {failure}")
        sys.exit(f"splice: {len(failures)} faults")

    with open(args.out, "w") as out:
        out.writelines(head)
        out.write(f"NETS {len(order)} ;\n")
        for name in order:
            out.writelines(taken.get(name, placed[name]))
        out.writelines(tail)
    print(f"splice: {len(ties)} tie nets routed, {moved} of {len(free)} free nets moved on M1 to M3")


if __name__ == "__main__":
    main()
