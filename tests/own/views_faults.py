import argparse
import math
import os
import re

import sys

import klayout.db as kdb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from check_views import read_settings  # noqa: E402


def read_site(lefs, name):
    for path in lefs:
        match = re.search(rf"^SITE {name}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(path).read(), re.S | re.M)
        if match:
            return float(match.group(1)), float(match.group(2))
    raise ValueError(f"no site {name} in {' '.join(lefs)}")


def nm(value):
    return int(round(float(value) * 1000))


def rect_line(box):
    return "     RECT  " + " ".join(f"{value / 1000:.3f}" for value in (box.left, box.bottom, box.right, box.top)) + " ;"


def split_lef(text):
    head, rest = text.split("\n  OBS\n", 1)
    body, tail = rest.split("\n  END\nEND ", 1)
    return head, body, "\n  END\nEND " + tail


def obstructions(body):
    layers = {}
    layer = None
    for line in body.splitlines():
        fields = line.split()
        if fields[:1] == ["LAYER"]:
            layer = fields[1]
            layers.setdefault(layer, kdb.Region())
        elif fields[:1] == ["RECT"]:
            layers[layer].insert(kdb.Box(*(nm(value) for value in fields[1:5])))
    return layers


def write_lef(head, layers, tail):
    lines = [head, "  OBS"]
    for layer, region in layers.items():
        if region.is_empty():
            continue
        lines.append(f"    LAYER {layer} ;")
        lines += [rect_line(polygon.bbox()) for polygon in region.merged().decompose_trapezoids_to_region().each()]
    return "\n".join(lines) + tail


def pin_box(text, name):
    match = re.search(rf"^  PIN {re.escape(name)}\n.*?RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", text, re.S | re.M)
    if not match:
        raise ValueError(f"no shape of pin {name} in the abstract")
    return match


def move_pin(text, name, left, bottom, right, top):
    match = pin_box(text, name)
    return f"{text[:match.start(1)]}{left:.3f} {bottom:.3f} {right:.3f} {top:.3f}{text[match.end(4):]}"


def remove_group(text, opening):
    start = text.index(opening)
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[:text.rfind("\n", 0, start) + 1] + text[text.index("\n", index) + 1:]
    raise ValueError(f"group {opening} does not close")


def drop_loaded_net(text, skip):
    seen = 0
    for match in re.finditer(r"^\*D_NET .*?^\*END\n", text, re.S | re.M):
        block = match.group(0)
        if re.search(r"^\*I \S+ I ", block, re.M):
            seen += 1
            if seen > skip:
                return text[:match.start()] + text[match.end():], block.split()[1]
    raise ValueError("no loaded net in the SPEF")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--config", nargs="+", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--site", required=True)
    parser.add_argument("--signal-layers", nargs="+", required=True)
    parser.add_argument("--mode-sdc", nargs=2, action="append", metavar=("MODE", "SDC"), required=True)
    args = parser.parse_args()
    top = args.top
    views = os.path.abspath(args.views)
    names = sorted(name for name in os.listdir(views)
                   if re.fullmatch(rf"{top}(_\w+)?\.(lef|lib|v|spef|sdc|gds)", name))
    settings = read_settings(args.config)
    shape = settings.get("OUTLINE_SHAPE", "notched")
    if shape not in ("notched", "rectangle"):
        raise ValueError(f"outline shape '{shape}' is neither notched nor rectangle")
    site_width, row_height = read_site(args.lefs, args.site)

    # reference abstract: any notch clipped away on every layer, the core covered on the signal layers
    lef = open(os.path.join(views, f"{top}.lef")).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef, re.M)
    width, height = float(size.group(1)), float(size.group(2))
    margin = float(settings["OUTLINE_MARGIN"])
    core = kdb.Region(kdb.Box(nm(margin), nm(margin), nm(width - margin), nm(height - margin)))
    head, body, tail = split_lef(lef)
    layers = obstructions(body)
    if shape == "notched":
        notch_x = math.floor(width * (1.0 - float(settings["NOTCH_WIDTH_SHARE"])) / site_width + 0.5) * site_width
        notch_y = math.floor(height * (1.0 - float(settings["NOTCH_HEIGHT_SHARE"])) / row_height + 0.5) * row_height
        notch = kdb.Region(kdb.Box(nm(notch_x), nm(notch_y), nm(width), nm(height)))
        core = core - notch
        layers = {layer: region - notch for layer, region in layers.items()}
    for layer in args.signal_layers:
        layers[layer] = layers.get(layer, kdb.Region()) + core
    reference = write_lef(head, layers, tail)

    copies = {"reference": {f"{top}.lef": reference}}
    expect = {}

    if shape == "notched":
        # a deblocked stream pin moved to the top edge of the left arm
        copies["pin_on_top"] = {f"{top}.lef": move_pin(reference, "dbk_valid", notch_x / 2, height - 0.084,
                                                       notch_x / 2 + 0.024, height)}
        expect["pin_on_top"] = r"^FAIL pin dbk_valid .* on the top edge"

        # an obstruction in the notch
        blocked = dict(layers)
        blocked["M3"] = blocked["M3"] + kdb.Region(kdb.Box(nm(notch_x + 10), nm(notch_y + 10), nm(notch_x + 15), nm(notch_y + 15)))
        copies["notch_obstruction"] = {f"{top}.lef": write_lef(head, blocked, tail)}
        expect["notch_obstruction"] = r"^FAIL .* shapes in the notch on 1 layers: M3 "

        # a hole of 40 x 20 um in the M6 cover over the lower arm
        opened = dict(layers)
        opened["M6"] = layers["M6"] - kdb.Region(kdb.Box(nm(margin + 20), nm(margin + 20), nm(margin + 60), nm(margin + 40)))
        copies["open_core"] = {f"{top}.lef": write_lef(head, opened, tail)}
        expect["open_core"] = r"^FAIL .* L-shaped core open on 1 signal layers: M6 "
    else:
        # pins moved to the top and left edges, where the rectangle has none
        box = pin_box(reference, "dbk_valid")
        left, right = float(box.group(1)), float(box.group(3))
        copies["pin_on_top"] = {f"{top}.lef": move_pin(reference, "dbk_valid", left, height - 0.084, right, height)}
        expect["pin_on_top"] = r"^FAIL pin dbk_valid .* on the top edge, not the bottom"
        box = pin_box(reference, "res_valid")
        bottom, upper = float(box.group(2)), float(box.group(4))
        copies["pin_on_left"] = {f"{top}.lef": move_pin(reference, "res_valid", 0, bottom, 0.084, upper)}
        expect["pin_on_left"] = r"^FAIL pin res_valid .* on the left edge, not the right"

        # a source stream pin between the two middle pins of the deblocked stream
        centers = sorted((float(match.group(1)) + float(match.group(3))) / 2
                         for match in (pin_box(reference, name) for name in re.findall(r"^  PIN (dbk_\S+)$", reference, re.M)))
        middle = (centers[len(centers) // 2 - 1] + centers[len(centers) // 2]) / 2
        box = pin_box(reference, "src_valid")
        half = (float(box.group(3)) - float(box.group(1))) / 2
        copies["pin_out_of_range"] = {f"{top}.lef": move_pin(reference, "src_valid", middle - half, float(box.group(2)),
                                                             middle + half, float(box.group(4)))}
        expect["pin_out_of_range"] = r"^FAIL pin src_valid .* not in the part under the source columns of the bottom edge"

        # a hole of 40 x 20 um in the M2 cover, in the upper right corner that the notched outline leaves out
        opened = dict(layers)
        opened["M2"] = layers["M2"] - kdb.Region(kdb.Box(nm(width - margin - 60), nm(height - margin - 40),
                                                         nm(width - margin - 20), nm(height - margin - 20)))
        copies["open_core"] = {f"{top}.lef": write_lef(head, opened, tail)}
        expect["open_core"] = r"^FAIL .* rectangular core open on 1 signal layers: M2 "

    # a port missing from the abstract and from one timing view
    copies["lef_port_missing"] = {f"{top}.lef": re.sub(r"  PIN scan_out\[7\]\n.*?  END scan_out\[7\]\n", "", reference,
                                                       count=1, flags=re.S)}
    expect["lef_port_missing"] = rf"^FAIL {top}\.lef lacks 1 ports of the RTL: scan_out\[7\]"
    liberty = open(os.path.join(views, f"{top}_SS.lib")).read()
    copies["liberty_port_missing"] = {f"{top}.lef": reference, f"{top}_SS.lib": remove_group(liberty, 'pin("res_last")')}
    expect["liberty_port_missing"] = rf"^FAIL {top}_SS\.lib lacks 1 ports of the RTL: res_last"

    # a timing view cut short
    liberty = open(os.path.join(views, f"{top}_TT.lib")).read()
    copies["liberty_cut"] = {f"{top}.lef": reference, f"{top}_TT.lib": liberty[:len(liberty) // 2]}
    expect["liberty_cut"] = rf"^FAIL {top}_TT\.lib does not read"

    # a netlist instance of a cell that the kit lacks
    netlist = open(os.path.join(views, f"{top}.v")).read()
    cell = re.search(r"^\s+(SDFHx1_ASAP7_75t_\w+) ", netlist, re.M)
    copies["netlist_unknown_cell"] = {f"{top}.lef": reference,
                                      f"{top}.v": netlist[:cell.start(1)] + "SDFHx9_ASAP7_75t_R" + netlist[cell.end(1):]}
    expect["netlist_unknown_cell"] = rf"^FAIL {top}\.v does not read"

    # parasitics: one loaded net left out, and a corner's SPEF missing
    spef, net = drop_loaded_net(open(os.path.join(views, f"{top}_FF.spef")).read(), 1000)
    copies["spef_net_missing"] = {f"{top}.lef": reference, f"{top}_FF.spef": spef}
    expect["spef_net_missing"] = rf"^FAIL {top}_FF\.spef leaves 1 loaded drivers"
    copies["spef_missing"] = {f"{top}.lef": reference, f"{top}_SS.spef": None}
    expect["spef_missing"] = rf"^FAIL 1 views are missing or empty: {top}_SS\.spef"

    if shape == "notched":
        # a strip of M2 in the notch of the layout
        layout = kdb.Layout()
        layout.read(os.path.join(views, f"{top}.gds"))
        box = kdb.DBox(notch_x + 20, notch_y + 20, notch_x + 40, notch_y + 20.5)
        layout.top_cell().shapes(layout.layer(20, 0)).insert(box)
        copies["gds_metal_in_notch"] = {f"{top}.lef": reference, f"{top}.gds": layout}
        expect["gds_metal_in_notch"] = rf"^FAIL {top}\.gds has shapes in the notch: layer 20/0"

    # SDC views: the mode's own constraints, which source the sign-off installation; a port
    # without its delay; and one budget 5 ps off
    mode_sdc = dict(args.mode_sdc)
    copies["sdc_sourced"] = {f"{top}.lef": reference, f"{top}_func_SS.sdc": open(mode_sdc["func"]).read()}
    expect["sdc_sourced"] = rf"^FAIL {top}_func_SS\.sdc does not read in a plain timer session: .*sources"
    view = open(os.path.join(views, f"{top}_func_FF.sdc")).read()
    copies["sdc_delay_missing"] = {f"{top}.lef": reference, f"{top}_func_FF.sdc": re.sub(r"^set_output_delay .*\[get_ports dbk_ready\]\n", "", view, flags=re.M)}
    expect["sdc_delay_missing"] = rf"^FAIL {top}_func_FF\.sdc leaves 1 ports without their delay: dbk_ready"
    view = open(os.path.join(views, f"{top}_func_SS.sdc")).read()
    line = re.search(r"^set_input_delay -clock clk -max ([0-9.]+) (\[get_ports \{src_valid .*)$", view, re.M)
    shifted = f"set_input_delay -clock clk -max {float(line.group(1)) + 5:.2f} {line.group(2)}"
    copies["sdc_figure_off"] = {f"{top}.lef": reference, f"{top}_func_SS.sdc": view[:line.start()] + shifted + view[line.end():]}
    expect["sdc_figure_off"] = rf"^FAIL {top}_func_SS\.sdc port slack apart from the func constraints: src_"

    # a rectangle on a layer that the kit does not name, as the placement blockage once came out
    layout = kdb.Layout()
    layout.read(os.path.join(views, f"{top}.gds"))
    blockage = kdb.DBox(notch_x, notch_y, width, height) if shape == "notched" else kdb.DBox(width / 2, height / 2, width, height)
    layout.top_cell().shapes(layout.layer(31, 0)).insert(blockage)
    copies["gds_unnamed_layer"] = {f"{top}.lef": reference, f"{top}.gds": layout}
    expect["gds_unnamed_layer"] = rf"^FAIL {top}\.gds has shapes on 1 layers that the kit's layer map does not name: 31/0"

    for copy, replaced in copies.items():
        folder = os.path.join(args.out, copy)
        os.makedirs(folder)
        for name in names:
            target = os.path.join(folder, name)
            if name not in replaced:
                os.symlink(os.path.join(views, name), target)
            elif isinstance(replaced[name], kdb.Layout):
                replaced[name].write(target)
            elif replaced[name] is not None:
                with open(target, "w") as out:
                    out.write(replaced[name])
        if copy in expect:
            with open(os.path.join(folder, "expect.txt"), "w") as out:
                out.write(expect[copy] + "\n")
    with open(os.path.join(args.out, "copies.txt"), "w") as out:
        out.write("\n".join(copies) + "\n")
    print(f"{len(copies) - 1} bad copies and a reference of {views} in {args.out}; the FF SPEF lacks net {net}")


if __name__ == "__main__":
    main()
