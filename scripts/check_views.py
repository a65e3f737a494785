import argparse
import fnmatch
import math
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor

import klayout.db as kdb

UNIT = 0.00025
CLOCKS = ("clk", "reg_clk")
SIDE_RULES = [
    ("dbk_*", "left", "upper half"),
    ("src_*", "left", "lower half"),
    ("res_*", "bottom", "right part"),
    ("axil_*", "bottom", "right part"),
    ("clk", "bottom", "part under the lanes"),
    ("reg_clk", "bottom", "part under the lanes"),
    ("rst_n", "bottom", "part under the lanes"),
    ("reg_rst_n", "bottom", "part under the lanes"),
    ("scan_*", "right", "lower part"),
]
RECTANGLE_SIDE_RULES = [
    ("src_*", "bottom", "part under the source columns"),
    ("dbk_*", "bottom", "part under the deblocked columns"),
    ("clk", "bottom", "part right of the pixel columns"),
    ("reg_clk", "bottom", "part right of the pixel columns"),
    ("rst_n", "bottom", "part right of the pixel columns"),
    ("reg_rst_n", "bottom", "part right of the pixel columns"),
    ("res_*", "right", "part below the error memories"),
    ("axil_*", "right", "part below the error memories"),
    ("scan_*", "right", "part below the error memories"),
]
# the memory stacks stand as high as whole steps of this size from the core's bottom edge allow
STACK_STEP = 2.16

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def passed(message):
    print(f"ok   {message}")


def note(message):
    print(f"note {message}")


def fail_each(messages, prefix, more):
    for message in messages[:10]:
        fail(f"{prefix}{message}")
    if len(messages) > 10:
        fail(more.format(count=len(messages) - 10))


def listed(names, limit=5):
    names = sorted(names)
    text = ", ".join(names[:limit])
    if len(names) > limit:
        text += f" and {len(names) - limit} more"
    return text


def units(value):
    return int(round(float(value) / UNIT))


def area(region):
    return region.area() * UNIT * UNIT


def box_text(box):
    return " ".join(f"{value * UNIT:.3f}" for value in (box.left, box.bottom, box.right, box.top))


