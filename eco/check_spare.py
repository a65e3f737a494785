import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_reader import is_fill, is_macro, is_physical, read_def, read_nets  # noqa: E402

SPARE = re.compile(r"spare_([1-9]\d*)_(\S+)$")
TIES = {"tiehi": ("hi", "H"), "tielo": ("lo", "L")}
ROTATED = {"E", "W", "FE", "FW"}


def read_mix(path):
    mix = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[0] in mix:
                raise SystemExit(f"{path}: line not read: {line.strip()}")
            role, master, high, low = fields
            mix[role] = (master, [] if high == "-" else high.split(","), [] if low == "-" else low.split(","))
    for role in TIES:
        if role not in mix:
            raise SystemExit(f"{path}: no {role} role")
    return mix


def read_lef(paths):
    masters = {}
    for path in paths:
        name = pin = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    name, pin = fields[1], None
                    masters[name] = [None, None, {}]
                elif name is None:
                    continue
                elif fields[0] == "SIZE":
                    masters[name][0], masters[name][1] = float(fields[1]), float(fields[3])
                elif fields[0] == "PIN":
                    pin = fields[1]
                elif fields[0] == "DIRECTION" and pin is not None:
                    masters[name][2][pin] = fields[1]
                elif fields[0] == "END" and len(fields) > 1 and fields[1] == name:
                    name = None
    if not masters:
        raise SystemExit(f"no MACRO in {' '.join(paths)}")
    unsized = [name for name, (width, _, _) in masters.items() if width is None]
    if unsized:
        raise SystemExit(f"no SIZE for {examples(unsized)}")
    return masters


