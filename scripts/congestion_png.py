import re
import struct
import sys
import zlib

import odb

LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


# Dark blue at no use, through green and yellow to red at full use; white where a gcell overflows.
def colour_of(ratio):
    if ratio > 1.0:
        return (255, 255, 255)
    stops = ((0.0, (20, 30, 80)), (0.5, (40, 160, 80)), (0.8, (230, 210, 60)), (1.0, (220, 40, 40)))
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(first, second))
    return stops[-1][1]


def main():
    database, picture, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    report = sys.argv[4] if len(sys.argv) > 4 else None
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    scale = width / die.dx()
    height = max(1, int(die.dy() * scale))
    pixels = bytearray((20, 20, 28) * (width * height))

    def fill(x_min, y_min, x_max, y_max, colour):
        x0 = max(0, int((x_min - die.xMin()) * scale))
        x1 = min(width, max(x0 + 1, int((x_max - die.xMin()) * scale)))
        y0 = max(0, int((die.yMax() - y_max) * scale))
        y1 = min(height, max(y0 + 1, int((die.yMax() - y_min) * scale)))
        for y in range(y0, y1):
            pixels[3 * (y * width + x0):3 * (y * width + x1)] = bytes(colour) * (x1 - x0)

    # GCELL USE
    # Each gcell takes the fuller of its two directions, each summed over the signal layers.
    # A gcell over a macro counts the macro's blockages as used, so it is drawn as the
    # macro unless it overflows. A stage that did not finish has no usage in its
    # database, so the router's congestion report gives the overflowing gcells instead.
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]

    def in_macro(x, y):
        return any(box.xMin() <= x < box.xMax() and box.yMin() <= y < box.yMax() for box in macros)

    worst = 0.0
    overflowing = 0
    if report is None:
        grid = block.getGCellGrid()
        if grid is None:
            sys.exit(f"congestion: FAIL, {database} has no gcell grid")
        tech = db.getTech()
        layers = [tech.findLayer(name) for name in LAYERS]
        x_lines = list(grid.getGridX()) + [die.xMax()]
        y_lines = list(grid.getGridY()) + [die.yMax()]
        total_capacity = 0
        for column in range(len(x_lines) - 1):
            for row in range(len(y_lines) - 1):
                use = {"HORIZONTAL": 0, "VERTICAL": 0}
                capacity = {"HORIZONTAL": 0, "VERTICAL": 0}
                for layer in layers:
                    direction = layer.getDirection()
                    use[direction] += grid.getUsage(layer, column, row)
                    capacity[direction] += grid.getCapacity(layer, column, row)
                total_capacity += sum(capacity.values())
                ratio = max((use[d] / capacity[d]) if capacity[d] else (2.0 if use[d] else 0.0) for d in use)
                overflowing += ratio > 1.0
                middle_x = (x_lines[column] + x_lines[column + 1]) // 2
                middle_y = (y_lines[row] + y_lines[row + 1]) // 2
                if ratio <= 1.0 and in_macro(middle_x, middle_y):
                    colour = (30, 40, 70)
                else:
                    worst = max(worst, ratio)
                    colour = colour_of(ratio)
                fill(x_lines[column], y_lines[row], x_lines[column + 1], y_lines[row + 1], colour)
        if total_capacity == 0:
            sys.exit(f"congestion: FAIL, {database} holds no gcell capacity")
    else:
        pattern = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
        with open(report) as file:
            text = file.read()
        boxes = pattern.findall(text)
        if text.count("violation type") != len(boxes):
            sys.exit(f"congestion: FAIL, {report} has entries without a box")
        for box in boxes:
            x_min, y_min, x_max, y_max = (int(float(value) * dbu) for value in box)
            fill(x_min, y_min, x_max, y_max, (255, 255, 255))
        overflowing = len(boxes)

    # MACROS
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            for x in (box.xMin(), box.xMax()):
                fill(x, box.yMin(), x, box.yMax(), (60, 110, 200))
            for y in (box.yMin(), box.yMax()):
                fill(box.xMin(), y, box.xMax(), y, (60, 110, 200))

    write_png(picture, width, height, pixels)
    fullest = "" if report else f", fullest gcell outside the macros {worst:.2f}"
    print(f"{picture}: {width} x {height} pixels, {overflowing} overflowing gcells{fullest}")


main()
