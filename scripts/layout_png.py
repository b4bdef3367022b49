import os
import struct
import sys
import zlib

import odb

COLOURS = {
    "background": (20, 20, 28),
    "core": (45, 45, 58),
    "macro": (60, 110, 200),
    "block": (90, 150, 120),
    "cell": (235, 200, 90),
    "pin": (240, 70, 70),
    "supply": (120, 70, 90),
    "marked": (255, 60, 255),
}


def rect_of(box):
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    # An optional fourth argument names a file of instance names, one a line
    # (an ECO's eco_cells.txt), whose cells are drawn as marked squares.
    database, picture, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    marked = []
    if len(sys.argv) > 4:
        with open(sys.argv[4]) as file:
            marked = [line.strip() for line in file if line.strip()]
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    scale = width / die.dx()
    height = max(1, int(die.dy() * scale))
    pixels = bytearray(COLOURS["background"] * (width * height))
    density = [0.0] * (width * height)

    def fill(box, colour):
        x0 = max(0, int((box.xMin() - die.xMin()) * scale))
        x1 = min(width, max(x0 + 1, int((box.xMax() - die.xMin()) * scale)))
        y0 = max(0, int((die.yMax() - box.yMax()) * scale))
        y1 = min(height, max(y0 + 1, int((die.yMax() - box.yMin()) * scale)))
        for y in range(y0, y1):
            for x in range(x0, x1):
                pixels[3 * (y * width + x):3 * (y * width + x) + 3] = bytes(colour)

    # CORE AND MACROS
    fill(block.getCoreArea(), COLOURS["core"])
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            colour = COLOURS["macro"] if master.getName().startswith("RM_") else COLOURS["block"]
            fill(rect_of(inst.getBBox()), colour)

    # CELL DENSITY
    pixel_area = (1 / scale) ** 2
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller() or not inst.isPlaced():
            continue
        box = rect_of(inst.getBBox())
        x = int((box.xMin() - die.xMin()) * scale)
        y = int((die.yMax() - box.yMax()) * scale)
        if 0 <= x < width and 0 <= y < height:
            density[y * width + x] += box.dx() * box.dy() / pixel_area
    for index, value in enumerate(density):
        if value > 0:
            share = min(1.0, 1.5 * value)
            base = pixels[3 * index:3 * index + 3]
            pixels[3 * index:3 * index + 3] = bytes(int(b + (c - b) * share) for b, c in zip(base, COLOURS["cell"]))

    # PINS
    for term in block.getBTerms():
        supply = term.getSigType() in ("POWER", "GROUND")
        for pin in term.getBPins():
            for box in pin.getBoxes():
                if supply:
                    fill(box, COLOURS["supply"])
                    continue
                grown = odb.Rect(box.xMin() - int(2 / scale), box.yMin() - int(2 / scale), box.xMax() + int(2 / scale), box.yMax() + int(2 / scale))
                fill(grown, COLOURS["pin"])

    # MARKED CELLS
    for name in marked:
        inst = block.findInst(name)
        if inst is None:
            raise SystemExit(f"{name}: no such instance in {database}")
        box = rect_of(inst.getBBox())
        centre_x, centre_y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
        half = int(1.5 / scale)
        fill(odb.Rect(centre_x - half, centre_y - half, centre_x + half, centre_y + half), COLOURS["marked"])

    write_png(picture, width, height, pixels)
    print(f"{picture}: {width} x {height} pixels, {len(marked)} cells marked, {die.dx() / block.getDbUnitsPerMicron():.2f} x {die.dy() / block.getDbUnitsPerMicron():.2f} um")


main()
