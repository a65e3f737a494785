import argparse
import json
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_spare import (check_complete, check_pitch, check_ties, examples, read_lef, read_mix,  # noqa: E402
                         read_units)
from def_reader import is_macro, is_physical, read_def, read_nets  # noqa: E402


SPARE_CELL = re.compile(r"spare_(\d+)_")
SPARE_TIE = re.compile(r"spare_(\d+)_(hi|lo)$")


def standard(components):
    return {name: component for name, component in components.items()
            if not is_physical(component[0]) and not is_macro(component[0])}


def check_frame(start, eco):
    problems = []
    if start["die"] != eco["die"]:
        problems.append(f"die {eco['die']} differs from the start's {start['die']}")
    if sorted(start["rows"]) != sorted(eco["rows"]):
        problems.append("rows differ from the start's")
    moved_pins = [name for name, pin in start["pins"].items() if eco["pins"].get(name) != pin]
    added_pins = [name for name in eco["pins"] if name not in start["pins"]]
    if moved_pins:
        problems.append(f"pins changed or removed: {len(moved_pins)} ({examples(moved_pins)})")
    if added_pins:
        problems.append(f"pins added: {len(added_pins)} ({examples(added_pins)})")
    text = f"die, {len(start['rows'])} rows and {len(start['pins'])} pins compared"
    return problems, text


def check_macros(start, eco):
    before = {name: component for name, component in start["components"].items() if is_macro(component[0])}
    after = {name: component for name, component in eco["components"].items() if is_macro(component[0])}
    problems = []
    if not before:
        problems.append("no macro in the start")
    changed = [f"{name} {before[name][1:4]} -> {after[name][1:4] if name in after else 'removed'}"
               for name in before if after.get(name) != before[name]]
    added = [name for name in after if name not in before]
    if changed:
        problems.append(f"macros moved, turned, swapped or removed: {len(changed)} ({examples(changed)})")
    if added:
        problems.append(f"macros added: {len(added)} ({examples(added)})")
    return problems, f"{len(before)} macros compared"


def check_start(start, eco, patch, limit):
    before, after = standard(start["components"]), standard(eco["components"])
    new_names = {cell["name"].replace("\\", "") for cell in patch["cells"]}
    placed = {name.replace("\\", "") for name in eco["components"]}
    planned = set(patch["removed"])
    kinds = {"moved": [], "removed": [], "resized": [], "turned": []}
    for name, old in before.items():
        new = after.get(name)
        if new is None:
            kinds["removed"].append(name)
            continue
        if new[0] != old[0]:
            kinds["resized"].append(name)
        if new[1:3] != old[1:3]:
            kinds["moved"].append(name)
        if new[3] != old[3]:
            kinds["turned"].append(name)
    added = [name for name in after if name not in before]
    # Repair may rebuild a few cells of the patch's logic, which the equivalence check proves;
    # every new register and clock gate must stand in the layout.
    cell_kinds = {cell["name"].replace("\\", ""): cell.get("kind", "logic") for cell in patch["cells"]}
    missing = sorted(name for name in new_names if name not in placed and cell_kinds[name] != "logic")
    rebuilt = sorted(name for name in new_names if name not in placed and cell_kinds[name] == "logic")
    unplanned = sorted(name for name in kinds["removed"] if name not in planned)
    changed = set(kinds["moved"]) | set(kinds["removed"]) | set(kinds["resized"]) | set(kinds["turned"])
    share = 100 * len(changed) / len(before)
    instances = 100 * (len(changed) + len(added)) / len(before)
    added_by_kind = Counter("patch" if name.replace("\\", "") in new_names else "spare" if SPARE_CELL.match(name)
                            else "repair" for name in added)

    print(f"{'changed instances':<28}{'cells':>8}{'of start':>10}")
    for label, items in (("start cells moved", kinds["moved"]), ("start cells removed", kinds["removed"]),
                         ("start cells resized", kinds["resized"]), ("start cells turned", kinds["turned"])):
        print(f"{label:<28}{len(items):>8}{100 * len(items) / len(before):>9.2f}%")
    print(f"{'start cells changed':<28}{len(changed):>8}{share:>9.2f}%")
    print(f"{'cells added by the patch':<28}{added_by_kind['patch']:>8}{100 * added_by_kind['patch'] / len(before):>9.2f}%")
    print(f"{'spare cells added':<28}{added_by_kind['spare']:>8}{100 * added_by_kind['spare'] / len(before):>9.2f}%")
    print(f"{'cells added by the layout':<28}{added_by_kind['repair']:>8}{100 * added_by_kind['repair'] / len(before):>9.2f}%")
    print(f"{'changed-instance share':<28}{len(changed) + len(added):>8}{instances:>9.2f}%")

    problems = []
    if share > limit:
        problems.append(f"{len(changed)} start cells changed, {share:.2f}% of {len(before)}, over {limit:g}%")
    if missing:
        problems.append(f"patch registers or clock gates not in the layout: {len(missing)} ({examples(missing)})")
    if unplanned:
        problems.append(f"start cells removed that the patch does not remove: {len(unplanned)} ({examples(unplanned)})")
    text = (f"{len(changed)} of {len(before)} start cells changed ({share:.2f}%, limit {limit:g}%), {len(added)} added, "
            f"{len(rebuilt)} logic cells of the patch rebuilt by repair")
    return problems, text