def read_settings(paths):
    """Settings of one config file or several, a later file overriding an earlier one."""
    settings = {}
    for path in [paths] if isinstance(paths, str) else paths:
        for line in open(path):
            match = re.match(r"^export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def macro_size(lefs, name):
    for path in lefs.split():
        text = open(path).read()
        match = re.search(rf"^\s*MACRO\s+{re.escape(name)}\s*$(.*?)^\s*END\s+{re.escape(name)}\s*$", text, flags=re.M | re.S)
        if match:
            size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", match.group(1), flags=re.M)
            if not size:
                raise ValueError(f"macro {name} in {path} has no SIZE")
            return float(size.group(1)), float(size.group(2))
    raise ValueError(f"no macro {name} in the kit's LEF")


def rtl_ports(path, top):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    start = re.search(rf"\bmodule\s+{top}\b", text)
    if not start:
        raise ValueError(f"no module {top} in {path}")
    header = text[start.end():]
    header = header[:header.index(");")]
    if "#(" in header:
        header = header[header.index(")", header.index("#(")) + 1:]
    header = header[header.index("(") + 1:]
    ports = {}
    direction = None
    bits = None
    for item in header.split(","):
        match = re.fullmatch(r"\s*(?:(input|output|inout)\s+)?(?:(?:wire|logic|reg)\s+)?(?:signed\s+)?(\[[^\]]*\])?\s*(\w+)\s*", item)
        if not match:
            raise ValueError(f"port declaration '{item.strip()}' of {path} is not understood")
        if match.group(1):
            direction = match.group(1)
            bits = None
            if match.group(2):
                bounds = re.fullmatch(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", match.group(2))
                if not bounds:
                    raise ValueError(f"width {match.group(2)} of {match.group(3)} is not a number")
                low, high = sorted(int(value) for value in bounds.groups())
                bits = range(low, high + 1)
        if direction is None:
            raise ValueError(f"port {match.group(3)} has no direction")
        name = match.group(3)
        if bits is None:
            ports[name] = direction
        else:
            for bit in bits:
                ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise ValueError(f"module {top} has no ports")
    return ports


def run_session(args, corner, libs, first, work):
    dump = os.path.join(work, f"session_{corner}.txt")
    log = os.path.join(work, f"session_{corner}.log")
    if os.path.exists(dump):
        os.remove(dump)
    sdcs = " ".join(f"{mode} {os.path.join(args.views, f'{args.top}_{mode}_{corner}.sdc')}" for mode in args.modes) if first else ""
    env = dict(os.environ, CHECK_VIEWS=args.views, CHECK_TOP=args.top, CHECK_CORNER=corner, CHECK_DUMP=dump,
               CHECK_KIT_LEFS=args.lefs, CHECK_KIT_LIBS=libs, CHECK_LEF_DUMP="1" if first else "0",
               CHECK_SITE=args.site, CHECK_MEMORY=args.memory, CHECK_SDCS=sdcs)
    command = shlex.split(args.pnr) + [args.tcl]
    try:
        with open(log, "w") as out:
            status = subprocess.run(command, env=env, stdout=out, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"the timer session of corner {corner} ran past {args.timeout} s, log {log}")
        return None
    except OSError as error:
        fail(f"the timer session of corner {corner} did not start: {error}")
        return None
    lines = open(dump).read().splitlines() if os.path.exists(dump) else []
    if status != 0 or not lines or lines[-1] != "end":
        tail = open(log).read().strip().splitlines()[-3:]
        fail(f"the timer session of corner {corner} stopped (exit {status}), log {log}: {' | '.join(tail)}")
        return None
    messages = {}
    for line in open(log):
        match = re.match(r"\[ERROR (\S+)\] (.*)", line)
        if match:
            messages.setdefault(match.group(1), match.group(2).strip())
    fields = [line.split() for line in lines]
    for entry in fields:
        if entry[0] == "error" and len(entry) == 3 and entry[2] in messages:
            entry.append(messages[entry[2]])
    return fields


def compare_ports(view, expected, found):
    missing = set(expected) - set(found)
    extra = set(found) - set(expected)
    turned = [name for name in set(expected) & set(found) if expected[name] != found[name]]
    if missing:
        fail(f"{view} lacks {len(missing)} ports of the RTL: {listed(missing)}")
    if extra:
        fail(f"{view} has {len(extra)} ports that the RTL lacks: {listed(extra)}")
    if turned:
        fail(f"{view} gives {len(turned)} ports another direction than the RTL: {listed(turned)}")
    return not (missing or extra or turned)


def run_sdc_session(args, role, mode, corner, sdc, libs):
    name = f"{role}_{mode}_{corner}"
    dump = os.path.join(args.work, f"sdc_{name}.txt")
    log = os.path.join(args.work, f"sdc_{name}.log")
    if os.path.exists(dump):
        os.remove(dump)
    env = dict(os.environ, CHECK_DUMP=dump, CHECK_LIBS=libs, CHECK_NETLIST=os.path.join(args.views, f"{args.top}.v"),
               CHECK_TOP=args.top, CHECK_SPEF=os.path.join(args.views, f"{args.top}_{corner}.spef"),
               CHECK_ROLE=role, CHECK_SDC=sdc)
    try:
        with open(log, "w") as out:
            status = subprocess.run(shlex.split(args.sta) + [args.sdc_tcl], env=env, stdout=out,
                                    stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        return f"ran past {args.timeout} s, log {log}", None
    except OSError as error:
        return f"did not start: {error}", None
    lines = open(dump).read().splitlines() if os.path.exists(dump) else []
    if status != 0 or not lines or lines[-1] != "end":
        tail = open(log).read().strip().splitlines()[-3:]
        return f"stopped (exit {status}), log {log}: {' | '.join(tail)}", None
    return None, [(line.split(" ", 1) + [""])[:2] for line in lines[:-1]]


def read_sdc_dump(entries):
    found = {"error": [], "unparsed": [], "undelayed": [], "unconnected": [], "slack": {}}
    for kind, text in entries:
        fields = text.split()
        if kind == "slack" and len(fields) == 5:
            name, setup, hold, delayed, connected = fields
            found["slack"][name] = (float(setup), float(hold))
            if delayed == "0":
                found["undelayed"].append(name)
            if connected == "0":
                found["unconnected"].append(name)
        elif kind == "error":
            found["error"].append(text)
        else:
            found["unparsed"].append(f"{kind} {text}")
    return found


def check_sdc_views(args, corners, ports):
    """Each SDC view in a plain timer session of its own, against the mode's constraints."""
    libs = dict(args.libs)
    references = dict(args.reference)
    jobs = {}
    with ThreadPoolExecutor(max_workers=args.sta_jobs) as pool:
        for mode in args.modes:
            for corner in corners:
                view = os.path.join(args.views, f"{args.top}_{mode}_{corner}.sdc")
                if os.path.isfile(view):
                    jobs[("view", mode, corner)] = pool.submit(run_sdc_session, args, "view", mode, corner, view, libs[corner])
                if corner in args.compare:
                    jobs[("reference", mode, corner)] = pool.submit(run_sdc_session, args, "reference", mode, corner,
                                                                    references[mode], libs[corner])
    results = {key: job.result() for key, job in jobs.items()}
    clocks = set(CLOCKS)
    for mode in args.modes:
        for corner in corners:
            name = f"{args.top}_{mode}_{corner}.sdc"
            path = os.path.join(args.views, name)
            if not os.path.isfile(path):
                continue
            figures = [line for line in open(path) if re.match(r"^set_(input|output)_delay\b", line)]
            loose = [line.strip() for line in figures
                     if not re.match(r"^set_(input|output)_delay -clock \S+ -(max|min) -?[0-9.]+ \S", line)]
            if loose:
                fail(f"{name} gives {len(loose)} port delays that are not figures against a clock: {loose[0]}")
            problem, entries = results[("view", mode, corner)]
            if problem:
                fail(f"the timer session of {name} {problem}")
                continue
            view = read_sdc_dump(entries)
            if view["error"]:
                fail(f"{name} does not read in a plain timer session: {view['error'][0]}")
                continue
            if view["unparsed"]:
                fail(f"{name}: {len(view['unparsed'])} lines of the timer session were not understood: {view['unparsed'][0]}")
                continue
            undelayed = sorted(set(view["undelayed"]) - clocks)
            if undelayed:
                fail(f"{name} leaves {len(undelayed)} ports without their delay: {listed(undelayed)}")
            unread = sorted(set(ports) - set(view["slack"]))
            if unread:
                fail(f"{name}: the timer gave no slack for {len(unread)} ports: {listed(unread)}")
            if corner not in args.compare:
                if not (undelayed or unread or loose):
                    passed(f"{name} reads alone, every port with its delay")
                continue
            problem, entries = results[("reference", mode, corner)]
            if problem:
                fail(f"the timer session of the {mode} constraints at {corner} {problem}")
                continue
            reference = read_sdc_dump(entries)
            if reference["error"] or reference["unparsed"] or not reference["slack"]:
                fail(f"the {mode} constraints do not read at {corner}: {(reference['error'] + reference['unparsed'] + ['no slack'])[0]}")
                continue
            apart = []
            worst = 0.0
            for port, (setup, hold) in sorted(reference["slack"].items()):
                if port not in view["slack"] or port in view["unconnected"]:
                    continue
                for kind, expected, found in (("setup", setup, view["slack"][port][0]), ("hold", hold, view["slack"][port][1])):
                    if math.isinf(expected) or math.isinf(found):
                        if expected != found:
                            apart.append(f"{port} {kind} {found} against {expected}")
                        continue
                    worst = max(worst, abs(found - expected))
                    if abs(found - expected) > args.slack_tolerance:
                        apart.append(f"{port} {kind} {found:.2f} against {expected:.2f} ps")
            if apart:
                fail_each(apart, f"{name} port slack apart from the {mode} constraints: ",
                          f"{name}: {{count}} more port slacks apart from the {mode} constraints")
            elif not (undelayed or unread or loose):
                passed(f"{name} reads alone, every port with its delay, port slacks within {worst:.3f} ps of the {mode} "
                       f"constraints ({len(view['unconnected'])} unconnected or constant ports aside)")


def side_of(box, width, height):
    sides = set()
    if box.left <= 0:
        sides.add("left")
    if box.right >= width:
        sides.add("right")
    if box.bottom <= 0:
        sides.add("bottom")
    if box.top >= height:
        sides.add("top")
    return sides


def read_layer_map(path):
    text = open(path).read()
    layers = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        layers[name] = (int(layer), int(datatype))
    if not layers:
        raise ValueError(f"no layer map in {path}")
    return layers


def read_kit_layers(path):
    layers = set()
    for line in open(path):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) < 4 or not fields[2].isdigit() or not fields[3].isdigit():
            raise ValueError(f"unread line in {path}: {line.strip()}")
        layers.add((int(fields[2]), int(fields[3])))
    if not layers:
        raise ValueError(f"no layers in {path}")
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--config", nargs="+", required=True)
    parser.add_argument("--pnr", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--libs", nargs=2, action="append", metavar=("CORNER", "FILES"), required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--site", required=True)
    parser.add_argument("--memory", required=True)
    parser.add_argument("--memory-columns", type=int, default=5)
    parser.add_argument("--error-memory", default="fakeram_256x64")
    parser.add_argument("--signal-layers", nargs="+", required=True)
    parser.add_argument("--grid-layers", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--sta", required=True)
    parser.add_argument("--sdc-tcl", required=True)
    parser.add_argument("--reference", nargs=2, action="append", metavar=("MODE", "SDC"), required=True)
    parser.add_argument("--compare", nargs="+", default=["SS", "FF", "TT"])
    parser.add_argument("--slack-tolerance", type=float, default=1.0)
    parser.add_argument("--sta-jobs", type=int, default=6)
    parser.add_argument("--kit-layer-map", required=True)
    args = parser.parse_args()
    args.views = os.path.abspath(args.views)
    os.makedirs(args.work, exist_ok=True)
    corners = [corner for corner, _ in args.libs]
    top = args.top
    print(f"check-views on {args.views}")

    # views present
    expected_files = [f"{top}.lef", f"{top}.v", f"{top}.gds"]
    expected_files += [f"{top}_{corner}.{kind}" for corner in corners for kind in ("lib", "spef")]
    expected_files += [f"{top}_{mode}_{corner}.sdc" for mode in args.modes for corner in corners]
    absent = [name for name in expected_files if not os.path.isfile(os.path.join(args.views, name))
              or os.path.getsize(os.path.join(args.views, name)) == 0]
    if absent:
        fail(f"{len(absent)} views are missing or empty: {listed(absent, 12)}")
    else:
        passed(f"{len(expected_files)} views present")

    settings = read_settings(args.config)
    shape = settings.get("OUTLINE_SHAPE", "notched")
    if shape not in ("notched", "rectangle"):
        raise ValueError(f"outline shape '{shape}' is neither notched nor rectangle")
    ports = rtl_ports(args.rtl, top)
    print(f"     {len(ports)} port bits in the RTL of {top}")

    # timer sessions, one a corner
    sessions = {}
    for index, (corner, libs) in enumerate(args.libs):
        sessions[corner] = run_session(args, corner, libs, index == 0, args.work)
    errors = set()
    for corner, lines in sessions.items():
        for fields in lines or []:
            if fields[0] == "error":
                view = fields[1]
                if view not in ("liberty", "spef") and corner != corners[0]:
                    continue
                key = (view, corner if view in ("liberty", "spef") else "")
                if key not in errors:
                    errors.add(key)
                    files = {"lef": f"{top}.lef", "liberty": f"{top}_{corner}.lib", "netlist": f"{top}.v",
                             "spef": f"{top}_{corner}.spef"}
                    view_file = files.get(view, f"{top}_{view[4:]}_{corners[0]}.sdc")
                    fail(f"{view_file} does not read: {' '.join(fields[2:])}")

    # abstract
    lef_pins = defaultdict(list)
    lef_kinds = {}
    obstructions = defaultdict(kdb.Region)
    width = height = site = memory = None
    first = sessions.get(corners[0]) or []
    for fields in first:
        if fields[0] == "size":
            width, height = units(fields[1]), units(fields[2])
        elif fields[0] == "site":
            site = (float(fields[1]), float(fields[2]))
        elif fields[0] == "memory":
            memory = float(fields[1])
        elif fields[0] == "pin":
            name, direction, kind = fields[1], fields[2].lower(), fields[3]
            lef_kinds[name] = (direction, kind)
            if fields[4] != "none":
                lef_pins[name].append((fields[4], kdb.Box(*(units(value) for value in fields[5:9]))))
        elif fields[0] == "obstruction":
            obstructions[fields[1]].insert(kdb.Box(*(units(value) for value in fields[2:6])))
    lef_read = width is not None and ("lef", "") not in errors
    if not lef_read and ("lef", "") not in errors and first:
        fail(f"the timer found no macro {top} in {top}.lef")
    if first and (site is None or memory is None):
        fail(f"site {args.site} or memory {args.memory} is missing from the kit's LEF")
        lef_read = False

    supplies = {name for name, (_, kind) in lef_kinds.items() if kind in ("POWER", "GROUND")}
    if lef_read:
        signals = {name: direction for name, (direction, kind) in lef_kinds.items() if name not in supplies}
        if compare_ports(f"{top}.lef", ports, signals):
            passed(f"{top}.lef reads, {len(signals)} signal pins as in the RTL")
    for corner, lines in sessions.items():
        found = {fields[1]: fields[2] for fields in lines or [] if fields[0] == "liberty"}
        if lines and ("liberty", corner) not in errors:
            if compare_ports(f"{top}_{corner}.lib", ports, found):
                passed(f"{top}_{corner}.lib reads, {len(found)} pins as in the RTL")
        found = {fields[1]: fields[2] for fields in lines or [] if fields[0] == "port"}
        untimed = [fields[1] for fields in lines or [] if fields[0] == "untimed"]
        if lines and ("netlist", "") not in errors:
            same = corner != corners[0] or compare_ports(f"{top}.v", ports, found)
            if untimed:
                fail(f"{top}.v at {corner}: {len(untimed)} instances have no timing model: {listed(untimed)}")
            elif same and corner == corners[0]:
                passed(f"{top}.v links against the kit's LEF and Liberty and {top}.lef, {len(found)} ports as in the RTL")
        missing = [int(fields[1]) for fields in lines or [] if fields[0] in ("parasitics", "partial")]
        if lines and ("spef", corner) not in errors and ("netlist", "") not in errors:
            unannotated = [fields[1] for fields in lines if fields[0] == "unannotated"]
            if len(missing) != 2:
                fail(f"{top}_{corner}.spef: the annotation report was not read")
            elif sum(missing):
                fail(f"{top}_{corner}.spef leaves {sum(missing)} loaded drivers without parasitics: {listed(unannotated)}")
            else:
                passed(f"{top}_{corner}.spef annotates every loaded net")
    clocks = defaultdict(dict)
    for fields in first:
        if fields[0] == "clock":
            clocks[fields[1]][fields[2]] = fields[4:]
    for mode in args.modes:
        if ("netlist", "") in errors:
            fail(f"{top}_{mode}_{corners[0]}.sdc was not read, since the netlist did not link")
        elif first and (f"sdc_{mode}", "") not in errors:
            wrong = [clock for clock in CLOCKS if clocks[mode].get(clock) != [clock]]
            if wrong:
                fail(f"{top}_{mode}_{corners[0]}.sdc does not create {listed(wrong)} on its own port")
            else:
                passed(f"{top}_{mode}_{corners[0]}.sdc reads, clocks {' and '.join(CLOCKS)} on their ports")
    check_sdc_views(args, corners, ports)

    notch = None
    if not lef_read:
        width = height = None
    else:
        margin = units(settings["OUTLINE_MARGIN"])
        site_width, row_height = site
        lanes_left = units(settings["OUTLINE_MARGIN"]) + units(args.memory_columns * memory + 2 * float(settings["MEMORY_CHANNEL"]))
        core = kdb.Box(margin, margin, width - margin, height - margin)
        if shape == "notched":
            notch_x = math.floor(width * UNIT * (1.0 - float(settings["NOTCH_WIDTH_SHARE"])) / site_width + 0.5) * site_width
            notch_y = math.floor(height * UNIT * (1.0 - float(settings["NOTCH_HEIGHT_SHARE"])) / row_height + 0.5) * row_height
            notch = kdb.Box(units(notch_x), units(notch_y), width, height)
            open_core = kdb.Region(core) - kdb.Region(notch)
            rules = SIDE_RULES
            print(f"     die {width * UNIT:.3f} x {height * UNIT:.3f} um, notch from x {notch_x:.3f} y {notch_y:.3f} um")
        else:
            open_core = kdb.Region(core)
            rules = RECTANGLE_SIDE_RULES
            source_right = units(settings["OUTLINE_MARGIN"]) + units(2 * memory + float(settings["MEMORY_CHANNEL"]))
            _, error_height = macro_size(args.lefs, args.error_memory)
            stack = 2 * error_height + float(settings["MEMORY_SET_GAP"])
            core_height = (core.top - core.bottom) * UNIT
            error_bottom = units(core.bottom * UNIT + math.floor((core_height - stack) / STACK_STEP) * STACK_STEP)
            print(f"     die {width * UNIT:.3f} x {height * UNIT:.3f} um, rectangle, error memories from y {error_bottom * UNIT:.3f} um")

        # pin sides and layers
        layers = {"left": settings["SIDE_PIN_LAYER"], "right": settings["SIDE_PIN_LAYER"], "bottom": settings["BOTTOM_PIN_LAYER"]}
        wrong = []
        for name in sorted(ports):
            shapes = lef_pins.get(name, [])
            if not shapes:
                if name in lef_kinds:
                    wrong.append(f"{name} has no shape")
                continue
            rule = next((rule for rule in rules if fnmatch.fnmatchcase(name, rule[0])), None)
            sides = set.union(*(side_of(box, width, height) for _, box in shapes))
            box = shapes[0][1]
            x, y = box.center().x, box.center().y
            where = f"{name} at {x * UNIT:.3f} {y * UNIT:.3f} um"
            if rule is None:
                wrong.append(f"{name} has no side in the floorplan")
            elif sides != {rule[1]}:
                wrong.append(f"{where} is on the {'/'.join(sorted(sides)) or 'no'} edge, not the {rule[1]}")
            elif any(layer != layers[rule[1]] for layer, _ in shapes):
                wrong.append(f"{where} is on {'/'.join(sorted({layer for layer, _ in shapes}))}, not {layers[rule[1]]}")
            else:
                if shape == "notched":
                    inside = {
                        "upper half": y >= height / 2,
                        "lower half": y < height / 2 if rule[1] == "left" else y < notch.bottom,
                        "right part": x >= notch.left,
                        "part under the lanes": lanes_left < x < notch.left,
                        "lower part": y < notch.bottom,
                    }[rule[2]]
                else:
                    inside = {
                        "part under the source columns": x < source_right,
                        "part under the deblocked columns": source_right <= x < lanes_left,
                        "part right of the pixel columns": x > lanes_left,
                        "part below the error memories": y < error_bottom,
                    }[rule[2]]
                if not inside:
                    wrong.append(f"{where} is not in the {rule[2]} of the {rule[1]} edge")
        if shape == "rectangle":
            for name in sorted(supplies):
                sides = set().union(*(side_of(box, width, height) for _, box in lef_pins.get(name, [])))
                if sides & {"top", "left"}:
                    wrong.append(f"supply pin {name} is on the {'/'.join(sorted(sides & {'top', 'left'}))} edge")
        fail_each(wrong, "pin ", "{count} more pins off their side or layer")
        if not wrong and shape == "notched":
            passed(f"every pin on its edge, {layers['left']} on the left and right, {layers['bottom']} at the bottom")
        elif not wrong:
            passed(f"every pin on its edge, {layers['right']} on the right, {layers['bottom']} at the bottom, none on the top or left")

        # notch and obstructions
        shapes_by_layer = defaultdict(kdb.Region)
        for layer, region in obstructions.items():
            shapes_by_layer[layer] += region
        for name, shapes in lef_pins.items():
            for layer, box in shapes:
                shapes_by_layer[layer].insert(box)
        if notch is not None:
            entering = []
            for layer in sorted(shapes_by_layer):
                inside = shapes_by_layer[layer] & kdb.Region(notch)
                if not inside.is_empty():
                    entering.append(f"{layer} ({area(inside):.1f} um2)")
            if entering:
                fail(f"{top}.lef puts shapes in the notch on {len(entering)} layers: {listed(entering, 12)}")
            else:
                passed(f"{top}.lef leaves the notch free on every layer")
        core_name = "L-shaped" if notch is not None else "rectangular"
        open_layers = []
        for layer in args.signal_layers:
            gaps = open_core - obstructions[layer]
            if not gaps.is_empty():
                largest = max(gaps.merged().each(), key=lambda polygon: polygon.area())
                open_layers.append(f"{layer} {area(gaps):.1f} um2 (largest gap within {box_text(largest.bbox())})")
        if open_layers:
            fail(f"{top}.lef obstructions leave the {core_name} core open on {len(open_layers)} signal layers: {listed(open_layers, 12)}")
        else:
            passed(f"{top}.lef obstructs the {core_name} core on {args.signal_layers[0]} to {args.signal_layers[-1]}")

    # layout
    gds = os.path.join(args.views, f"{top}.gds")
    if os.path.isfile(gds):
        try:
            layout = kdb.Layout()
            layout.read(gds)
        except RuntimeError as error:
            fail(f"{top}.gds does not read: {error}")
            layout = None
        if layout is not None:
            check_layout(args, layout, ports, lef_pins, shapes_by_layer if lef_read else None,
                         width, height, notch, supplies if lef_read else None)

    if failures:
        print(f"check-views: {len(failures)} failures")
        return 1
    print("check-views: all pass")
    return 0


def check_layout(args, layout, ports, lef_pins, lef_shapes, width, height, notch, supplies):
    top = args.top
    layer_map = read_layer_map(args.layer_map)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != top:
        fail(f"{top}.gds has the top cells {listed([cell.name for cell in tops])}, not {top} alone")
        return
    cell = tops[0]
    scale = kdb.ICplxTrans(layout.dbu / UNIT)
    bbox = cell.bbox().transformed(scale)
    if width is not None and (abs(bbox.left) > 4 or abs(bbox.bottom) > 4 or abs(bbox.right - width) > 4 or abs(bbox.top - height) > 4):
        fail(f"{top}.gds spans {box_text(bbox)} um, not the abstract's {width * UNIT:.3f} x {height * UNIT:.3f} um")
    else:
        passed(f"{top}.gds reads, top cell {top} of {box_text(bbox)} um")

    # every layer named by the kit's layer map or the stream map of the flow
    named = read_kit_layers(args.kit_layer_map) | set(layer_map.values())
    used = 0
    unnamed = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if cell.begin_shapes_rec(index).at_end():
            continue
        used += 1
        if (info.layer, info.datatype) not in named:
            shapes = cell.begin_shapes_rec(index)
            count = 0
            while not shapes.at_end():
                count += 1
                shapes.next()
            unnamed[f"{info.layer}/{info.datatype}"] = count
    if unnamed:
        fail(f"{top}.gds has shapes on {len(unnamed)} layers that the kit's layer map does not name: "
             f"{listed([f'{key} ({count} shapes)' for key, count in unnamed.items()], 8)}")
    else:
        passed(f"{top}.gds draws on {used} layers, each named by the kit's layer map")

    def region(name):
        index = layout.find_layer(*layer_map[name])
        if index is None:
            return kdb.Region()
        return kdb.Region(cell.begin_shapes_rec(index)).transformed(scale)

    # pin labels against the abstract
    labels = defaultdict(list)
    for name, (number, datatype) in layer_map.items():
        if not name.endswith(".LABEL"):
            continue
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        for shape in cell.shapes(index).each():
            if shape.is_text():
                point = kdb.Point(round(shape.text.x * layout.dbu / UNIT), round(shape.text.y * layout.dbu / UNIT))
                labels[shape.text.string].append((name.split(".")[0], point))
    wrong = [f"{name} has no label" for name in sorted(ports) if name not in labels]
    if supplies is not None:
        wrong += [f"label {name} names no port" for name in sorted(labels) if name not in ports and name not in supplies]
    for name in sorted(set(ports) & set(labels)):
        shapes = lef_pins.get(name, [])
        if shapes and not any(layer == label_layer and box.enlarged(20, 20).contains(point)
                              for layer, box in shapes for label_layer, point in labels[name]):
            label_layer, point = labels[name][0]
            wrong.append(f"label {name} on {label_layer} at {point.x * UNIT:.3f} {point.y * UNIT:.3f} um is not on its pin in the abstract")
    fail_each(wrong, f"{top}.gds: ", f"{top}.gds: {{count}} more label faults")
    if not wrong:
        passed(f"{top}.gds labels every port" + (" on its pin in the abstract" if lef_pins else ""))
    if lef_shapes is None:
        return
    if notch is not None:
        check_notch(layout, cell, layer_map, scale, notch)

    # grid on the top layers against the abstract
    for layer in args.grid_layers:
        drawn = region(layer)
        if drawn.is_empty():
            fail(f"{top}.gds has no {layer}")
            continue
        uncovered = drawn - lef_shapes[layer]
        if not uncovered.is_empty():
            fail(f"{top}.lef leaves {area(uncovered):.1f} of the {area(drawn):.1f} um2 of the {layer} grid uncovered")
        else:
            passed(f"{top}.lef covers the {area(drawn):.1f} um2 of the {layer} grid")


def check_notch(layout, cell, layer_map, scale, notch):
    """Nothing of the block in the notch."""
    top = cell.name
    inner = kdb.Box(notch.left + 4, notch.bottom + 4, notch.right - 4, notch.top - 4).transformed(scale.inverted())
    metal = {layer_map[name] for name in layer_map if re.match(r"^(M|V)\d", name)}
    outline = {layer_map[name] for name in ("BOUNDARY", "DIEAREA") if name in layer_map}
    found = defaultdict(float)
    other = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = cell.begin_shapes_rec_overlapping(index, inner)
        while not shapes.at_end():
            shape = shapes.shape()
            polygon = kdb.Region(shape.bbox().transformed(shapes.trans())) & kdb.Region(inner)
            if not polygon.is_empty() or shape.is_text():
                if shapes.cell_index() != cell.cell_index():
                    found[f"cell {layout.cell(shapes.cell_index()).name}"] += 1
                elif (info.layer, info.datatype) in metal:
                    found[f"layer {info.layer}/{info.datatype}"] += 1
                elif (info.layer, info.datatype) not in outline:
                    other.add(f"{info.layer}/{info.datatype}")
            shapes.next()
    if found:
        fail(f"{top}.gds has shapes in the notch: {listed([f'{key} ({count:.0f})' for key, count in found.items()], 8)}")
    else:
        passed(f"{top}.gds has no cell, metal or via in the notch")
    for layer in sorted(other):
        note(f"{top}.gds covers the notch on layer {layer}, which the kit's layer map does not name as metal or via")


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"FAIL check-views stopped: {type(error).__name__}: {error}")
        status = 1
    sys.exit(status)
