#!/usr/bin/env python3
import os
import sys

import klayout.db as db

# cut of the final layout, in um, larger than one window so that the windows step across it
CUT = (0.0, 0.0, 1600.0, 1400.0)
PR_BOUNDARY = (189, 0)
METAL3 = (30, 0)
METAL4 = (50, 0)
TOP_METAL2 = (134, 0)


def cut_layout(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit("%d top cells in %s" % (len(tops), path))
    box = db.DBox(*CUT).to_itype(layout.dbu)
    cut = layout.cell(layout.clip(tops[0].cell_index(), box))
    cut.name = tops[0].name + "_cut"
    cut.shapes(layout.layer(*PR_BOUNDARY)).insert(box)
    return layout, cut


def write(layout, cell, path):
    options = db.SaveLayoutOptions()
    options.select_cell(cell.cell_index())
    layout.write(path, options)


def main():
    source, folder = sys.argv[1:3]
    layout, cut = cut_layout(source)
    write(layout, cut, os.path.join(folder, "cut.gds"))

    # A 700 um square of Metal3 fills most of the lower left window, which passes 75% while the die stays
    # under the global maximum of 60%.
    metal3 = cut.shapes(layout.layer(*METAL3))
    square = metal3.insert(db.DBox(50.0, 50.0, 750.0, 750.0))
    write(layout, cut, os.path.join(folder, "metal3_window.gds"))
    metal3.erase(square)

    # TopMetal2 stripes over 80% of the die, above the global maximum of 70%
    stripes = cut.shapes(layout.layer(*TOP_METAL2))
    for x in range(0, int(CUT[2]), 10):
        stripes.insert(db.DBox(x, CUT[1], x + 8.0, CUT[3]))
    write(layout, cut, os.path.join(folder, "top_metal2_global.gds"))
    stripes.clear()

    layout.clear_layer(layout.find_layer(*METAL4))
    write(layout, cut, os.path.join(folder, "no_metal4.gds"))


if __name__ == "__main__":
    main()
