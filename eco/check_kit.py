#!/usr/bin/env python3
"""Compare the updated layer RC and extraction rules with the kit's."""

import argparse
import math
import re
import sys
from pathlib import Path

SCALE = 1.10
NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?")


def tokens(line):
    return line.split()


def compare(kind, expected_scaled, kit_line, new_line, where, faults):
    kit_fields = tokens(kit_line)
    new_fields = tokens(new_line)
    if len(kit_fields) != len(new_fields):
        faults.append(f"{where}: {len(new_fields)} fields, the kit has {len(kit_fields)}")
        return 0
    scaled = 0
    for index, (kit_field, new_field) in enumerate(zip(kit_fields, new_fields)):
        numeric = NUMBER.fullmatch(kit_field) is not None
        if not numeric:
            if kit_field != new_field:
                faults.append(f"{where}: '{new_field}' in place of '{kit_field}'")
            continue
        if NUMBER.fullmatch(new_field) is None:
            faults.append(f"{where}: '{new_field}' is not a number")
            continue
        kit_value = float(kit_field)
        new_value = float(new_field)
        factor = SCALE if index in expected_scaled else 1.0
        if not math.isclose(new_value, kit_value * factor, rel_tol=1e-9, abs_tol=0.0):
            faults.append(f"{where}: field {index + 1} is {new_field}, expected {kit_value * factor!r} "
                          f"({factor:.2f} times the kit's {kit_field})")
        elif factor != 1.0:
            scaled += 1
    return scaled


def paired_lines(kit, new, faults):
    kit_lines = kit.read_text().splitlines()
    new_lines = new.read_text().splitlines()
    if len(kit_lines) != len(new_lines):
        faults.append(f"{new}: {len(new_lines)} lines, the kit's has {len(kit_lines)}")
        return []
    return list(zip(kit_lines, new_lines))


def check_layer_rc(kit, new, faults):
    scaled = 0
    for number, (kit_line, new_line) in enumerate(paired_lines(kit, new, faults), 1):
        fields = tokens(kit_line)
        expected = set()
        layer = re.match(r"\s*set_layer_rc\s+-layer\s+M(\d+)\s", kit_line)
        wire = re.match(r"\s*set_wire_rc\s+-(signal|clock)\s", kit_line)
        if (layer and 1 <= int(layer.group(1)) <= 7) or wire:
            if "-capacitance" not in fields:
                faults.append(f"{kit}:{number}: no -capacitance to scale")
            else:
                expected.add(fields.index("-capacitance") + 1)
        scaled += compare("rc", expected, kit_line, new_line, f"{new.name}:{number}", faults)
    return scaled


def check_rules(kit, new, faults):
    scaled = 0
    layer = None
    kind = None
    for number, (kit_line, new_line) in enumerate(paired_lines(kit, new, faults), 1):
        header = re.match(r"Metal (\d+) (\w+)", kit_line)
        if header:
            layer = int(header.group(1))
            kind = header.group(2)
        fields = tokens(kit_line)
        expected = set()
        if (len(fields) == 4 and all(NUMBER.fullmatch(field) for field in fields)
                and layer is not None and 1 <= layer <= 7 and kind != "RESOVER"):
            expected = {1, 2}
        scaled += compare("rules", expected, kit_line, new_line, f"{new.name}:{number}", faults)
    return scaled


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--updated", type=Path, required=True)
    args = parser.parse_args()

    faults = []
    for name in ("setRC.tcl", "rcx_patterns.rules"):
        for folder in (args.platform, args.updated):
            if not (folder / name).is_file():
                faults.append(f"{folder / name} is missing")
    if faults:
        print("\n".join(faults))
        print("check-kit: FAIL")
        return 1

    rc_scaled = check_layer_rc(args.platform / "setRC.tcl", args.updated / "setRC.tcl", faults)
    rules_scaled = check_rules(args.platform / "rcx_patterns.rules", args.updated / "rcx_patterns.rules", faults)
    if rc_scaled == 0 or rules_scaled == 0:
        faults.append(f"nothing was scaled ({rc_scaled} layer RC values, {rules_scaled} rule values)")
    for fault in faults[:20]:
        print(fault)
    if len(faults) > 20:
        print(f"... {len(faults) - 20} more")
    print(f"check-kit: {rc_scaled} layer RC and {rules_scaled} rule capacitances at {SCALE:.2f} times the kit's, "
          f"{len(faults)} faults: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
