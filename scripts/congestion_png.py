import os
import re
import struct
import sys
import zlib

import odb

# Global routing congestion on the die, with the macros. With a report, the
# overflow that the global router wrote out, else the usage of every gcell
# as the router stored it in the database (REPORT given as -).
# Usage: openroad -python congestion_png.py DATABASE REPORT PICTURE WIDTH

BACKGROUND = (20, 20, 28)
CORE = (45, 45, 58)
MACRO = (60, 110, 200)
HORIZONTAL = (240, 70, 70)
VERTICAL = (90, 220, 120)

ENTRY = re.compile(r"violation type: (Horizontal|Vertical) congestion.*?overflow:(\d+).*?"
                   r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def adjustments():
    # The router's usage counts the tracks that the layer adjustments hold
    # back, so they are taken off again, as route_layers.tcl sets them.
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "common", "route_layers.tcl")
    shares = {}
    with open(path) as file:
        for line in file:
            found = re.match(r"set_global_routing_layer_adjustment Metal(\d)(?:-\S+)? ([\d.]+)", line.strip())
            if found:
                shares[int(found.group(1))] = float(found.group(2))
    if not shares:
        sys.exit(f"{path}: no layer adjustment could be read")
    return shares


def draw_usage(db, block, span, pixels, width, macros):
    # The share of each gcell's adjusted capacity that the routes take, over
    # the layers of each direction, dark up to 50% and full colour at 100%. A range of layers in route_layers.tcl starts at its first layer
    # and holds for every layer above it.
    held = adjustments()
    dbu = block.getDbUnitsPerMicron()
    grid = block.getGCellGrid()
    if grid is None:
        sys.exit("the database holds no global routing grid")
    xs = list(grid.getGridX()) + [block.getDieArea().xMax()]
    ys = list(grid.getGridY()) + [block.getDieArea().yMax()]
    layers = {"Horizontal": [], "Vertical": []}
    for layer in db.getTech().getLayers():
        if layer.getType() == "ROUTING" and block.getMinRoutingLayer() <= layer.getRoutingLevel() <= block.getMaxRoutingLayer():
            direction = "Horizontal" if layer.getDirection() == "HORIZONTAL" else "Vertical"
            layers[direction].append(layer)
    full = {"Horizontal": 0, "Vertical": 0}
    for x in range(len(xs) - 1):
        for y in range(len(ys) - 1):
            centre_x = (xs[x] + xs[x + 1]) // 2
            centre_y = (ys[y] + ys[y + 1]) // 2
            if any(x0 <= centre_x <= x1 and y0 <= centre_y <= y1 for x0, y0, x1, y1 in macros):
                continue
            shares = {}
            for direction, members in layers.items():
                used = free = 0.0
                for layer in members:
                    level = max(number for number in held if number <= int(layer.getName()[-1]))
                    capacity = grid.getCapacity(layer, x, y)
                    reserved = capacity * held[level]
                    used += grid.getUsage(layer, x, y) - reserved
                    free += capacity - reserved
                shares[direction] = used / free if free > 0 else 1.0
                if shares[direction] >= 0.95:
                    full[direction] += 1
            red = min(1.0, max(0.0, (shares["Horizontal"] - 0.5) / 0.5))
            green = min(1.0, max(0.0, (shares["Vertical"] - 0.5) / 0.5))
            if red == 0 and green == 0:
                continue
            colour = (int(40 + 215 * red), int(40 + 215 * green), 50)
            left, right, top, bottom = span(xs[x] / dbu, ys[y] / dbu, xs[x + 1] / dbu, ys[y + 1] / dbu)
            for row in range(top, bottom):
                for column in range(left, right):
                    pixels[3 * (row * width + column):3 * (row * width + column) + 3] = bytes(colour)
    print(f"gcells outside the macros at 95% or more: {full['Horizontal']} horizontal, {full['Vertical']} vertical")


def main():
    database, report, picture, width = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    scale = width / (die.dx() / dbu)
    height = max(1, int(die.dy() / dbu * scale))
    pixels = bytearray(BACKGROUND * (width * height))

    def span(x0, y0, x1, y1):
        left = max(0, int(x0 * scale))
        right = min(width, max(left + 1, int(x1 * scale)))
        top = max(0, int((die.yMax() / dbu - y1) * scale))
        bottom = min(height, max(top + 1, int((die.yMax() / dbu - y0) * scale)))
        return left, right, top, bottom

    def fill(box, colour):
        left, right, top, bottom = span(*box)
        for y in range(top, bottom):
            for x in range(left, right):
                pixels[3 * (y * width + x):3 * (y * width + x) + 3] = bytes(colour)

    core = block.getCoreArea()
    fill([core.xMin() / dbu, core.yMin() / dbu, core.xMax() / dbu, core.yMax() / dbu], CORE)
    macros = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            macros.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            fill([coordinate / dbu for coordinate in macros[-1]], MACRO)

    # The macros block the lower layers, so their gcells are left out of the usage map.
    if report == "-":
        draw_usage(db, block, span, pixels, width, macros)
        write_png(picture, width, height, pixels)
        return

    # OVERFLOW
    # Each gcell is drawn by direction, brighter with more overflow (full at 4 tracks).
    with open(report) as file:
        text = file.read()
    entries = ENTRY.findall(text)
    if "violation type" in text and not entries:
        sys.exit(f"{report}: no entry could be read")
    totals = {"Horizontal": 0, "Vertical": 0}
    for direction, overflow, x0, y0, x1, y1 in entries:
        totals[direction] += int(overflow)
        colour = HORIZONTAL if direction == "Horizontal" else VERTICAL
        share = min(1.0, 0.35 + int(overflow) / 4)
        left, right, top, bottom = span(float(x0), float(y0), float(x1), float(y1))
        for y in range(top, bottom):
            for x in range(left, right):
                base = pixels[3 * (y * width + x):3 * (y * width + x) + 3]
                pixels[3 * (y * width + x):3 * (y * width + x) + 3] = bytes(
                    max(b, int(b + (c - b) * share)) for b, c in zip(base, colour))

    write_png(picture, width, height, pixels)
    print(f"{picture}: {len(entries)} gcells over capacity, overflow {totals['Horizontal']} horizontal, "
          f"{totals['Vertical']} vertical")


main()
