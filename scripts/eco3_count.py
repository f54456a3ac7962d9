#!/usr/bin/env python3
"""Netlist difference of ECO 3 by cell function, held against the free spares in reach of the changed
modules, and the cell counts that the layout stage is expected to add and remove."""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from eco1_diff import Netlist, read_lef  # noqa: E402

FUNCTIONS = ["flops", "MUX2", "NAND/NOR/AND/OR", "XOR", "adders", "buffers/inverters", "others"]
SPARE = re.compile(r"^spare_\d+_")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antennanp)")


def function(master):
    kind = re.sub(r"^sg13g2_", "", master)
    if re.match(r"s?df|dl[lh]", kind):
        return "flops"
    if kind.startswith("mux2"):
        return "MUX2"
    if re.match(r"(nand|nor|and|or|a2|o2)", kind):
        return "NAND/NOR/AND/OR"
    if re.match(r"x(n)?or", kind):
        return "XOR"
    if re.match(r"(fa|ha)_", kind):
        return "adders"
    if re.match(r"(buf|inv|dlygate)", kind):
        return "buffers/inverters"
    return "others"


def components(path, sizes):
    """Instance name to (master, centre x, centre y) in um from a DEF."""
    cells = {}
    units = 1000.0
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if found:
                    name, master = found.group(1).replace("\\", ""), found.group(2)
                    width, height = sizes.get(master, (0.0, 0.0))
                    cells[name] = (master, int(found.group(3)) / units + width / 2, int(found.group(4)) / units + height / 2)
    return cells


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def module_of(name):
    """The unit path of a synthesis cell: u_core.u_comb_x for u_core.u_comb_x.step[3]$_DFF_PN0_."""
    parts = name.replace("\\", "").split("$")[0].split(".")
    return ".".join(part for part in parts[:-1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True, help="synthesis netlist of the start (ECO 2)")
    parser.add_argument("--patched", required=True, help="synthesis netlist of ECO 3")
    parser.add_argument("--labels", nargs=2, default=["ECO 2", "ECO 3"], help="names of the start and of the ECO in the table")
    parser.add_argument("--patch", required=True, help="patch description from eco1_diff.py")
    parser.add_argument("--layout", required=True, help="netlist of the start layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the start layout")
    parser.add_argument("--used", required=True, help="spares that the start layout uses")
    parser.add_argument("--plan", required=True, help="summary of the spare plan, for its reach")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--margin", type=float, default=0.25, help="share over the difference for the cell goals")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    classes, directions = read_lef(args.lef)
    sizes = lef_sizes(args.lef)
    plan = dict(line.split()[:2] for line in Path(args.plan).read_text().splitlines()
                if line and not line.startswith("#"))
    reach = float(plan["reach_um"])

    # Patch: new registers, copied cells, tie pins, removed registers and reconnected pins
    registers, cone, removed, cut, taps = [], [], [], [], []
    constants = set()
    tie_pins = 0
    for line in Path(args.patch).read_text().splitlines():
        words = line.split()
        if words[0] == "register":
            registers.append((words[1], words[2]))
        elif words[0] == "cell":
            cone.append((words[1], words[2]))
        elif words[0] == "constant":
            constants.add(words[1])
        elif words[0] == "removed":
            removed.append(words[1])
        elif words[0] in ("reconnect", "retap"):
            cut.append((words[1], words[2]))
        if words[0] in ("tap", "retap"):
            taps.append((words[3], words[4]))
    for line in Path(args.patch).read_text().splitlines():
        words = line.split()
        if words[0] in ("pin", "reconnect") and words[3] in constants:
            tie_pins += 1

    # Modules that the patch changes, by the registers it adds, changes or removes
    changed_modules = set()
    for line in Path(args.patch).read_text().splitlines():
        words = line.split()
        if words[0] in ("register", "changed", "removed"):
            changed_modules.add(module_of(words[1]))
    used = dict(line.split()[:2] for line in Path(args.used).read_text().splitlines() if line.strip())

    # Function counts of both syntheses, over the whole design and over the changed modules
    counts = {}
    for label, path in (("release", args.release), ("patched", args.patched)):
        netlist = Netlist(path, directions)
        whole, changed = Counter(), Counter()
        for name, master in netlist.cells.items():
            if classes.get(master) != "CORE" or master.startswith("sg13g2_tie"):
                continue
            whole[function(master)] += 1
            if module_of(name) in changed_modules:
                changed[function(master)] += 1
        counts[label] = (whole, changed)
    growth = {f: counts["patched"][1][f] - counts["release"][1][f] for f in FUNCTIONS}
    copied = Counter(function(master) for _, master in cone) + Counter(function(master) for _, master in registers)

    # Free spares within the plan's reach of the changed modules' cells
    cells = components(args.def_file, sizes)
    if not cells:
        raise SystemExit(f"eco3 count: no components in {args.def_file}")
    module_cells = [(x, y) for name, (master, x, y) in cells.items()
                    if module_of(name) in changed_modules and not PHYSICAL.match(master)]
    if not module_cells:
        raise SystemExit("eco3 count: no cell of the changed modules found in the start layout")
    free = Counter()
    free_all = Counter()
    for name, (master, x, y) in cells.items():
        if not SPARE.match(name) or name in used or master.startswith("sg13g2_tie") or PHYSICAL.match(master):
            continue
        free_all[function(master)] += 1
        if any(math.hypot(x - cx, y - cy) <= reach for cx, cy in module_cells):
            free[function(master)] += 1

    # Expected removal: the cells of the start layout that drive nothing once the patch has
    # reconnected its pins and dropped its registers, as the layout stage sweeps them; a net that
    # the copy taps keeps its driver
    layout = Netlist(args.layout, directions)
    gone = set(name.replace("\\", "") for name in removed)
    cut_pins = set((name.replace("\\", ""), pin) for name, pin in cut)
    tapped = {layout.pins[name.replace("\\", "")].get(pin) for name, pin in taps if name.replace("\\", "") in layout.pins}
    queue = [layout.pins[name][pin] for name, pin in cut_pins if pin in layout.pins.get(name, {})]
    for name in gone:
        queue += [net for net in layout.pins.get(name, {}).values() if net]
    swept = set()
    while queue:
        net = queue.pop()
        if net is None or net not in layout.driver:
            continue
        loads = [(name, pin) for name, pin in layout.loads.get(net, [])
                 if name not in gone and name not in swept and (name, pin) not in cut_pins]
        if loads or net in tapped:
            continue
        name, _ = layout.driver[net]
        master = layout.cells[name]
        if name in swept or name in gone or classes.get(master) != "CORE" or "CLK" in layout.pins[name]:
            continue
        if SPARE.match(name) and name not in used:
            continue
        swept.add(name)
        queue += [other for pin, other in layout.pins[name].items()
                  if directions[master].get(re.sub(r"\[\d+\]$", "", pin)) != "OUTPUT" and other]
    swept_spares = sorted(name for name in swept if name in used)

    added = len(cone) + len(registers) + tie_pins
    removed_count = len(gone) + len(swept)
    short = {f: growth[f] - free[f] for f in FUNCTIONS}
    deciding = max(FUNCTIONS, key=lambda f: (short[f], growth[f]))
    metal_only = all(value <= 0 for value in short.values())

    lines = ["# Generated by scripts/eco3_count.py", ""]
    lines.append(f"Changed modules: {' '.join(sorted(changed_modules))}")
    lines.append(f"Free spares counted within {reach} um of the changed modules' cells ({len(module_cells)} cells)")
    lines.append("")
    lines.append(f"{'function':20s} {args.labels[0]:>8s} {args.labels[1]:>8s} {'growth':>8s} {'free':>6s} {'copied':>7s}  (changed modules)")
    for f in FUNCTIONS:
        lines.append(f"{f:20s} {counts['release'][1][f]:8d} {counts['patched'][1][f]:8d} {growth[f]:8d} {free[f]:6d} {copied[f]:7d}")
    whole_release = sum(counts["release"][0].values())
    whole_patched = sum(counts["patched"][0].values())
    lines.append(f"{'whole design':20s} {whole_release:8d} {whole_patched:8d} {whole_patched - whole_release:8d} "
                 f"{sum(free_all.values()):6d}")
    lines.append("")
    lines.append(f"Registers: {len(registers)} new, {len(removed)} removed; {len(cone)} cone cells copied, {tie_pins} tie pins")
    lines.append(f"Expected from the layout stage: {added} cells added, {removed_count} removed "
                 f"({len(swept_spares)} of them used spares)")
    for name in swept_spares:
        lines.append(f"  used spare {name} ({used[name]}) drives nothing after the patch")
    lines.append("")
    if metal_only:
        lines.append("decision: metal only, every function's growth fits the free spares in reach")
    else:
        lines.append(f"decision: all layers, {deciding}: {growth[deciding]} more in the changed modules against "
                     f"{free[deciding]} free spares in reach")
    lines.append("")
    lines.append(f"goal cells_added max {math.ceil(added * (1 + args.margin))}")
    lines.append(f"goal cells_removed max {math.ceil(removed_count * (1 + args.margin))}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 3 if metal_only else 0


if __name__ == "__main__":
    sys.exit(main())
