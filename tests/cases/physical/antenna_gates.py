#!/usr/bin/env python3
"""Writes the antenna check's cases: gates of 0.13 x 1 um whose poly is
contacted to a Metal1 pad and, through Via1, to a Metal2 plate.

antenna_good.gds: a plate of about 210 times the gate area (within the
allowance of 220), and a plate of about 380 times with a 1 um2 diffusion
contacted on Metal1 (protected).
antenna_bad.gds: a plate of about 380 times with no diffusion.
"""
import argparse
import os

import klayout.db as kdb

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)

# Each gate is (x offset, Metal2 plate length in um, diode).
CASES = {
    "antenna_good.gds": [(0.0, 53.5, False), (200.0, 99.0, True)],
    "antenna_bad.gds": [(0.0, 99.0, False)],
}


def box(left, bottom, right, top):
    return kdb.DBox(left, bottom, right, top)


def draw_gate(cell, layers, x, plate, diode):
    # transistor: Activ 2 x 1 um, crossed by a 0.13 um poly line
    cell.shapes(layers[ACTIV]).insert(box(x, 0.0, x + 2.0, 1.0))
    cell.shapes(layers[GATPOLY]).insert(box(x + 0.935, -0.5, x + 1.065, 2.6))
    # poly pad with a contact, Metal1 pad, Via1 and the Metal2 plate (0.5 um wide)
    cell.shapes(layers[GATPOLY]).insert(box(x + 0.8, 2.4, x + 1.2, 3.0))
    cell.shapes(layers[CONT]).insert(box(x + 0.92, 2.62, x + 1.08, 2.78))
    cell.shapes(layers[METAL1]).insert(box(x + 0.8, 2.4, x + 1.2, 3.0))
    cell.shapes(layers[VIA1]).insert(box(x + 0.905, 2.605, x + 1.095, 2.795))
    cell.shapes(layers[METAL2]).insert(box(x + 0.8, 2.45, x + 0.8 + plate, 2.95))
    if diode:
        # 1 x 1 um diffusion, contacted and joined to the gate's pad on Metal1
        cell.shapes(layers[ACTIV]).insert(box(x + 3.0, 2.2, x + 4.0, 3.2))
        cell.shapes(layers[CONT]).insert(box(x + 3.42, 2.62, x + 3.58, 2.78))
        cell.shapes(layers[METAL1]).insert(box(x + 0.8, 2.4, x + 3.8, 3.0))


parser = argparse.ArgumentParser()
parser.add_argument("folder")
folder = parser.parse_args().folder
os.makedirs(folder, exist_ok=True)
for name, gates in CASES.items():
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(name.removesuffix(".gds"))
    layers = {spec: layout.layer(*spec) for spec in (ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2)}
    for x, plate, diode in gates:
        draw_gate(top, layers, x, plate, diode)
    layout.write(os.path.join(folder, name))
