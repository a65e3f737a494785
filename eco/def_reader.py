"""Read the parts of a DEF that the ECO checks compare."""

import re


def statements(path, section):
    """Yield each statement of a DEF section, its lines joined, up to its semicolon."""
    inside = False
    pending = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not inside:
                if stripped.startswith(section + " ") and stripped.endswith(";"):
                    inside = True
                continue
            if stripped.startswith("END " + section):
                return
            pending.append(stripped)
            if stripped.endswith(";"):
                yield " ".join(pending)
                pending = []
    if not inside:
        raise SystemExit(f"{path}: no {section} section")
    raise SystemExit(f"{path}: {section} section has no end")


def read_def(path):
    design = {"die": None, "rows": [], "components": {}, "pins": {}}
    with open(path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                design["die"] = tuple(int(value) for value in re.findall(r"-?\d+", line))
            elif line.startswith("ROW "):
                fields = line.split()
                design["rows"].append((fields[1], fields[3], fields[4], fields[5]))
            elif line.startswith("COMPONENTS"):
                break
    if design["die"] is None:
        raise SystemExit(f"{path}: no DIEAREA")
    for statement in statements(path, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if match is None or place is None:
            raise SystemExit(f"{path}: component not read: {statement[:80]}")
        design["components"][match.group(1)] = (match.group(2), int(place.group(2)), int(place.group(3)),
                                                 place.group(4), place.group(1))
    for statement in statements(path, "PINS"):
        match = re.match(r"- (\S+)", statement)
        if match is None:
            raise SystemExit(f"{path}: pin not read: {statement[:80]}")
        shapes = tuple(re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement))
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        design["pins"][match.group(1)] = (shapes, place.groups() if place else None)
    return design


def is_physical(master):
    return re.match(r"(TAPCELL|FILLER|DECAP)", master) is not None


def is_macro(master):
    return master.startswith("fakeram")


def is_fill(master):
    return re.match(r"(FILLER|DECAP)", master) is not None


CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_nets(path):
    """Map each net of the NETS section to its (instance, pin) pairs; a port is ("PIN", name)."""
    nets = {}
    pins = None
    inside = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not inside:
                if stripped.startswith("NETS ") and stripped.endswith(";"):
                    inside = True
                continue
            if stripped.startswith("END NETS"):
                return nets
            if stripped.startswith("- "):
                fields = stripped.split(None, 2)
                if len(fields) < 2 or fields[1] in nets:
                    raise SystemExit(f"{path}: net not read: {stripped[:80]}")
                pins = nets[fields[1]] = []
                text = fields[2] if len(fields) > 2 else ""
            elif pins is not None:
                text = stripped
            else:
                continue

            # connections end where the first property or the semicolon begins
            end = min((index for index in (text.find("+"), text.find(";")) if index >= 0), default=None)
            head = text if end is None else text[:end]
            found = CONNECTION.findall(head)
            if CONNECTION.sub("", head).strip():
                raise SystemExit(f"{path}: net connection not read: {stripped[:80]}")
            pins.extend(found)
            if end is not None:
                pins = None
    if not inside:
        raise SystemExit(f"{path}: no NETS section")
    raise SystemExit(f"{path}: NETS section has no end")
