import argparse
import os
import re
import sys
from collections import defaultdict

OWN = os.path.dirname(os.path.abspath(__file__))
ECO = os.path.join(OWN, "..", "..", "eco")
sys.path.insert(0, ECO)
sys.path.insert(0, OWN)
from check_metal import TIE_NET, is_relay, is_scan_flop, read_layout, spare_cells  # noqa: E402
from check_spare import TIES, read_mix  # noqa: E402
from def_reader import CONNECTION, is_macro, is_physical  # noqa: E402
from spare_faults import rewrite, site_step  # noqa: E402


def rewire(path, moves):
    """Copy the DEF into its own place with each (instance, pin) of moves on its new net."""
    names = {instance for instance, _ in moves}
    taken = dict.fromkeys(moves, 0)
    added = defaultdict(list)
    for pair, net in moves.items():
        added[net].append(pair)
    placed = dict.fromkeys(added, 0)
    section = ""
    with open(path) as reader, open(path + ".new", "w") as writer:
        for line in reader:
            if re.match(r"NETS \d+ ;", line):
                section = "NETS"
            elif line.startswith("END NETS"):
                section = ""
            if section == "NETS":
                if any(name in line for name in names):

                    def keep(match):
                        pair = (match.group(1), match.group(2))
                        if pair in taken:
                            taken[pair] += 1
                            return ""
                        return match.group(0)

                    line = CONNECTION.sub(keep, line)
                fields = line.split()
                if len(fields) > 1 and fields[0] == "-" and fields[1] in added:
                    net = fields[1]
                    text = " ".join(f"( {instance} {pin} )" for instance, pin in added[net])
                    line = line.replace(f"- {net}", f"- {net} {text}", 1)
                    placed[net] += 1
            writer.write(line)
    short = [f"{' '.join(pair)} taken {count} times" for pair, count in taken.items() if count != 1]
    short += [f"{net} found {count} times" for net, count in placed.items() if count != 1]
    if short:
        os.remove(path + ".new")
        raise SystemExit(f"{path}: edits not made: {'; '.join(short)}")
    os.replace(path + ".new", path)


def spare_use(design, mix):
    """Spare cells with a loaded output, their pins' nets, and every pin's net."""
    spares = spare_cells(design["components"], mix)
    pin_net = {}
    for net, pairs in design["nets"].items():
        for pair in pairs:
            pin_net[pair] = net
    pins = defaultdict(dict)
    for (instance, pin), net in pin_net.items():
        if instance in spares:
            pins[instance][pin] = net
    used = []
    for name, (number, role) in sorted(spares.items(), key=lambda item: item[1]):
        if role in TIES:
            continue
        inputs = mix[role][1] + mix[role][2]
        if any(len(design["nets"][net]) > 1 for pin, net in pins[name].items() if pin not in inputs):
            used.append(name)
    return spares, used, pins, pin_net


def tie_of(mix, role, pin, number):
    return f"spare_{number}_{'hi' if pin in mix[role][1] else 'lo'}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--metal", required=True, help="DEF with the metal change, changed in place")
    parser.add_argument("--kind", required=True, choices=["untied", "clock", "chain", "moved"])
    parser.add_argument("--mix", default=os.path.join(ECO, "spare_mix.tsv"))
    args = parser.parse_args()

    mix = read_mix(args.mix)
    design = read_layout(args.metal)
    spares, used, pins, pin_net = spare_use(design, mix)
    masters = {name: component[0] for name, component in design["components"].items()}
    flops = [name for name in used if spares[name][1] == "sdfh"]
    if args.kind in ("clock", "chain") and not flops:
        raise SystemExit(f"{args.metal}: no used spare flop")

    if args.kind == "untied":
        for name in used:
            number, role = spares[name]
            if role == "sdfh":
                continue
            pin = next((pin for pin in mix[role][1] + mix[role][2]
                        if pin in pins[name] and not TIE_NET.match(pins[name][pin])), None)
            if pin is not None:
                break
        else:
            raise SystemExit(f"{args.metal}: no used spare gate with a used input")
        tie = tie_of(mix, role, pin, number)
        rewire(args.metal, {(name, pin): tie})
        print(f"metal_faults: put {name} {pin} back from {pins[name][pin]} on {tie}")

    elif args.kind == "clock":
        flop = flops[0]
        number, role = spares[flop]
        tie = tie_of(mix, role, "CLK", number)
        rewire(args.metal, {(flop, "CLK"): tie})
        print(f"metal_faults: put {flop} CLK back from {pins[flop].get('CLK', 'no net')} on {tie}")

    elif args.kind == "chain":
        flop = flops[0]
        number, role = spares[flop]

        # source of the link
        net = pins[flop].get("SI")
        while net is not None:
            relay = next((instance for instance, pin in design["nets"][net]
                          if pin == "Y" and instance != "PIN" and is_relay(masters[instance])), None)
            if relay is None:
                break
            net = pin_net.get((relay, "A"))
        if net is None or TIE_NET.match(net):
            raise SystemExit(f"{args.metal}: {flop} SI is on no chain link")

        # next scan input
        ends = []
        todo = [pins[flop].get("QN")]
        while todo:
            current = todo.pop()
            if current is None:
                continue
            for instance, pin in design["nets"][current]:
                if instance == "PIN" and pin.startswith("scan_out"):
                    ends.append((instance, pin))
                elif instance not in ("PIN", flop) and pin == "SI" and is_scan_flop(masters[instance]):
                    ends.append((instance, pin))
                elif instance != "PIN" and pin == "A" and is_relay(masters[instance]):
                    todo.append(pin_net.get((instance, "Y")))
        if len(ends) != 1:
            raise SystemExit(f"{args.metal}: {flop} QN reaches {len(ends)} scan inputs")
        tie = tie_of(mix, role, "SI", number)
        rewire(args.metal, {(flop, "SI"): tie, ends[0]: net})
        print(f"metal_faults: put {flop} SI on {tie} and {' '.join(ends[0])} back on {net}")

    else:
        step = site_step(args.metal)
        cell = next((name for name, master in masters.items()
                     if not is_physical(master) and not is_macro(master) and name not in spares), None)
        if cell is None:
            raise SystemExit("no logic cell to move")
        rewrite(args.metal, shift=(cell, step))
        print(f"metal_faults: moved {cell} by one site ({step} units)")


if __name__ == "__main__":
    main()