def read_units(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
            if match:
                return int(match.group(1))
            if line.startswith("COMPONENTS"):
                break
    raise SystemExit(f"{path}: no UNITS DISTANCE")


def read_rows(path):
    """Whole ROW statements, since the DEF reader keeps only their name, origin and orientation."""
    with open(path) as handle:
        rows = [" ".join(line.split()) for line in handle if line.startswith("ROW ")]
    if not rows:
        raise SystemExit(f"{path}: no ROW")
    return rows


def box(component, masters, units):
    master, x, y, orient, _ = component
    width, height, _ = masters[master]
    width, height = round(width * units), round(height * units)
    if orient in ROTATED:
        width, height = height, width
    return x, y, x + width, y + height


class Grid:
    """Cluster centres binned by the pitch, searched ring by ring outwards."""

    def __init__(self, centres, size):
        self.size = size
        self.bins = defaultdict(list)
        for cluster, (x, y) in centres.items():
            self.bins[x // size, y // size].append((x, y, cluster))
        columns = [key[0] for key in self.bins]
        rows = [key[1] for key in self.bins]
        self.span = max(max(columns) - min(columns), max(rows) - min(rows)) + 1 if self.bins else 0
        self.corner = (min(columns), min(rows)) if self.bins else (0, 0)

    def nearest(self, x, y, count=1):
        column, row = x // self.size, y // self.size
        reach = self.span + abs(column - self.corner[0]) + abs(row - self.corner[1])
        found = []
        ring = 0
        while ring <= reach:
            for bin_column in range(column - ring, column + ring + 1):
                for bin_row in range(row - ring, row + ring + 1):
                    if max(abs(bin_column - column), abs(bin_row - row)) != ring:
                        continue
                    for centre_x, centre_y, cluster in self.bins.get((bin_column, bin_row), ()):
                        found.append((abs(x - centre_x) + abs(y - centre_y), cluster))

            # centres outside these rings lie more than ring * size away
            found.sort()
            if len(found) >= count and found[count - 1][0] <= ring * self.size:
                break
            ring += 1
        return found[:count]


def clusters_of(components, mix):
    clusters = defaultdict(dict)
    strangers = []
    for name in components:
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if match and match.group(2) in mix:
            clusters[int(match.group(1))][match.group(2)] = name
        else:
            strangers.append(name)
    return clusters, sorted(strangers)


def cluster_centres(clusters, complete, components, masters, units):
    centres = {}
    for number in complete:
        boxes = [box(components[name], masters, units) for name in clusters[number].values()]
        centres[number] = ((min(edge[0] for edge in boxes) + max(edge[2] for edge in boxes)) // 2,
                           (min(edge[1] for edge in boxes) + max(edge[3] for edge in boxes)) // 2)
    return centres


def covered_cells(components, masters, units):
    """Centres of the standard cells that the clusters must cover, and the masters without a size."""
    cells = {}
    unknown = set()
    for name, component in components.items():
        master = component[0]
        if is_physical(master) or is_macro(master) or name.startswith("spare_"):
            continue
        if master not in masters:
            unknown.add(master)
            continue
        left, bottom, right, top = box(component, masters, units)
        cells[name] = ((left + right) // 2, (bottom + top) // 2)
    return cells, sorted(unknown)


def examples(items, count=3):
    items = list(items)
    shown = ", ".join(str(item) for item in items[:count])
    return shown + (f" and {len(items) - count} more" if len(items) > count else "")


def check_complete(spare, mix):
    clusters, strangers = clusters_of(spare["components"], mix)
    partial = []
    complete = []
    for number in sorted(clusters):
        members = clusters[number]
        faults = [f"no {role}" for role in mix if role not in members]
        for role, name in sorted(members.items()):
            master, _, _, _, status = spare["components"][name]
            if master != mix[role][0]:
                faults.append(f"{role} is {master}")
            if status not in ("PLACED", "FIXED"):
                faults.append(f"{role} is {status}")
        if faults:
            partial.append(f"spare_{number} {' '.join(faults)}")
        else:
            complete.append(number)
    cells = sum(len(members) for members in clusters.values())
    problems = []
    if not clusters:
        problems.append("no spare cluster found")
    if partial:
        problems.append(f"partial clusters: {len(partial)} ({examples(partial)})")
    if strangers:
        problems.append(f"spare cells outside the naming scheme: {len(strangers)} ({examples(strangers)})")
    text = f"{len(clusters)} clusters of {len(mix)} roles, {cells} cells"
    return problems, text, clusters, complete


def check_ties(spare, nets, mix, masters, clusters):
    if not clusters:
        return ["cannot run: no spare cluster found"], ""
    where = defaultdict(list)
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance.startswith("spare_"):
                where[instance, pin].append(net)
    untied = []
    loaded = []
    floating = []
    tie_faults = []
    tied = 0
    outputs = 0
    for number in sorted(clusters):
        members = clusters[number]
        expected = {"hi": set(), "lo": set()}
        for role, name in members.items():
            _, high, low = mix[role]
            for level, pins in (("hi", high), ("lo", low)):
                for pin in pins:
                    expected[level].add((name, pin))
                    on = where.get((name, pin), [])
                    if on == [f"spare_{number}_{level}"]:
                        tied += 1
                    else:
                        untied.append(f"{name} {pin} on {' '.join(on) or 'no net'}")
            if role in TIES:
                level, pin = TIES[role]
                expected[level].add((name, pin))
                continue
            directions = masters.get(spare["components"][name][0], (None, None, {}))[2]
            for pin, direction in sorted(directions.items()):
                if direction == "INPUT" and pin not in high + low:
                    floating.append(f"{name} {pin}")
                if direction != "OUTPUT":
                    continue
                outputs += 1
                for net in where.get((name, pin), []):
                    others = [pair for pair in nets[net] if pair != (name, pin)]
                    if others:
                        loaded.append(f"{name} {pin} loads {net} ({examples(' '.join(pair) for pair in others)})")
        for level in ("hi", "lo"):
            net = f"spare_{number}_{level}"
            if net not in nets:
                tie_faults.append(f"no net {net}")
                continue
            actual = set(nets[net])
            driver = (f"spare_{number}_tie{level}", TIES[f"tie{level}"][1])
            if driver not in actual:
                tie_faults.append(f"{net} not driven by {driver[0]}")
            extra = sorted(actual - expected[level])
            if extra:
                tie_faults.append(f"{net} also on {examples(' '.join(pair) for pair in extra)}")
    problems = []
    for label, items in (("spare inputs not on their tie net", untied), ("spare outputs loaded", loaded),
                         ("spare inputs left out of the mix", floating), ("tie net faults", tie_faults)):
        if items:
            problems.append(f"{label}: {len(items)} ({examples(items)})")
    text = f"{tied} inputs on {2 * len(clusters)} tie nets, {outputs - len(loaded)} outputs unloaded"
    return problems, text


def check_pitch(spare, masters, units, clusters, complete, pitch):
    if not complete:
        return ["cannot run: no complete cluster"], ""
    centres = cluster_centres(clusters, complete, spare["components"], masters, units)
    cells, unknown = covered_cells(spare["components"], masters, units)
    if unknown:
        return [f"cannot run: no size for {examples(unknown)}"], ""
    if not cells:
        return ["cannot run: no standard cell to cover"], ""
    grid = Grid(centres, round(pitch * units))
    worst = (-1, None, None)
    beyond = 0
    for name, (x, y) in cells.items():
        distance, cluster = grid.nearest(x, y)[0]
        if distance > pitch * units:
            beyond += 1
        if distance > worst[0]:
            worst = (distance, name, cluster)
    distance, name, cluster = worst
    text = (f"worst {distance / units:.2f} um at {name} ({spare['components'][name][0]}) from spare_{cluster}, "
            f"{len(cells)} cells against {len(centres)} clusters, limit {pitch:g} um")
    problems = [f"cells beyond {pitch:g} um of a complete cluster: {beyond}"] if beyond else []
    return problems, text


def check_start(start, spare, start_rows, spare_rows, start_nets, spare_nets, mix):
    problems = []
    changed = [key for key in ("die", "pins") if start[key] != spare[key]] + (["rows"] if start_rows != spare_rows else [])
    if changed:
        problems.append(f"{' and '.join(changed)} changed")

    # cells
    before, after = start["components"], spare["components"]
    removed, resized, moved, turned, status = [], [], [], [], []
    for name, old in before.items():
        if is_fill(old[0]):
            continue
        new = after.get(name)
        if new is None:
            removed.append(name)
            continue
        if new[0] != old[0]:
            resized.append(f"{name} {old[0]} -> {new[0]}")
        if new[1:3] != old[1:3]:
            moved.append(name)
        if new[3] != old[3]:
            turned.append(name)
        if new[4] != old[4]:
            status.append(name)
    spares, strangers = clusters_of(after, mix)
    spare_cells = {name for members in spares.values() for name in members.values()}
    added = []
    fill_added = 0
    for name, new in after.items():
        old = before.get(name)
        if is_fill(new[0]):
            if old != new:
                fill_added += 1
        elif old is None or is_fill(old[0]):
            if name not in spare_cells:
                added.append(name)
    fill_removed = sum(1 for name, old in before.items() if is_fill(old[0]) and after.get(name) != old)
    for label, items in (("removed", removed), ("resized", resized), ("moved", moved), ("re-oriented", turned),
                         ("changed in status", status), ("added beside the spares", added)):
        if items:
            problems.append(f"cells {label}: {len(items)} ({examples(items)})")

    # connections without fill
    fill = {name for design in (before, after) for name, component in design.items() if is_fill(component[0])}
    rewired = []
    for net, pins in start_nets.items():
        old = {pair for pair in pins if pair[0] not in fill}
        new = {pair for pair in spare_nets.get(net, ()) if pair[0] not in fill}
        if old != new:
            rewired.append(net)
    foreign = [net for net in spare_nets if net not in start_nets
               and any(instance not in spare_cells and instance not in fill for instance, _ in spare_nets[net])]
    if rewired:
        problems.append(f"start nets rewired: {len(rewired)} ({examples(rewired)})")
    if foreign:
        problems.append(f"new nets on other than spare cells: {len(foreign)} ({examples(foreign)})")
    kept = sum(1 for old in before.values() if not is_fill(old[0]))
    text = (f"{len(spare_cells)} spare cells added, {fill_removed} fill removed, {fill_added} fill added, "
            f"{kept} cells and {len(start_nets)} nets compared with the start")
    return problems, text


def spare_area(start, spare, masters, mix):
    clusters, _ = clusters_of(spare["components"], mix)
    names = [name for members in clusters.values() for name in members.values()]
    area = sum(masters[spare["components"][name][0]][0] * masters[spare["components"][name][0]][1]
               for name in names if spare["components"][name][0] in masters)
    standard = sum(1 for master, *_ in start["components"].values() if not is_physical(master) and not is_macro(master))
    share = 100 * len(names) / standard if standard else 0
    return f"{len(names)} spare cells, {area:.2f} um^2, {share:.2f} % of the start's {standard} standard cells"


def load(errors, label, function, *arguments):
    try:
        return function(*arguments)
    except (SystemExit, OSError, ValueError, IndexError) as error:
        errors[label] = str(error)
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF before the spare cells")
    parser.add_argument("--spare", required=True, help="DEF with the spare cells")
    parser.add_argument("--mix", required=True, help="roles, masters and ties of a cluster")
    parser.add_argument("--lef", action="append", required=True, help="standard-cell LEF, repeatable")
    parser.add_argument("--pitch", type=float, default=20, help="reach of a cluster in um, Manhattan")
    args = parser.parse_args()

    errors = {}
    mix = load(errors, "mix", read_mix, args.mix)
    masters = load(errors, "lef", read_lef, args.lef)
    units = load(errors, "spare", read_units, args.spare)
    spare = load(errors, "spare", read_def, args.spare) if units else None
    spare_nets = load(errors, "spare nets", read_nets, args.spare) if spare else None
    start = load(errors, "start", read_def, args.start)
    start_nets = load(errors, "start nets", read_nets, args.start) if start else None
    spare_rows = load(errors, "spare", read_rows, args.spare) if spare else None
    start_rows = load(errors, "start", read_rows, args.start) if start else None
    needs = {"complete": ("mix", "spare"), "ties": ("mix", "lef", "spare", "spare nets"),
             "pitch": ("mix", "lef", "spare"), "start": ("mix", "spare", "spare nets", "start", "start nets")}

    failed = []
    clusters, complete = {}, []
    for check, inputs in needs.items():
        missing = [errors[label] for label in inputs if label in errors]
        if missing:
            problems, text = [f"cannot run: {'; '.join(dict.fromkeys(missing))}"], ""
        elif check == "complete":
            problems, text, clusters, complete = check_complete(spare, mix)
        elif check == "ties":
            problems, text = check_ties(spare, spare_nets, mix, masters, clusters)
        elif check == "pitch":
            problems, text = check_pitch(spare, masters, units, clusters, complete, args.pitch)
        else:
            problems, text = check_start(start, spare, start_rows, spare_rows, start_nets, spare_nets, mix)
        if problems:
            failed.append(check)
            print(f"check-spare {check}: FAIL {'; '.join(problems)}" + (f"; {text}" if text else ""))
        else:
            print(f"check-spare {check}: PASS {text}")
    if not errors:
        print(f"check-spare area: {spare_area(start, spare, masters, mix)}")
    if failed:
        print(f"check-spare: {len(failed)} of {len(needs)} checks failed: {' '.join(failed)}")
        return 1
    print(f"check-spare: all {len(needs)} checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
