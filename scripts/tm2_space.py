#!/usr/bin/env python3
"""TopMetal2 wide-line spacing, the kit's recommended rule TM2.bR, on a GDS.

TM2.bR: the space between TopMetal2 lines is at least 5.0 um where one of them is wider than
5.0 um and they run side by side over more than 50.0 um. The sign-off's run of the kit's deck
does not report this rule, and the kit's own form of it, run on its topmetal2 table, finds no
marker between two lines that are both wide (three lines 8 um wide, 3.9 um apart over 62.9 um,
give none). So the rule is measured here as stated: every space of under 5.0 um between
TopMetal2 shapes (outside the inductor layer, as in the kit's deck), between shapes or within one,
whose projection is over 50.0 um, and where one of the two edges borders a part of TopMetal2 that
is wider than 5.0 um over more than 50.0 um of that run.

Prints each marker's centre in um and one PASS or FAIL line; a GDS without the top cell or
without TopMetal2 fails.

    tm2_space.py --gds CHIP.gds [--top touladi]
"""

import argparse
import sys
from pathlib import Path

import klayout.db as db

NAME = "tm2-space"
RULE = "TM2.bR"
TOP_METAL2 = (134, 0)
INDUCTOR = (27, 0)
SPACE_UM = 5.0
WIDTH_UM = 5.0
RUN_UM = 50.0
SHOWN = 20


def fail(message):
    print(f"{NAME}: FAIL, {message}")
    return 1


def read_layers(path, top_name):
    options = db.LoadLayoutOptions()
    layer_map = db.LayerMap()
    for index, (layer, datatype) in enumerate((TOP_METAL2, INDUCTOR)):
        layer_map.map(db.LayerInfo(layer, datatype), index)
    options.layer_map = layer_map
    options.create_other_layers = False
    layout = db.Layout()
    layout.read(str(path), options)
    top = layout.cell(top_name)
    if top is None:
        return None, None, None
    regions = []
    for info in (db.LayerInfo(*TOP_METAL2), db.LayerInfo(*INDUCTOR)):
        index = layout.find_layer(info)
        regions.append(db.Region() if index is None else db.Region(top.begin_shapes_rec(index)))
    return layout, regions[0], regions[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="touladi")
    args = parser.parse_args()

    gds = Path(args.gds)
    if not gds.is_file():
        return fail(f"no GDS at {gds}")
    layout, metal, inductor = read_layers(gds, args.top)
    if layout is None:
        return fail(f"{gds} has no cell {args.top}")
    dbu = layout.dbu
    metal = (metal - inductor).merged()
    if metal.is_empty():
        return fail(f"{gds} has no TopMetal2 ({TOP_METAL2[0]}/{TOP_METAL2[1]}) in {args.top}")

    space = round(SPACE_UM / dbu)
    half_width = round(WIDTH_UM / 2 / dbu)
    run = round(RUN_UM / dbu)
    wide = metal.sized(-half_width).sized(half_width) & metal
    wide_edges = wide.edges()

    pairs = metal.space_check(space, False, db.Metrics.Euclidian, None, run + 1, None)
    markers = []
    for pair in pairs.each():
        wide_run = 0
        for edge in (pair.first, pair.second):
            on_wide = db.Edges([edge]) & wide_edges
            wide_run = max(wide_run, sum(part.length() for part in on_wide.each()))
        if wide_run > run:
            box = pair.bbox()
            markers.append(((box.left + box.right) / 2 * dbu, (box.bottom + box.top) / 2 * dbu,
                            pair.distance() * dbu, wide_run * dbu))

    print(f"{NAME}: {gds.name}, {metal.count()} TopMetal2 polygons, {wide.count()} parts wider than "
          f"{WIDTH_UM} um, {pairs.count()} spaces under {SPACE_UM} um over more than {RUN_UM} um")
    markers.sort()
    for x, y, distance, wide_run in markers[:SHOWN]:
        print(f"{NAME}: {RULE} at ({x:.2f}, {y:.2f}), space {distance:.2f} um beside {wide_run:.2f} um "
              f"of a wide line")
    if len(markers) > SHOWN:
        print(f"{NAME}: {RULE} and {len(markers) - SHOWN} more")
    if markers:
        return fail(f"{RULE} {len(markers)} markers on {gds.name}")
    print(f"{NAME}: PASS, no {RULE} marker on {gds.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
