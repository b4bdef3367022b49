#!/usr/bin/env python3
import argparse
import sys

import klayout.db as kdb
import klayout.rdb as rdb

TOPMETAL2 = (134, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def fail(message):
    print(f"tm2-spacing: FAIL, {message}")
    sys.exit(1)


def read_gds(path, top_name):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} could not be read ({error})")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            fail(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{path} has {len(tops)} top cells, name one with --top")
        top = tops[0]
    # The region is flattened here, because it reads its shapes from the
    # layout lazily and the layout is gone after the return.
    layer = layout.find_layer(*TOPMETAL2)
    region = kdb.Region()
    if layer is not None:
        region = kdb.Region(top.begin_shapes_rec(layer))
        region.flatten()
        region.merge()
    return region, layout.dbu, top.name


# Box lists hold one "TopMetal2 XMIN YMIN XMAX YMAX" line per shape, in um.
# Comment lines start with '#'. Any other line is an error.
def read_boxes(path):
    dbu = 0.001
    region = kdb.Region()
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path} could not be read ({error})")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        try:
            if len(fields) != 5 or fields[0] != "TopMetal2":
                raise ValueError
            left, bottom, right, top = (round(float(value) / dbu) for value in fields[1:])
        except ValueError:
            fail(f"{path} line {number} is not a TopMetal2 box: {line.strip()}")
        region.insert(kdb.Box(left, bottom, right, top))
    return region, dbu, path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="GDS or OASIS file, or a .txt box list")
    parser.add_argument("--top", help="top cell, when the file has several")
    parser.add_argument("--markers", help="write the violations here as a KLayout report")
    arguments = parser.parse_args()

    if arguments.layout.endswith(".txt"):
        region, dbu, name = read_boxes(arguments.layout)
    else:
        region, dbu, name = read_gds(arguments.layout, arguments.top)
    region.merge()
    if region.is_empty():
        fail(f"{name} has no TopMetal2 shapes")

    # WIDE PARTS
    # Shrinking by half the width and growing back keeps only the parts
    # wider than 5 um, as the kit's deck does. A line of exactly 5 um vanishes.
    half = round(WIDE_UM / 2 / dbu)
    wide = region.sized(-half).sized(half)

    # SPACING
    # The run must exceed 50 um, so the least projection is one grid step
    # above it.
    markers = region.separation_check(
        wide, round(SPACE_UM / dbu), False, kdb.Region.Euclidian, None, round(RUN_UM / dbu) + 1, None)

    if arguments.markers:
        report = rdb.ReportDatabase("TM2.bR")
        cell = report.create_cell(name)
        category = report.create_category("TM2.bR")
        report.create_items(cell.rdb_id(), category.rdb_id(), kdb.CplxTrans(dbu), markers)
        report.save(arguments.markers)

    count = markers.count()
    wide_count = wide.count()
    lines = region.count()
    if count == 0:
        print(f"tm2-spacing: PASS, {name}: {lines} TopMetal2 shapes, {wide_count} wider than {WIDE_UM:g} um, "
              f"no pair closer than {SPACE_UM:g} um over more than {RUN_UM:g} um")
        return 0

    closest = min(pair.distance() for pair in markers.each()) * dbu
    for pair in list(markers.each())[:10]:
        box = pair.bbox()
        print(f"  miss at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f}) um, "
              f"{pair.distance() * dbu:.2f} um apart")
    print(f"tm2-spacing: FAIL, {name}: {count} {'place' if count == 1 else 'places'} where a line wider than {WIDE_UM:g} um runs over {RUN_UM:g} um "
          f"beside another, closest {closest:.2f} um, at least {SPACE_UM:g} um")
    return 1


if __name__ == "__main__":
    sys.exit(main())
