#!/usr/bin/env python3
"""Nets whose wiring differs between two routed DEFs, net by net, and what lies beside the change.

reroute_diff.py START.def FINAL.def --lef CELLS.lef... [--reach UM] [--out TSV]

Each net's wiring is read from NETS and SPECIALNETS as a set of shapes: wire segments (layer,
width, shape and end points, a '*' resolved), vias (name and point) and rectangles, with the
collinear pieces of one track joined as the sign-off's frozen check joins them. A net is
rerouted if a shape differs, or if it is in one DEF only with wiring there, which is how that
check counts nets_rerouted. Each rerouted net gets a kind: new (not in the start), pins changed,
power (a special net), or neighbour (pins as in the start, wiring not). Nets are also sorted
by use: clock (USE CLOCK), tie (driven by a tie cell), scan enable (a scan enable pin), scan data
(scan data pins alone) or signal.
A neighbour's cause is read from its removed shapes: 'over a new cell' if a removed Metal1 or
Via1 shape overlaps a cell that the final adds (a fill site that now holds a cell with Metal1
pins), 'beside new wiring' if one lies within --reach um of a new or pins-changed net's new
shape on its own or the next layer, 'beside a neighbour' if within --reach um of another
neighbour's changed shape on any layer, 'apart' otherwise.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict

LAYERS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
          "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    """{net: (pins, shapes, special, use)} and {instance: (master, x, y)}."""
    text = open(path).read()
    comps = re.search(r"^COMPONENTS \d+ ;$(.*?)^END COMPONENTS$", text, re.M | re.S).group(1)
    cells = {plain(n): (m, int(x), int(y)) for n, m, x, y in
             re.findall(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", comps, re.M)}
    nets = {}
    for special, body in re.findall(r"^(SPECIAL)?NETS \d+ ;$(.*?)^END (?:SPECIAL)?NETS$", text, re.M | re.S):
        for statement in re.split(r" ;\s*\n", body):
            statement = statement.strip()
            if not statement.startswith("- "):
                continue
            start = re.search(r"\+ (?:ROUTED|FIXED) ", statement)
            head, routing = (statement[:start.start()], statement[start.end():]) if start else (statement, "")
            use = re.search(r"\+ USE (\S+)", statement)
            pins = frozenset((plain(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", head) if a != "PIN")
            nets[plain(head.split()[1])] = (pins, joined(shapes_of(routing)), bool(special), use and use.group(1))
    return nets, cells


def shapes_of(routing):
    shapes = set()
    for path in re.split(r"\sNEW\s", " " + routing):
        path = re.sub(r"\+ (?:USE|SOURCE|WEIGHT|PROPERTY|NONDEFAULTRULE)\b.*$", "", path.strip(), flags=re.S)
        if not path:
            continue
        layer, rest = path.split(None, 1)
        width = rest.split()[0] if rest.split()[0].isdigit() else ""
        shape = " ".join(re.findall(r"\+ SHAPE (\S+)", rest))
        point = None
        for mark, numbers, word in re.findall(r"(RECT )?\(([^)]*)\)|(\b[A-Za-z]\w*\b)", re.sub(r"\+ SHAPE \S+", "", rest)):
            if mark:
                shapes.add(("rect", layer, "", "", *(int(v) + p for v, p in zip(numbers.split(), point * 2))))
            elif numbers:
                last, point = point, tuple(point[i] if v == "*" else int(v) for i, v in enumerate(numbers.split()[:2]))
                if last:
                    shapes.add(("wire", layer, width, shape, *min(last, point), *max(last, point)))
            elif word not in ("TAPER", "MASK", "TAPERRULE", "VIRTUAL"):
                shapes.add(("via", word, "", "", *point, *point))
    return shapes


def joined(shapes):
    """Collinear wire pieces of one track and layer joined into one."""
    out, last = [], {}
    for shape in sorted(s for s in shapes if s[0] == "wire"):
        key = shape[:4] + (("x", shape[4]) if shape[4] == shape[6] else ("y", shape[5]) if shape[5] == shape[7] else shape[4:])
        if key in last and out[last[key]][6:] >= shape[4:6]:
            out[last[key]] = out[last[key]][:6] + max(out[last[key]][6:], shape[6:])
        else:
            last[key] = len(out)
            out.append(shape)
    return frozenset(out) | frozenset(s for s in shapes if s[0] != "wire")


def layer_of(shape):
    return shape[1].split("_")[0] if shape[0] == "via" else shape[1]


def box(shape, grow):
    x1, y1, x2, y2 = shape[4:]
    return x1 - grow, y1 - grow, x2 + grow, y2 + grow


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Grid:
    def __init__(self, step=5000):
        self.step, self.cells = step, defaultdict(list)

    def keys(self, b):
        s = self.step
        return [(i, j) for i in range(b[0] // s, b[2] // s + 1) for j in range(b[1] // s, b[3] // s + 1)]

    def add(self, b, item):
        for key in self.keys(b):
            self.cells[key].append((b, item))

    def hits(self, b):
        return [item for key in self.keys(b) for other, item in self.cells.get(key, ()) if overlaps(b, other)]


OUTPUTS = {"Q", "Q_N", "X", "Y", "L_LO", "L_HI", "GCLK", "p2c"}


def use_of(pins, use, cells):
    loads = [pin for _, pin in pins if pin not in OUTPUTS]
    if use == "CLOCK":
        return "clock"
    if any(cells.get(inst, ("",))[0] in ("sg13g2_tielo", "sg13g2_tiehi") for inst, _ in pins):
        return "tie"
    if "SCE" in loads:
        return "scan enable"
    if loads and all(pin == "SCD" for pin in loads):
        return "scan data"
    return "signal"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs with the cells' sizes")
    parser.add_argument("--reach", type=float, default=1.0, help="um from a new shape that counts as beside it")
    parser.add_argument("--out", help="TSV of every rerouted net")
    args = parser.parse_args()
    sizes = {}
    for lef in args.lef:
        for name, w, h in re.findall(r"^MACRO (\S+)$.*?^\s*SIZE (\S+) BY (\S+) ;", open(lef).read(), re.M | re.S):
            sizes[name] = (round(float(w) * 1000), round(float(h) * 1000))
    (was, cells_was), (now, cells_now) = read_def(args.start), read_def(args.final)
    empty = (frozenset(), frozenset(), False, None)

    rerouted = {}
    for net in was.keys() | now.keys():
        a, b = was.get(net, empty), now.get(net, empty)
        if a[1] == b[1]:
            continue
        kind = ("new" if net not in was else "power" if a[2] or b[2] else
                "pins changed" if a[0] != b[0] else "neighbour")
        pins, use = (b if net in now else a)[0], (b if net in now else a)[3]
        rerouted[net] = (kind, use_of(pins, use, cells_now), a[1] - b[1], b[1] - a[1])

    added = Grid()
    for name in cells_now.keys() - cells_was.keys():
        master, x, y = cells_now[name]
        if not master.startswith("sg13g2_fill") and not master.startswith("sg13g2_decap"):
            w, h = sizes[master]
            added.add((x, y, x + w, y + h), name)
    fresh = Grid()
    for net, (kind, _, _, came) in rerouted.items():
        if kind in ("new", "pins changed"):
            for shape in came:
                fresh.add(box(shape, 100), (layer_of(shape), net))
    moved = Grid()
    for net, (kind, _, gone, came) in rerouted.items():
        if kind == "neighbour":
            for shape in gone | came:
                moved.add(box(shape, 100), (layer_of(shape), net))
    reach = round(args.reach * 1000)

    kinds, causes, layers = Counter(), Counter(), Counter()
    rows = []
    for net, (kind, use, gone, came) in sorted(rerouted.items()):
        kinds[(kind, use)] += 1
        cause = ""
        if kind == "neighbour":
            low = [s for s in gone if layer_of(s) in ("Metal1", "Via1")]
            if any(added.hits(box(s, 80)) for s in low):
                cause = "over a new cell"
            elif any(abs(LAYERS.index(layer) - LAYERS.index(layer_of(s))) <= 1
                     for s in gone for layer, _ in fresh.hits(box(s, reach))):
                cause = "beside new wiring"
            elif any(net != other for s in gone for _, other in moved.hits(box(s, reach))):
                cause = "beside a neighbour"
            else:
                cause = "apart"
            causes[cause] += 1
            layers[max((layer_of(s) for s in gone | came), key=LAYERS.index)] += 1
        changed = " ".join(sorted({layer_of(s) for s in gone | came}, key=LAYERS.index))
        rows.append(f"{net}\t{kind}\t{use}\t{len(gone)}\t{len(came)}\t{cause}\t{changed}")

    print(f"nets rerouted: {len(rerouted)}")
    for kind in ("new", "pins changed", "power", "neighbour"):
        uses = {use: count for (k, use), count in kinds.items() if k == kind}
        print(f"  {kind}: {sum(uses.values())}" + "".join(f", {use} {count}" for use, count in sorted(uses.items())))
    print("neighbours by cause: " + ", ".join(f"{cause} {count}" for cause, count in causes.most_common()))
    print("neighbours by top layer changed: " + ", ".join(f"{layer} {layers[layer]}" for layer in LAYERS if layers[layer]))
    print(f"cells: {len(cells_now.keys() - cells_was.keys())} added, {len(cells_was.keys() - cells_now.keys())} removed")
    if args.out:
        with open(args.out, "w") as out:
            out.write("net\tkind\tuse\tshapes_removed\tshapes_added\tcause\tlayers\n" + "\n".join(rows) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
