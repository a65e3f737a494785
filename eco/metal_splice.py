#!/usr/bin/env python3
"""Put the routes of the nets that the metal change touched into its connected DEF."""
import argparse
import re
import sys

from spare_splice import layers, nets_section


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--connected", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--touched", required=True, help="nets whose pins changed")
    parser.add_argument("--top-level", type=int, required=True, help="highest metal that a route may use")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    head, order, connected, tail = nets_section(args.connected)
    _, _, routed, _ = nets_section(args.routed)
    touched = [name for name in open(args.touched).read().split() if name]
    if not touched:
        sys.exit("no touched nets")

    failures = []
    taken = {}
    used = set()
    for name in touched:
        statement = routed.get(name)
        if name not in connected:
            failures.append(f"{name} is not in the connected DEF")
        elif any("ROUTED" in line for line in connected[name]):
            failures.append(f"{name} still has wires in the connected DEF")
        elif statement is None or not any("ROUTED" in line for line in statement):
            failures.append(f"{name} is not routed")
        else:
            taken[name] = statement
            for layer in layers(statement):
                used.add(layer)
                level = re.match(r"M(\d+)$", layer) or re.match(r"VIA(\d)(\d)", layer) or re.match(r"V(\d+)$", layer)
                if level is None:
                    failures.append(f"{name}: layer or via {layer} not read")
                elif int(level.groups()[-1]) > args.top_level:
                    failures.append(f"{name} uses {layer}")
    if failures:
        for failure in failures[:20]:
            print(f"metal splice: {failure}")
        sys.exit(f"metal splice: {len(failures)} faults")

    with open(args.out, "w") as out:
        out.writelines(head)
        out.write(f"NETS {len(order)} ;\n")
        for name in order:
            out.writelines(taken.get(name, connected[name]))
        out.writelines(tail)
    print(f"metal splice: {len(taken)} nets routed on {', '.join(sorted(used))}")


if __name__ == "__main__":
    main()
