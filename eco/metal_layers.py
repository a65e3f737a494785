#!/usr/bin/env python3
"""Count the wire and via pieces that differ between two DEFs, layer by layer."""
import argparse
import collections
import re
import sys

from def_reader import statements

PIECE = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+)((?:\s+\([^)]*\))+)(?:\s+RECT\s+\(([^)]*)\))?"
                   r"(?:\s+(VIA\w+|V\d\w*))?")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def paths(statement):
    """Each wire path of a net: its layer, its points with repeated coordinates resolved, and its
    patch and via, if any."""
    for match in PIECE.finditer(statement):
        layer, points, patch, via = match.groups()
        x = y = None
        coordinates = []
        for px, py in POINT.findall(points):
            x = x if px == "*" else px
            y = y if py == "*" else py
            coordinates.append((x, y))
        yield layer, coordinates, patch, via


def pieces(path, section):
    """Wire segments and vias of every net, as (layer, net, shape)."""
    found = collections.Counter()
    for statement in statements(path, section):
        name = statement.split()[1]
        for layer, coordinates, patch, via in paths(statement):
            if len(coordinates) > 1:
                found[(layer, name, tuple(coordinates))] += 1
            if patch:
                found[(layer, name, (coordinates[0], tuple(patch.split())))] += 1
            if via:
                top = re.match(r"VIA(\d)(\d)", via)
                cut = f"V{top.group(1)}" if top else via
                found[(cut, name, (via, coordinates[-1]))] += 1
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--keep", default="", help="layers that must not change, comma separated")
    args = parser.parse_args()

    before = pieces(args.start, "NETS") + pieces(args.start, "SPECIALNETS")
    after = pieces(args.changed, "NETS") + pieces(args.changed, "SPECIALNETS")
    removed = before - after
    added = after - before
    layers = sorted({key[0] for key in before} | {key[0] for key in after},
                    key=lambda name: (name[0] != "M", int(re.sub(r"\D", "", name) or 0), name))
    changed = []
    print(f"{'layer':8}{'pieces':>10}{'removed':>10}{'added':>10}{'nets':>8}")
    for layer in layers:
        count = sum(value for key, value in after.items() if key[0] == layer)
        gone = sum(value for key, value in removed.items() if key[0] == layer)
        new = sum(value for key, value in added.items() if key[0] == layer)
        nets = len({key[1] for key in list(removed) + list(added) if key[0] == layer})
        print(f"{layer:8}{count:>10}{gone:>10}{new:>10}{nets:>8}")
        if gone or new:
            changed.append(layer)
    print(f"layers changed: {', '.join(changed) if changed else 'none'}")
    kept = [layer for layer in args.keep.split(",") if layer]
    broken = [layer for layer in kept if layer in changed]
    if broken:
        sys.exit(f"layers that must not change did: {', '.join(broken)}")


if __name__ == "__main__":
    main()
