#!/usr/bin/env python3
import argparse
import re
import sys

TAPS_LISTED = 10


def ranges(indices):
    # 0 1 2 5 6 -> "0:2, 5:6"
    indices = sorted(indices)
    runs = []
    for index in indices:
        if runs and index == runs[-1][1] + 1:
            runs[-1][1] = index
        else:
            runs.append([index, index])
    return ", ".join(f"{low}" if low == high else f"{high}:{low}" for low, high in runs)


def port_groups(names):
    buses = {}
    for name in names:
        found = re.match(r"(.+)\[(\d+)\]$", name)
        if found:
            buses.setdefault(found.group(1), []).append(int(found.group(2)))
        else:
            buses.setdefault(name, [])
    return "; ".join(f"``{bus}[{ranges(bits)}]``" if bits else f"``{bus}``" for bus, bits in sorted(buses.items()))


def table(rows, headings):
    widths = [max(len(heading), *(len(row[i]) for row in rows)) for i, heading in enumerate(headings)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(h.ljust(w) for h, w in zip(headings, widths)).rstrip(), rule]
    lines += [" ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Outline, pins by edge and layer, supply pins and keep-outs of a LEF abstract.")
    parser.add_argument("lef")
    parser.add_argument("--macro", required=True)
    arguments = parser.parse_args()

    text = open(arguments.lef).read()
    macro = re.search(rf"^MACRO {re.escape(arguments.macro)}\s*$(.*?)^END {re.escape(arguments.macro)}\s*$", text, re.M | re.S)
    if not macro:
        print(f"pin table: FAIL, no MACRO {arguments.macro} in {arguments.lef}")
        return 1
    body = macro.group(1)
    width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups())

    signals = {}
    supplies = []
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        use = re.search(r"USE\s+(\w+)", pin).group(1)
        shapes = []
        for layer, rects in re.findall(r"LAYER\s+(\S+)\s*;(.*?)(?=LAYER|END)", pin, re.S):
            for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", rects):
                shapes.append((layer, *map(float, rect)))
        if not shapes:
            print(f"pin table: FAIL, pin {name} has no shape")
            return 1
        if use in ("POWER", "GROUND"):
            supplies.append((name, use, shapes))
            continue
        layer, x1, y1, x2, y2 = shapes[0]
        if x1 <= 0.01:
            edge, position = "west", (y1 + y2) / 2
        elif x2 >= width - 0.01:
            edge, position = "east", (y1 + y2) / 2
        elif y1 <= 0.01:
            edge, position = "south", (x1 + x2) / 2
        elif y2 >= height - 0.01:
            edge, position = "north", (x1 + x2) / 2
        else:
            edge, position = "inside", x1
        signals.setdefault((edge, layer), []).append((name, position, x2 - x1, y2 - y1))

    print(f"Outline of ``{arguments.macro}``: {width:.2f} x {height:.2f} um, origin at the lower left corner.\n")
    rows = []
    for (edge, layer), pins in sorted(signals.items(), key=lambda item: ["west", "north", "east", "south", "inside"].index(item[0][0])):
        positions = [pin[1] for pin in pins]
        sizes = sorted({f"{pin[2]:.2f} x {pin[3]:.2f}" for pin in pins})
        rows.append((edge, layer, str(len(pins)), f"{min(positions):.2f} to {max(positions):.2f}",
                     ", ".join(sizes), port_groups([pin[0] for pin in pins])))
    print(table(rows, ["edge", "layer", "pins", "from, to (um)", "shape (um)", "ports"]))
    print()
    # A grid of straps is summed up, while a few taps are listed one by one.
    rows = []
    for name, use, shapes in supplies:
        if len(shapes) > TAPS_LISTED:
            layers = sorted({shape[0] for shape in shapes})
            widths = sorted({f"{min(s[3] - s[1], s[4] - s[2]):.2f}" for s in shapes})
            rows.append((name, ", ".join(layers), f"{len(shapes)} straps", "", "", ", ".join(widths)))
            continue
        for layer, x1, y1, x2, y2 in sorted(shapes, key=lambda shape: (shape[2], shape[1])):
            edge = "south" if y1 <= 0.01 else "north" if y2 >= height - 0.01 else "west" if x1 <= 0.01 \
                else "east" if x2 >= width - 0.01 else "inside"
            rows.append((name, layer, edge, f"{x1:.2f} to {x2:.2f}", f"{y1:.2f} to {y2:.2f}",
                         f"{min(x2 - x1, y2 - y1):.2f}"))
    print(table(rows, ["supply", "layer", "position", "x (um)", "y (um)", "width (um)"]))
    print()
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    layers = re.findall(r"LAYER\s+(\S+)", obstruction.group(1)) if obstruction else []
    print(f"Obstructions: {', '.join(layers) if layers else 'none'}.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
