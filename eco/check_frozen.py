#!/usr/bin/env python3
"""Hold the ECO's layout to the frozen one: outline, macros and pins in place, and the changed cells counted."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from def_reader import is_macro, is_physical, read_def  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--banned", required=True, help="the kit update's cell list")
    parser.add_argument("--repair-limit", type=float, required=True,
                        help="most changed cells beyond the swaps, in percent of the frozen cells")
    args = parser.parse_args()

    frozen = read_def(args.frozen)
    eco = read_def(args.eco)
    banned = {line.split("\t")[0] for line in Path(args.banned).read_text().splitlines()
              if line and not line.startswith("#")}
    faults = []

    # outline, rows, macros and pins
    if frozen["die"] != eco["die"]:
        faults.append(f"die {eco['die']} differs from the frozen {frozen['die']}")
    if sorted(frozen["rows"]) != sorted(eco["rows"]):
        faults.append("the rows, and with them the core, differ from the frozen ones")
    macros = {name: state for name, state in frozen["components"].items() if is_macro(state[0])}
    if not macros:
        faults.append("the frozen layout has no macros")
    for name, state in macros.items():
        if eco["components"].get(name) != state:
            faults.append(f"macro {name}: {eco['components'].get(name)} in place of {state}")
    if set(frozen["pins"]) != set(eco["pins"]):
        faults.append(f"pins added or removed: {sorted(set(frozen['pins']) ^ set(eco['pins']))[:5]}")
    for name, state in frozen["pins"].items():
        if name in eco["pins"] and eco["pins"][name] != state:
            faults.append(f"pin {name}: {eco['pins'][name]} in place of {state}")

    # changed cells, taps, fill and macros aside
    def cells(design):
        return {name: state for name, state in design["components"].items()
                if not is_physical(state[0]) and not is_macro(state[0])}

    before = cells(frozen)
    after = cells(eco)
    added = [name for name in after if name not in before]
    removed = [name for name in before if name not in after]
    resized = [name for name in after if name in before and after[name][0] != before[name][0]]
    moved = [name for name in after if name in before and after[name][1:4] != before[name][1:4]]
    swapped = {name for name in before if before[name][0] in banned}
    rebuilt_added = [name for name in added if "_eco_" in name and name.split("_eco_")[0] in swapped]
    changed = set(added) | set(removed) | set(resized) | set(moved)
    beyond = changed - swapped - set(rebuilt_added)
    share = 100.0 * len(changed) / len(before)
    repair_share = 100.0 * len(beyond) / len(before)
    print(f"frozen cells {len(before)}, ECO cells {len(after)}, taps, fill and macros aside")
    print(f"added {len(added)} ({len(rebuilt_added)} added by rebuilt cells), removed {len(removed)}, "
          f"resized {len(resized)}, moved {len(moved)}")
    print(f"changed {len(changed)} cells, {share:.2f}% of the frozen cells; xp33 cells at the start {len(swapped)}")
    print(f"changed beyond the swaps and their added cells: {len(beyond)}, {repair_share:.2f}% "
          f"(limit {args.repair_limit}%)")
    if repair_share > args.repair_limit:
        faults.append(f"{repair_share:.2f}% of the cells changed beyond the swaps, over {args.repair_limit}%")
    for fault in faults[:20]:
        print(fault if len(fault) < 200 else fault[:200] + " ...")
    print(f"check-frozen: {len(macros)} macros, {len(frozen['pins'])} pins, {len(faults)} faults: "
          f"{'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
