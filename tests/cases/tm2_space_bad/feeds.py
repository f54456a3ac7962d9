"""Writes the cases of the TopMetal2 wide-line spacing check (generated GDS files, not committed).

bad.gds: three TopMetal2 feeds 8 um wide and 61.5 um long, as a pad's supply feeds on the west
side run from the inner ring wire to the pad's pin, stand 3.9 um apart, which breaks the kit's
recommended rule TM2.bR (5 um beside a line wider than 5 um over a run of more than 50 um) in
both gaps. bad_strap.gds: a strap 2.2 um wide runs 3 um beside an 8 um wire over 61.5 um, one
marker. good.gds: the three feeds 5.0 um apart, which meets the rule. Every gap meets the plain
TopMetal2 spacing of 2 um.

    python3 feeds.py OUT_DIR
"""

import sys
from pathlib import Path

import klayout.db as db

TOP_METAL2 = (134, 0)
WIDTH = 8.0
LENGTH = 61.5


def write(path, boxes):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("touladi")
    layer = layout.layer(*TOP_METAL2)
    for box in boxes:
        top.shapes(layer).insert(db.DBox(*box))
    layout.write(str(path))


def feeds(gap):
    return [(0.0, index * (WIDTH + gap), LENGTH, index * (WIDTH + gap) + WIDTH) for index in range(3)]


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    write(out / "bad.gds", feeds(3.9))
    write(out / "bad_strap.gds", [(0.0, 0.0, LENGTH, WIDTH), (0.0, WIDTH + 3.0, LENGTH, WIDTH + 5.2)])
    write(out / "good.gds", feeds(5.0))


if __name__ == "__main__":
    main()
