#!/usr/bin/env python3
"""Hold a placed DEF and the layout settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from pathlib import Path

ALLOWED_MACRO_ORIENTS = {"N", "FN", "FS", "S"}
PLATFORM_LEFS = ["sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef"]
KIT_LEFS = [
    "sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef",
    "sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef",
    "sg13g2_sram/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef",
]


def read_settings(path):
    """Tcl 'set name value' lines, with braced lists over several lines."""
    text = Path(path).read_text()
    settings = {}
    for match in re.finditer(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.M):
        name, value = match.groups()
        if value.startswith("{"):
            settings[name] = value.strip("{}").split()
        else:
            try:
                settings[name] = float(value)
            except ValueError:
                settings[name] = value
    return settings


def read_record(path):
    record = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words:
            record[words[0]] = [float(word) for word in words[1:]]
    return record


def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        macro = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:1] == ["CLASS"] and macro not in classes:
                classes[macro] = words[1]
    return sizes, classes


def def_sections(text):
    """Split a DEF into its sections, each a list of statements ending in ';'."""
    sections = {}
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
        body = match.group(1) if match else ""
        sections[name] = [statement.split() for statement in body.split(";") if statement.strip()]
    return sections


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    sections = def_sections(text)

    components = {}
    for words in sections["COMPONENTS"]:
        if words[0] != "-":
            continue
        name, master = words[1].replace("\\", ""), words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (float(words[index + 2]) / units, float(words[index + 3]) / units, words[index + 5])
        components[name] = (master, place)

    def wiring(statements):
        shapes = []
        for words in statements:
            if words[0] != "-":
                continue
            net = words[1]
            layer, width, points = None, 0.0, []
            index = 0
            while index < len(words):
                word = words[index]
                if word in ("ROUTED", "FIXED", "COVER", "NEW") and index + 1 < len(words):
                    if points:
                        shapes.append((net, layer, width, points))
                    layer, points = words[index + 1], []
                    width = 0.0
                    if index + 2 < len(words) and re.fullmatch(r"\d+", words[index + 2]):
                        width = float(words[index + 2]) / units
                    index += 2
                    continue
                coordinates = words[index + 1:index + 3]
                numeric = all(re.fullmatch(r"-?\d+|\*", value) for value in coordinates)
                if word == "(" and layer and numeric and len(coordinates) == 2:
                    x = points[-1][0] if coordinates[0] == "*" else float(coordinates[0]) / units
                    y = points[-1][1] if coordinates[1] == "*" else float(coordinates[1]) / units
                    points.append((x, y))
                    index += 4
                    continue
                if word == "RECT" and index + 8 < len(words):
                    values = [w for w in words[index + 1:index + 9] if w not in "()"]
                    x0, y0, x1, y1 = (float(value) / units for value in values[:4])
                    shapes.append((net, layer, 0.0, [(x0, y0), (x1, y1)]))
                    index += 9
                    continue
                index += 1
            if points:
                shapes.append((net, layer, width, points))
        return shapes

    return {
        "die": die,
        "components": components,
        "special": wiring(sections["SPECIALNETS"]),
        "signal": wiring(sections["NETS"]),
    }


def box_of(points, width):
    """Supply paths end where their rectangles end, so only the sides grow by half the width."""
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    half = width / 2
    grow_x = half if max(xs) - min(xs) < max(ys) - min(ys) else 0.0
    grow_y = half if grow_x == 0.0 else 0.0
    return min(xs) - grow_x, min(ys) - grow_y, max(xs) + grow_x, max(ys) + grow_y


def overlaps(a, b, tolerance=0.001):
    return (a[0] + tolerance < b[2] and b[0] + tolerance < a[2]
            and a[1] + tolerance < b[3] and b[1] + tolerance < a[3])


def footprint(place, size):
    x, y, orient = place
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def check(args):
    settings = read_settings(args.settings)
    record = read_record(args.floorplan)
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lef"
    sizes, classes = read_lef_sizes([platform / lef for lef in PLATFORM_LEFS] + [kit / lef for lef in KIT_LEFS])
    design = read_def(args.def_file)
    faults = []

    core = record["core_box"]
    notch = record["notch"]
    halo = settings["macro_halo"]
    core_box = tuple(core)
    notch_box = tuple(notch)

    # Utilization against the free area
    macros, cells_area = {}, 0.0
    for name, (master, place) in design["components"].items():
        if master not in sizes:
            faults.append(f"{name}: master {master} is in no LEF")
            continue
        if classes.get(master) == "BLOCK":
            macros[name] = (master, place)
        elif classes.get(master) == "CORE" and not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            width, height = sizes[master]
            cells_area += width * height
            box = footprint(place, sizes[master]) if place else None
            centre = box and ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            if centre and overlaps((*centre, *centre), notch_box, tolerance=-0.001):
                faults.append(f"{name} is placed in the empty quarter")
            if place is None:
                faults.append(f"{name} is not placed")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    notch_area = (notch[2] - notch[0]) * (notch[3] - notch[1])
    macro_area = sum((sizes[master][0] + 2 * halo) * (sizes[master][1] + 2 * halo) for master, _ in macros.values())
    free_area = core_area - notch_area - macro_area
    utilization = cells_area / free_area if free_area > 0 else 1.0
    target = settings["target_utilization"]
    planned = record["scan_area"][0] / free_area if free_area > 0 else 1.0
    print(f"utilization: placed {100 * utilization:.1f}%, planned {100 * planned:.1f}%, target {100 * target:.0f}% "
          f"of {free_area:.0f} um2 free")
    if not target - 0.02 <= planned <= target + settings["utilization_growth"]:
        faults.append(f"planned utilization {100 * planned:.1f}% is outside {100 * (target - 0.02):.0f}% "
                      f"to {100 * (target + settings['utilization_growth']):.0f}% of the fixed outline")
    if not target - 0.02 <= utilization <= target + settings["utilization_growth"]:
        faults.append(f"placed utilization {100 * utilization:.1f}% is outside {100 * (target - 0.02):.0f}% "
                      f"to {100 * (target + settings['utilization_growth']):.0f}%")

    # SRAMs: orientation, inside the L
    if len(macros) != 10:
        faults.append(f"{len(macros)} SRAMs placed, 10 expected")
    for name, (master, place) in sorted(macros.items()):
        if place is None:
            faults.append(f"SRAM {name} is not placed")
            continue
        if place[2] not in ALLOWED_MACRO_ORIENTS:
            faults.append(f"SRAM {name} is in orientation {place[2]}, its pin edge must run east-west")
        box = footprint(place, sizes[master])
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            faults.append(f"SRAM {name} lies outside the core")
        if overlaps(box, notch_box):
            faults.append(f"SRAM {name} lies in the empty quarter")

    # Nothing over the notch but the ring along its inner edges
    ring_band = settings["ring_offset"] + 2 * settings["ring_width"] + settings["ring_spacing"]
    keep_out = (notch[0] + ring_band, notch[1] + ring_band, notch[2], notch[3])
    for net, layer, width, points in design["special"]:
        if overlaps(box_of(points, width), keep_out):
            faults.append(f"supply wire of {net} on {layer} crosses the empty quarter")
            break
    for net, layer, width, points in design["signal"]:
        if overlaps(box_of(points, width), notch_box):
            faults.append(f"signal {net} is routed in the empty quarter")
            break

    # Signal layers
    low, high = settings["signal_layers"].split("-")
    allowed = {f"Metal{index}" for index in range(int(low[-1]), int(high[-1]) + 1)}
    used = {layer for _, layer, _, _ in design["signal"] if layer}
    if used - allowed:
        faults.append(f"signals routed on {', '.join(sorted(used - allowed))}")
    print(f"signal layers: {', '.join(sorted(used)) if used else 'no routing yet'} "
          f"(allowed {settings['signal_layers']})")

    # Pads on their sides, and only I/O supply pads facing the empty quarter
    die = design["die"]
    missing = []
    for side in ("west", "south", "north", "east"):
        for pad in settings[f"pads_{side}"]:
            name = f"u_pad_{pad}"
            if name not in design["components"]:
                missing.append(name)
                continue
            master, place = design["components"][name]
            x0, y0, x1, y1 = footprint(place, sizes[master])
            found = ("west" if x1 <= core[0] else "east" if x0 >= core[2]
                     else "south" if y1 <= core[1] else "north")
            if found != side:
                faults.append(f"pad {name} is on the {found} side, the plan puts it {side}")
            centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
            facing = ((found == "north" and notch[0] < centre_x < notch[2])
                      or (found == "east" and notch[1] < centre_y < notch[3]))
            if facing and pad not in settings["notch_pads"]:
                faults.append(f"pad {name} faces the empty quarter")
    if missing:
        faults.append(f"{len(missing)} pads missing, such as {missing[0]}")
    print(f"die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, core box {core[2] - core[0]:.1f} um")

    # Outline fixed at RTL freeze
    fixed_die = settings["fixed_die_side"]
    fixed_core = settings["fixed_core_rows"] * 3.78
    if abs(die[2] - die[0] - fixed_die) > 0.001 or abs(die[3] - die[1] - fixed_die) > 0.001:
        faults.append(f"die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um is not the fixed {fixed_die:.1f} um")
    if abs(core[3] - core[1] - fixed_core) > 0.001:
        faults.append(f"core box height {core[3] - core[1]:.2f} um is not the fixed {fixed_core:.2f} um")

    # Scan chains
    chains = []
    for line in Path(args.chains).read_text().splitlines():
        words = line.split()
        if words and words[0] == "chain":
            chains.append({"index": int(words[1]), "group": int(words[3]), "length": int(words[5]), "flops": []})
        elif words and chains:
            chains[-1]["flops"].append(words[0])
    expected = int(settings["scan_chains"])
    if len(chains) != expected:
        faults.append(f"{len(chains)} scan chains, {expected} expected")
    lengths = [len(chain["flops"]) for chain in chains]
    if lengths:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        print(f"scan chains: lengths {lengths}, spread {100 * spread:.1f}%")
        if spread > settings["chain_balance"]:
            faults.append(f"chain lengths spread by {100 * spread:.1f}%, more than {100 * settings['chain_balance']:.0f}%")
    for chain in chains:
        flops = chain["flops"]
        if chain["group"] != chain["index"] // int(settings["chains_per_group"]):
            faults.append(f"chain {chain['index']} is in group {chain['group']}")
        if len(flops) != chain["length"]:
            faults.append(f"chain {chain['index']} lists {len(flops)} flops, says {chain['length']}")
        for position, flop in enumerate(flops):
            if flop.replace("\\", "") not in design["components"]:
                faults.append(f"chain {chain['index']}: {flop} is not in the layout")
                break
            if flop.endswith(".u_first"):
                following = flops[position + 1] if position + 1 < len(flops) else ""
                if following != flop[: -len("u_first")] + "u_second":
                    faults.append(f"chain {chain['index']}: synchroniser stage {flop} is not followed by its second stage")

    for fault in faults:
        print(f"FAIL {fault}")
    print("floorplan check " + ("failed" if faults else "passed"))
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True, help="record written by the floorplan stage")
    parser.add_argument("--chains", required=True)
    sys.exit(check(parser.parse_args()))


if __name__ == "__main__":
    main()
