#!/usr/bin/env python3
import argparse
import os

import klayout.db as kdb

# Each line is (left, bottom, width, length) in um, drawn upright on TopMetal2.
PAIRS = {
    "tm2_good.gds": [
        # 10 um strap, 2 um line 6 um away over 100 um
        (0.0, 0.0, 10.0, 100.0), (16.0, 0.0, 2.0, 100.0),
        # 10 um strap, 2 um line 3 um away over only 40 um
        (100.0, 0.0, 10.0, 100.0), (113.0, 30.0, 2.0, 40.0),
        # two 4 um straps 2.5 um apart over 200 um, neither wide
        (200.0, 0.0, 4.0, 200.0), (206.5, 0.0, 4.0, 200.0),
        # 5 um tap beside a 4 um strap, 3 um apart over 60 um
        (300.0, 0.0, 5.0, 60.0), (308.0, 0.0, 4.0, 60.0),
    ],
    "tm2_bad.gds": [
        # 10 um strap, 2 um line 4 um away over 60 um
        (0.0, 0.0, 10.0, 100.0), (14.0, 20.0, 2.0, 60.0),
    ],
}

parser = argparse.ArgumentParser()
parser.add_argument("folder")
folder = parser.parse_args().folder
os.makedirs(folder, exist_ok=True)

# The second line of each pair is drawn in a child cell, shifted back by its
# placement, so that the check must flatten the hierarchy to see the pair.
SHIFT = 50.0

for name, lines in PAIRS.items():
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(name.removesuffix(".gds"))
    child = layout.create_cell(name.removesuffix(".gds") + "_child")
    layer = layout.layer(134, 0)
    for index, (left, bottom, width, length) in enumerate(lines):
        if index % 2 == 0:
            top.shapes(layer).insert(kdb.DBox(left, bottom, left + width, bottom + length))
        else:
            child.shapes(layer).insert(kdb.DBox(left - SHIFT, bottom - SHIFT, left - SHIFT + width, bottom - SHIFT + length))
    top.insert(kdb.DCellInstArray(child.cell_index(), kdb.DTrans(SHIFT, SHIFT)))
    layout.write(os.path.join(folder, name))
    print(f"wrote {os.path.join(folder, name)}")
