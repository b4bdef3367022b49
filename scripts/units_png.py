import struct
import sys
import zlib

import odb

# Placed partition with every cell coloured by the unit it belongs to.
# Usage: openroad -python units_png.py DATABASE PICTURE WIDTH

BACKGROUND = (20, 20, 28)
CORE = (45, 45, 58)
MACRO = (60, 110, 200)
COLOURS = {
    "window": (240, 200, 60),
    "inner rank": (240, 80, 80),
    "outer rank": (220, 90, 220),
    "sweep": (80, 200, 240),
    "queue, slot and BIST": (120, 230, 120),
    "other": (150, 150, 150),
}
PREFIXES = [
    ("u_window.", "window"),
    ("u_inner_rank.", "inner rank"),
    ("u_outer_rank.", "outer rank"),
    ("g_bank", "sweep"),
    ("u_queue.", "queue, slot and BIST"),
    ("u_slot.", "queue, slot and BIST"),
    ("u_march.", "queue, slot and BIST"),
]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def units(block):
    # The netlist is flat, so only registers carry the unit in their names.
    # Every other cell takes the unit of the first register it drives,
    # found by walking back from the registers' inputs. Clock gates and
    # clock buffers belong to no unit.
    unit_of = {}
    front = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() != "CORE" or not master.isSequential() or "u_gate" in inst.getName():
            continue
        for prefix, unit in PREFIXES:
            if inst.getName().startswith(prefix):
                unit_of[inst.getName()] = unit
                front.append(inst)
                break
    while front:
        following = []
        for inst in front:
            unit = unit_of[inst.getName()]
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if not iterm.isInputSignal() or net is None or net.getSigType() != "SIGNAL":
                    continue
                for driver in net.getITerms():
                    cell = driver.getInst()
                    master = cell.getMaster()
                    if (not driver.isOutputSignal() or master.getType() != "CORE" or master.isSequential()
                            or cell.getName() in unit_of):
                        continue
                    unit_of[cell.getName()] = unit
                    following.append(cell)
        front = following
    return unit_of


def main():
    database, picture, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    scale = width / die.dx()
    height = max(1, int(die.dy() * scale))
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(box, colour):
        left = max(0, int((box.xMin() - die.xMin()) * scale))
        right = min(width, max(left + 1, int((box.xMax() - die.xMin()) * scale)))
        top = max(0, int((die.yMax() - box.yMax()) * scale))
        bottom = min(height, max(top + 1, int((die.yMax() - box.yMin()) * scale)))
        for y in range(top, bottom):
            for x in range(left, right):
                pixels[3 * (y * width + x):3 * (y * width + x) + 3] = bytes(colour)

    fill(block.getCoreArea(), CORE)
    unit_of = units(block)
    area = dict.fromkeys(COLOURS, 0.0)
    dbu = block.getDbUnitsPerMicron()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            fill(inst.getBBox(), MACRO)
        elif master.getType() == "CORE" and not master.isFiller() and inst.isPlaced():
            unit = unit_of.get(inst.getName(), "other")
            area[unit] += master.getWidth() * master.getHeight() / dbu / dbu
            fill(inst.getBBox(), COLOURS[unit])

    write_png(picture, width, height, pixels)
    print(picture + ": " + ", ".join(f"{unit} {value:,.0f} um2" for unit, value in area.items()))


main()
