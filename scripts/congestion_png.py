import re
import struct
import sys
import zlib

import odb

LAYERS = ["Metal3", "Metal5", "Metal2", "Metal4"]
RAMP = [
    (0.0, (25, 25, 40)),
    (0.5, (40, 60, 160)),
    (0.75, (40, 170, 90)),
    (0.9, (230, 200, 60)),
    (1.0, (230, 60, 40)),
]
MACRO = (90, 90, 100)
OVERFLOW = (255, 0, 255)
GAP = 4


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def colour(fill):
    if fill > 1.0:
        return OVERFLOW
    for (low, lower), (high, upper) in zip(RAMP, RAMP[1:]):
        if fill <= high:
            share = max(0.0, (fill - low) / (high - low))
            return tuple(int(a + (b - a) * share) for a, b in zip(lower, upper))
    return RAMP[-1][1]


def macro_boxes(block):
    return [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]


def covered(boxes, x0, y0, x1, y1):
    for box in boxes:
        if box.xMin() <= x0 and x1 <= box.xMax() and box.yMin() <= y0 and y1 <= box.yMax():
            return True
    return False


def edges(block, die):
    grid = block.getGCellGrid()
    if grid is None:
        sys.exit(f"congestion_png: FAIL, {block.getName()} has no global routing grid")
    xs = list(grid.getGridX()) + [die.xMax()]
    ys = list(grid.getGridY()) + [die.yMax()]
    return grid, xs, ys


# FILL PER LAYER
# The grid's usage holds the layer adjustments and the macros' blockages
# as well as the wires, so a full gcell is one that the router could not
# add to. Gcells under a macro are drawn grey.
def layer_maps(block, die, scale):
    grid, xs, ys = edges(block, die)
    tech = block.getDataBase().getTech()
    columns, rows = len(xs) - 1, len(ys) - 1
    boxes = macro_boxes(block)
    width = 2 * columns * scale + GAP
    height = 2 * rows * scale + GAP
    pixels = bytearray((255, 255, 255) * (width * height))
    summary = []
    for panel, name in enumerate(LAYERS):
        layer = tech.findLayer(name)
        left = (panel % 2) * (columns * scale + GAP)
        top = (panel // 2) * (rows * scale + GAP)
        full = 0
        for x in range(columns):
            for y in range(rows):
                capacity = grid.getCapacity(layer, x, y)
                usage = grid.getUsage(layer, x, y)
                if covered(boxes, xs[x], ys[y], xs[x + 1], ys[y + 1]):
                    paint = MACRO
                else:
                    fill = usage / capacity if capacity else 1.0
                    full += fill >= 1.0
                    paint = colour(fill)
                for dy in range(scale):
                    row = top + (rows - 1 - y) * scale + dy
                    for dx in range(scale):
                        index = 3 * (row * width + left + x * scale + dx)
                        pixels[index:index + 3] = bytes(paint)
        summary.append(f"{name} {full} full gcells")
    return width, height, pixels, ", ".join(summary)


# OVERFLOW FROM A REPORT
# A stopped global route writes no database, so its congestion report is
# drawn over the placed design instead, every overflowing gcell in red.
def report_map(block, die, scale, report):
    dbu = block.getDbUnitsPerMicron()
    boxes = macro_boxes(block)
    pattern = re.compile(r"overflow:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    text = open(report).read()
    markers = pattern.findall(text)
    if not markers or text.count("violation type") != len(markers):
        sys.exit(f"congestion_png: FAIL, {text.count('violation type')} markers in {report}, {len(markers)} read")
    pitch = round((float(markers[0][3]) - float(markers[0][1])) * dbu)
    xs = list(range(die.xMin(), die.xMax(), pitch)) + [die.xMax()]
    ys = list(range(die.yMin(), die.yMax(), pitch)) + [die.yMax()]
    columns, rows = len(xs) - 1, len(ys) - 1
    width, height = columns * scale, rows * scale
    pixels = bytearray(RAMP[0][1] * (width * height))
    overflow = {}
    for amount, x0, y0, x1, y1 in markers:
        key = (round(float(x0) * dbu), round(float(y0) * dbu))
        overflow[key] = overflow.get(key, 0) + int(amount)
    for x in range(columns):
        for y in range(rows):
            if covered(boxes, xs[x], ys[y], xs[x + 1], ys[y + 1]):
                paint = MACRO
            elif (xs[x], ys[y]) in overflow:
                paint = colour(1.0)
            else:
                continue
            for dy in range(scale):
                row = (rows - 1 - y) * scale + dy
                for dx in range(scale):
                    index = 3 * (row * width + x * scale + dx)
                    pixels[index:index + 3] = bytes(paint)
    return width, height, pixels, f"{len(markers)} overflowing gcells, {sum(overflow.values())} overflow"


def main():
    database, picture, scale = sys.argv[1], sys.argv[2], int(sys.argv[3])
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    if len(sys.argv) > 4:
        width, height, pixels, summary = report_map(block, die, scale, sys.argv[4])
    else:
        width, height, pixels, summary = layer_maps(block, die, scale)
    write_png(picture, width, height, pixels)
    print(f"{picture}: {width} x {height} pixels, {summary}")


main()
