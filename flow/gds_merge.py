# Layout of the routed design with the kit's cells, pads and SRAMs

import os
import sys

import pya

lef_files = [os.environ["TECH_LEF"], os.environ["STDCELL_LEF"], os.environ["IO_LEF"], os.environ["BONDPAD_LEF"]]
lef_files += os.environ["SRAM_LEFS"].split()
gds_files = os.environ["CELL_GDS"].split()

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.dbu = 0.001
lefdef.map_file = os.environ["LAYER_MAP"]
lefdef.read_lef_with_def = False
lefdef.lef_files = lef_files
lefdef.produce_cell_outlines = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.produce_blockages = False
lefdef.produce_obstructions = False

layout = pya.Layout()
layout.read(os.environ["FINAL_DEF"], options)
top = layout.top_cell()
print(f"Read {os.environ['FINAL_DEF']}: top cell {top.name}")

# Abstracts out, drawn cells in
# The reader makes every LEF macro a cell of abstract shapes. They are emptied so that the
# kit's layout of the same name takes their place, and the via cells of the routing stay.
abstracts = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        abstracts.add(cell.name)

for path in gds_files:
    layout.read(path)

# Library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

missing = sorted(name for name in abstracts if layout.cell(name) is None or layout.cell(name).is_empty())
if missing:
    print(f"No layout for {len(missing)} cells: {' '.join(missing[:20])}")
    sys.exit(1)

# The seal ring is drawn around the die box
die = top.dbbox()
with open(os.environ["DIE_SIZE"], "w") as size:
    size.write(f"{die.left:.3f} {die.bottom:.3f} {die.width():.3f} {die.height():.3f}\n")

layout.write(os.environ["MERGED_GDS"])
print(f"Wrote {os.environ['MERGED_GDS']} with {len(abstracts)} cells from the kit")
