# Activ and GatPoly fill beside the kit's metal fill

import os

import pya

# The kit's fill script needs far too long for Activ and GatPoly on a die of this size, so
# they are placed here in tiles of both, kept clear of every cell and pad by their outlines.
ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
EDGE_SEAL = (39, 0)
TILE = (10.0, 5.9)
ACTIV_BOX = (0.0, 0.0, 4.8, 4.8)
GATPOLY_BOX = (5.9, 0.0, 8.9, 5.0)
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

layout.write(os.environ["FINAL_GDS"])
