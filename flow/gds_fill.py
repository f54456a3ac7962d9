# Activ, GatPoly and Metal2 to Metal5 fill beside the kit's fill

import os

import pya

# The kit's fill script needs far too long for Activ and GatPoly on a die of this size, so
# they are placed here in tiles of both, kept clear of every cell and pad by their outlines.
ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
EDGE_SEAL = (39, 0)
TILE = (10.0, 5.9)
# The GatPoly bar is 3.3 um wide, because at 3.0 um the ECO 4 layout of run n3 reached 14.84%
# of global GatPoly density against the 15% minimum; Activ keeps 37.9%, over its 35%
ACTIV_BOX = (0.0, 0.0, 4.5, 4.8)
GATPOLY_BOX = (5.6, 0.0, 8.9, 5.0)
CELL_CLEARANCE = 1.5
SEAL_CLEARANCE = 10.0

layout = pya.Layout()
layout.read(os.environ["FILL_INPUT"])
top = layout.top_cell()
dbu = layout.dbu


def box(left, bottom, right, top_edge):
    return pya.Box(round(left / dbu), round(bottom / dbu), round(right / dbu), round(top_edge / dbu))


# Room inside the seal ring, less the outline of every cell, pad and SRAM
seal = pya.Region(top.begin_shapes_rec(layout.layer(*EDGE_SEAL)))
seal.merge()
room = seal.holes().sized(-round(SEAL_CLEARANCE / dbu))
outlines = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    # The metal fill's own cells stay out of the keep-out, but the standard fill cells count,
    # since they carry well and substrate layers.
    if "sealring" in name or name.startswith("VIA") or ("FILL" in name.upper() and not name.startswith("sg13g2_")):
        continue
    outlines.insert(instance.bbox())
outlines.merge()
room -= outlines.sized(round(CELL_CLEARANCE / dbu))
print(f"Fill room: {room.area() * dbu * dbu / 1e6:.3f} mm2")

# One tile holds an Activ square and a GatPoly bar, 1.1 um apart
tile = layout.create_cell("touladi_fill_tile")
tile.shapes(layout.layer(*ACTIV_FILL)).insert(box(*ACTIV_BOX))
tile.shapes(layout.layer(*GATPOLY_FILL)).insert(box(*GATPOLY_BOX))
top.fill_region(room, tile.cell_index(), box(0, 0, *TILE), pya.Point(0, 0))
tiles = sum(instance.size() for instance in top.each_inst() if instance.cell_index == tile.cell_index())
print(f"Fill tiles: {tiles}, {tiles * TILE[0] * TILE[1] / 1e6:.3f} mm2")


# Metal2 to Metal5 between the wires
# The kit's metal fill sits on a fixed grid of 1 um squares with 1.5 to 2 um gaps, so the
# routed core keeps under 25% of metal in some 800 um windows. Here the room left at 0.42 um
# from every wire and fill shape is cut by a grid of 5 um cells 0.42 um apart, since no filler
# may be wider than 5 um, and what is narrower than 1 um is opened away. Metal3 to Metal5
# take only some of the cells, in thirds, or their global density would pass the 60% limit.
METAL_LAYERS = {"Metal2": (10, 3), "Metal3": (30, 2), "Metal4": (50, 2), "Metal5": (67, 1)}
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
FILL_WIDTH = 1.0
FILL_CELL = 5.0
METAL_SPACE = 0.42
TRANS_SPACE = 1.0
MACRO_CLEARANCE = 2.0

macros = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(("RM_IHPSG13", "sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        macros.insert(instance.bbox())
macros.merge()
metal_room = seal.holes().sized(-round(SEAL_CLEARANCE / dbu)) - macros.sized(round(MACRO_CLEARANCE / dbu))
metal_room -= pya.Region(top.begin_shapes_rec(layout.layer(*TRANS))).sized(round(TRANS_SPACE / dbu))
metal_room -= pya.Region(top.begin_shapes_rec(layout.layer(*NO_METAL_FILL)))
metal_room.merge()

space = round(METAL_SPACE / dbu)
cell_size = round(FILL_CELL / dbu)
pitch = cell_size + space
area_box = metal_room.bbox()
cells_by_third = [pya.Region() for _ in range(3)]
for column, x in enumerate(range(area_box.left, area_box.right, pitch)):
    for row, y in enumerate(range(area_box.bottom, area_box.top, pitch)):
        cells_by_third[(column + 2 * row) % 3].insert(pya.Box(x, y, x + cell_size, y + cell_size))
half_width = round(FILL_WIDTH / dbu) // 2

for name, (number, thirds) in METAL_LAYERS.items():
    cells = pya.Region()
    for third in range(thirds):
        cells += cells_by_third[third]
    filler = layout.layer(number, 22)
    taken = pya.Region(top.begin_shapes_rec(layout.layer(number, 0)))
    taken += pya.Region(top.begin_shapes_rec(layout.layer(number, 2)))
    taken += pya.Region(top.begin_shapes_rec(filler))
    taken.merge()
    kept_out = pya.Region(top.begin_shapes_rec(layout.layer(number, 23)))
    fill = (metal_room - kept_out - taken.sized(space)) & cells
    fill = fill.sized(-half_width).sized(half_width)

    # Pieces that touch at a corner or keep a narrow neck are dropped
    faults = fill.width_check(round(FILL_WIDTH / dbu)).polygons(1) + fill.space_check(space).polygons(1)
    faults += taken.separation_check(fill, space).polygons(1)
    dropped = fill.interacting(faults)
    fill -= dropped
    fill_cell = layout.create_cell(f"touladi_{name.lower()}_fill")
    fill_cell.shapes(filler).insert(fill)
    top.insert(pya.CellInstArray(fill_cell.cell_index(), pya.Trans()))
    print(f"{name}: own fill {fill.area() * dbu * dbu / 1e6:.3f} mm2 in {fill.count()} shapes, "
          f"{dropped.count()} shapes dropped")

layout.write(os.environ["FINAL_GDS"])
