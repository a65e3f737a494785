import argparse
import hashlib
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_reader import read_def  # noqa: E402

FLAVOR = re.compile(r"^(.+)_ASAP7_75t_(SL|L|R)$")
ORDER = {"SL": 0, "L": 1, "R": 2}


def section_digest(path, name):
    """Checksum and statement count of a DEF section, from its heading to its END line."""
    digest = hashlib.sha256()
    count = 0
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith(name + " ") and line.rstrip().endswith(";"):
                    inside = True
                continue
            if line.startswith("END " + name):
                return digest.hexdigest(), count
            digest.update(line.encode())
            if line.lstrip().startswith("- "):
                count += 1
    raise SystemExit(f"{path}: no complete {name} section")


def flavor_counts(components):
    counts = Counter()
    for master, *_ in components.values():
        match = FLAVOR.match(master)
        if match and not re.match(r"(TAPCELL|FILLER|DECAP)", master):
            counts[match.group(2)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="the kit-update database's DEF")
    parser.add_argument("--lp", required=True, help="the recovered database's DEF")
    args = parser.parse_args()

    failures = []
    start = read_def(args.start)
    lp = read_def(args.lp)
    for key in ("die", "rows", "pins"):
        if start[key] != lp[key]:
            failures.append(f"the {key} differ")

    # cells: none added, removed or moved; a master may change only in threshold, upwards
    added = sorted(set(lp["components"]) - set(start["components"]))
    removed = sorted(set(start["components"]) - set(lp["components"]))
    moved = []
    other = []
    lowered = []
    swaps = Counter()
    for name in sorted(set(start["components"]) & set(lp["components"])):
        before, after = start["components"][name], lp["components"][name]
        if before[1:] != after[1:]:
            moved.append(name)
        if before[0] == after[0]:
            continue
        old, new = FLAVOR.match(before[0]), FLAVOR.match(after[0])
        if not old or not new or old.group(1) != new.group(1):
            other.append(f"{name} {before[0]} -> {after[0]}")
        elif ORDER[new.group(2)] < ORDER[old.group(2)]:
            lowered.append(f"{name} {before[0]} -> {after[0]}")
        else:
            swaps[f"{old.group(2)} to {new.group(2)}"] += 1
    for label, items in (("added", added), ("removed", removed), ("moved", moved),
                         ("changed beyond their threshold", other), ("lowered in threshold", lowered)):
        if items:
            failures.append(f"{len(items)} cells {label}: {', '.join(items[:5])}")

    # wires, vias, fill and the blockage as in the start
    for section in ("VIAS", "NONDEFAULTRULES", "BLOCKAGES", "SPECIALNETS", "NETS"):
        before, after = section_digest(args.start, section), section_digest(args.lp, section)
        if before != after:
            failures.append(f"the {section} section differs ({before[1]} against {after[1]} statements)")
        else:
            print(f"check-lp: {section} as in the start, {after[1]} statements")

    counts_before, counts_after = flavor_counts(start["components"]), flavor_counts(lp["components"])
    for flavor in ("R", "L", "SL"):
        print(f"check-lp: {flavor} cells {counts_before[flavor]} before, {counts_after[flavor]} after")
    for key in sorted(swaps):
        print(f"check-lp: {swaps[key]} cells from {key}")
    print(f"check-lp: {len(start['components'])} components, {sum(swaps.values())} changed in threshold")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"check-lp: {len(failures)} failures")
        return 1
    print("check-lp: no cell added, removed or moved, no wire, via or fill changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