def free_clusters(design, nets, mix):
    """Clusters with every role present and no cell used by a change: each spare cell's nets are
    its own cluster's tie nets or nets of its pin alone."""
    _, _, clusters, complete = check_complete(design, mix)
    used = set()
    for net, pins in nets.items():
        match = SPARE_TIE.match(net)
        for instance, _ in pins:
            spare = SPARE_CELL.match(instance)
            if spare is None:
                continue
            own_tie = match is not None and match.group(1) == spare.group(1)
            if not own_tie and len(pins) > 1:
                used.add(int(spare.group(1)))
    return clusters, [number for number in complete if number not in used]


def check_clusters(start, start_nets, eco, eco_nets, mix):
    start_clusters, start_complete = free_clusters(start, start_nets, mix)
    problems = []
    displaced = []
    for number in start_complete:
        for role, name in start_clusters[number].items():
            if eco["components"].get(name) != start["components"][name]:
                displaced.append(f"spare_{number} {role}")
    if not start_complete:
        problems.append("no complete cluster in the start")
    if displaced:
        problems.append(f"cells of complete clusters not back in place: {len(displaced)} ({examples(displaced)})")
    eco_problems = check_complete(eco, mix)[0]
    _, eco_complete = free_clusters(eco, eco_nets, mix)
    lost = sorted(set(start_complete) - set(eco_complete))
    if lost:
        problems.append(f"clusters no longer complete: {len(lost)} ({examples(f'spare_{number}' for number in lost)})")
    strangers = [problem for problem in eco_problems if problem.startswith("spare cells outside")]
    problems.extend(strangers)
    return problems, f"{len(eco_complete)} free complete clusters, {len(start_complete)} in the start"


def load(errors, label, function, *arguments):
    try:
        return function(*arguments)
    except (SystemExit, OSError, ValueError, KeyError, IndexError) as error:
        errors[label] = str(error)
        return None


def read_patch(path):
    with open(path) as handle:
        patch = json.load(handle)
    for key in ("cells", "removed"):
        if key not in patch:
            raise SystemExit(f"{path}: no {key}")
    return patch


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the metal-change database")
    parser.add_argument("--eco", required=True, help="DEF of the counters database")
    parser.add_argument("--patch", required=True, help="the derived patch")
    parser.add_argument("--mix", required=True, help="roles, masters and ties of a spare cluster")
    parser.add_argument("--lef", action="append", required=True, help="standard-cell LEF, repeatable")
    parser.add_argument("--pitch", type=float, required=True, help="reach of a cluster in um, Manhattan")
    parser.add_argument("--limit", type=float, required=True, help="start cells changed, in percent")
    args = parser.parse_args()

    errors = {}
    mix = load(errors, "mix", read_mix, args.mix)
    masters = load(errors, "lef", read_lef, args.lef)
    patch = load(errors, "patch", read_patch, args.patch)
    units = load(errors, "eco", read_units, args.eco)
    eco = load(errors, "eco", read_def, args.eco) if units else None
    eco_nets = load(errors, "eco nets", read_nets, args.eco) if eco else None
    start = load(errors, "start", read_def, args.start)
    start_nets = load(errors, "start nets", read_nets, args.start) if start else None
    needs = {"frame": ("start", "eco"), "macros": ("start", "eco"), "start": ("start", "eco", "patch"),
             "clusters": ("start", "start nets", "eco", "eco nets", "mix"), "ties": ("eco", "eco nets", "mix", "lef"),
             "pitch": ("eco", "eco nets", "mix", "lef")}

    failed = []
    for check, inputs in needs.items():
        missing = [errors[label] for label in inputs if label in errors]
        if missing:
            problems, text = [f"cannot run: {'; '.join(dict.fromkeys(missing))}"], ""
        elif check == "frame":
            problems, text = check_frame(start, eco)
        elif check == "macros":
            problems, text = check_macros(start, eco)
        elif check == "start":
            problems, text = check_start(start, eco, patch, args.limit)
        elif check == "clusters":
            problems, text = check_clusters(start, start_nets, eco, eco_nets, mix)
        else:
            clusters, complete = free_clusters(eco, eco_nets, mix)
            if check == "ties":
                whole = {number: clusters[number] for number in complete}
                problems, text = check_ties(eco, eco_nets, mix, masters, whole)
            else:
                problems, text = check_pitch(eco, masters, units, clusters, complete, args.pitch)
        if problems:
            failed.append(check)
            print(f"check-counters {check}: FAIL {'; '.join(problems)}" + (f"; {text}" if text else ""))
        else:
            print(f"check-counters {check}: PASS {text}")
    if failed:
        print(f"check-counters: {len(failed)} of {len(needs)} checks failed: {' '.join(failed)}")
        return 1
    print(f"check-counters: all {len(needs)} checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
