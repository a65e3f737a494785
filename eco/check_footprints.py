import argparse
import re
import sys


def read_macros(path, flavor):
    """Macro name without its flavor suffix -> its LEF text with the flavor taken out.

    The flavor's own threshold implant (RVTN and RVTP for R, and so on) is the one shape
    that may differ, so its layer name is replaced by a common one."""
    suffix = f"_ASAP7_75t_{flavor}"
    implant = re.compile(rf"^LAYER {flavor}VT([NP]) ;$")
    macros = {}
    for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1\s*$", open(path).read(), re.S | re.M):
        name, body = match.group(1), match.group(2)
        if not name.endswith(suffix):
            raise ValueError(f"{path}: macro {name} does not end in {suffix}")
        base = name[: -len(suffix)]
        lines = [implant.sub(r"LAYER implant_\1 ;", " ".join(line.replace(name, base).split())) for line in body.splitlines()]
        macros[base] = [line for line in lines if line]
    if not macros:
        raise ValueError(f"no macros in {path}")
    return macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs=2, action="append", metavar=("FLAVOR", "LEF"), required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    libraries = {flavor: read_macros(path, flavor) for flavor, path in args.lef}
    flavors = [flavor for flavor, _ in args.lef]
    names = sorted(set().union(*(set(macros) for macros in libraries.values())))
    same = []
    differ = []
    for name in names:
        present = [flavor for flavor in flavors if name in libraries[flavor]]
        if len(present) != len(flavors):
            differ.append((name, f"only in {'/'.join(present)}"))
            continue
        first = libraries[flavors[0]][name]
        unlike = [flavor for flavor in flavors[1:] if libraries[flavor][name] != first]
        if unlike:
            other = libraries[unlike[0]][name]
            index = next((index for index, (left, right) in enumerate(zip(first, other)) if left != right),
                         min(len(first), len(other)))
            text = first[index] if index < len(first) else "end of macro"
            differ.append((name, f"{flavors[0]} and {'/'.join(unlike)} differ from line {index + 1}: {text}"))
        else:
            same.append(name)

    with open(args.out, "w") as out:
        for name in same:
            out.write(f"{name}\n")
    print(f"check-footprints: {len(same)} of {len(names)} cells have the same size, site, symmetry, pin shapes "
          f"and obstructions in {', '.join(flavors)}, each with its own threshold implant")
    for name, reason in differ:
        print(f"differ {name}: {reason}")
    print(f"check-footprints: {len(differ)} cells left out of the threshold swaps, list of the others in {args.out}")
    return 0 if same else 1


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"FAIL check-footprints stopped: {type(error).__name__}: {error}")
        status = 1
    sys.exit(status)
