# Top cell and bounding box of the hand-off GDS, as KLayout reads it

import os

import pya

layout = pya.Layout()
layout.read(os.environ["HANDOFF_GDS"])
tops = layout.top_cells()
names = " ".join(cell.name for cell in tops)
box = tops[0].dbbox() if len(tops) == 1 else pya.DBox()
print(f"gds: top {names} box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} cells {layout.cells()}")
