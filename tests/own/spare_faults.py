import argparse
import os
import re
import sys

ECO = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "eco")
sys.path.insert(0, ECO)
from check_spare import TIES, Grid, cluster_centres, clusters_of, covered_cells, read_lef, read_mix, read_units  # noqa: E402
from def_reader import is_macro, is_physical, read_def, read_nets  # noqa: E402

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)\s?")


def site_step(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"ROW .* STEP (\d+) ", line)
            if match:
                return int(match.group(1))
    raise SystemExit(f"{path}: no ROW")


def rewrite(path, drop_cells=(), drop_nets=(), drop_pins=(), add_pin=None, shift=None):
    """Copy the DEF with the given edits into its own place, after checking that each was made."""
    drop_cells, drop_nets, drop_pins = set(drop_cells), set(drop_nets), set(drop_pins)
    done = {"cells": 0, "nets": 0, "pins": 0, "added": 0, "shifted": 0}
    section = ""
    skipping = False
    with open(path) as reader, open(path + ".new", "w") as writer:
        for line in reader:
            header = re.match(r"(COMPONENTS|NETS) (\d+) ;", line)
            if header:
                section = header.group(1)
                fewer = len(drop_cells) if section == "COMPONENTS" else len(drop_nets)
                writer.write(f"{section} {int(header.group(2)) - fewer} ;\n")
                continue
            if line.startswith("END "):
                section = ""
            stripped = line.strip()
            if skipping:
                skipping = not stripped.endswith(";")
                continue
            if section == "COMPONENTS" and stripped.startswith("- "):
                name = stripped.split()[1]
                if name in drop_cells:
                    done["cells"] += 1
                    skipping = not stripped.endswith(";")
                    continue
                if shift and name == shift[0]:
                    line, count = re.subn(r"(PLACED|FIXED) \( (-?\d+) ",
                                          lambda match: f"{match.group(1)} ( {int(match.group(2)) + shift[1]} ", line)
                    done["shifted"] += count
            if section == "NETS":
                if stripped.startswith("- "):
                    name = stripped.split()[1]
                    if name in drop_nets:
                        done["nets"] += 1
                        skipping = not stripped.endswith(";")
                        continue
                    if add_pin and name == add_pin[0]:
                        line = line.replace(f"- {name} ", f"- {name} ( {add_pin[1]} {add_pin[2]} ) ", 1)
                        done["added"] += 1

                def keep(match):
                    if (match.group(1), match.group(2)) in drop_pins or match.group(1) in drop_cells:
                        done["pins"] += 1
                        return ""
                    return match.group(0)

                if "spare_" in line:
                    line = CONNECTION.sub(keep, line)
            writer.write(line)
    wanted = {"cells": len(drop_cells), "nets": len(drop_nets), "added": int(add_pin is not None),
              "shifted": int(shift is not None)}
    short = [key for key, count in wanted.items() if done[key] != count] + (["pins"] if drop_pins and not done["pins"] else [])
    if short:
        os.remove(path + ".new")
        raise SystemExit(f"{path}: edits not made: {' '.join(short)}")
    os.replace(path + ".new", path)
    return done["pins"]


def first_cluster(design, mix):
    clusters, _ = clusters_of(design["components"], mix)
    complete = [number for number in sorted(clusters) if set(clusters[number]) == set(mix)]
    if not complete:
        raise SystemExit("no complete spare cluster to damage")
    return complete[0], clusters, complete


def worst_without(design, masters, units, clusters, complete):
    """The cluster whose removal leaves a standard cell farthest from the rest, and that distance."""
    centres = cluster_centres(clusters, complete, design["components"], masters, units)
    cells, unknown = covered_cells(design["components"], masters, units)
    if unknown:
        raise SystemExit(f"no size for {' '.join(unknown)}")
    # the bin size sets only the speed of the search
    grid = Grid(centres, 20 * units)
    nearest_worst = dict.fromkeys(centres, 0)
    second_worst = dict.fromkeys(centres, 0)
    for x, y in cells.values():
        found = grid.nearest(x, y, 2)
        cluster = found[0][1]
        nearest_worst[cluster] = max(nearest_worst[cluster], found[0][0])
        second = found[1][0] if len(found) > 1 else float("inf")
        second_worst[cluster] = max(second_worst[cluster], second)
    ranked = sorted(nearest_worst.items(), key=lambda item: -item[1])
    best = None
    for cluster in centres:
        others = next((value for number, value in ranked if number != cluster), 0)
        distance = max(others, second_worst[cluster])
        if best is None or distance > best[1]:
            best = (cluster, distance)
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spare", required=True, help="DEF with the spare cells, changed in place")
    parser.add_argument("--kind", required=True, choices=["incomplete", "untied", "loaded", "uncovered", "moved"])
    parser.add_argument("--mix", default=os.path.join(ECO, "spare_mix.tsv"))
    parser.add_argument("--lef", action="append", default=[], help="standard-cell LEF, for loaded and uncovered")
    args = parser.parse_args()

    mix = read_mix(args.mix)
    design = read_def(args.spare)
    number, clusters, complete = first_cluster(design, mix)
    gates = [role for role in mix if role not in TIES]
    if args.kind in ("loaded", "uncovered") and not args.lef:
        raise SystemExit(f"--lef is needed for {args.kind}")
    masters = read_lef(args.lef) if args.lef else {}

    if args.kind == "incomplete":
        role = gates[0]
        cell = f"spare_{number}_{role}"
        pins = rewrite(args.spare, drop_cells=[cell])
        print(f"spare_faults: removed {cell} and its {pins} connections")

    elif args.kind == "untied":
        role = next(role for role in gates if mix[role][1])
        cell, pin = f"spare_{number}_{role}", mix[role][1][0]
        rewrite(args.spare, drop_pins=[(cell, pin)])
        print(f"spare_faults: took {cell} {pin} off spare_{number}_hi")

    elif args.kind == "loaded":
        role = next((role for role in gates if masters.get(mix[role][0], (0, 0, {}))[2].get("Y") == "OUTPUT"), None)
        if role is None:
            raise SystemExit("no spare gate with an output Y")
        cell = f"spare_{number}_{role}"
        nets = read_nets(args.spare)
        net = next((net for net, pins in nets.items() if not net.startswith("spare_") and len(pins) > 1
                    and all(instance != "PIN" and not instance.startswith("spare_") for instance, _ in pins)), None)
        if net is None:
            raise SystemExit("no design net to load")
        rewrite(args.spare, add_pin=(net, cell, "Y"))
        print(f"spare_faults: {cell} Y now drives {net}")

    elif args.kind == "uncovered":
        units = read_units(args.spare)
        number, distance = worst_without(design, masters, units, clusters, complete)
        cells = set(clusters[number].values())
        nets = read_nets(args.spare)
        own = [net for net, pins in nets.items() if pins and all(instance in cells for instance, _ in pins)]
        own += [net for net in (f"spare_{number}_hi", f"spare_{number}_lo") if net in nets and net not in own]
        rewrite(args.spare, drop_cells=cells, drop_nets=own)
        print(f"spare_faults: removed spare_{number}, its {len(cells)} cells and {len(own)} nets, "
              f"which leaves a cell {distance / units:.2f} um from the nearest cluster")

    else:
        step = site_step(args.spare)
        cell = next((name for name, (master, *_) in design["components"].items()
                     if not is_physical(master) and not is_macro(master) and not name.startswith("spare_")), None)
        if cell is None:
            raise SystemExit("no logic cell to move")
        rewrite(args.spare, shift=(cell, step))
        print(f"spare_faults: moved {cell} by one site ({step} units)")


if __name__ == "__main__":
    main()
