#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

# TopMetal2 drawing in the kit's GDS numbering.
TOPMETAL2 = (134, 0)

# The kit's TM2.bR: lines more than 5 um wide keep 5 um from every other
# TopMetal2 line where the two run side by side for more than 50 um.
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def read_layout(path, lefs):
    options = db.LoadLayoutOptions()
    if path.lower().endswith(".def"):
        config = options.lefdef_config
        config.map_file = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map")
        config.lef_files = lefs
        config.read_lef_with_def = False
        options.lefdef_config = config
    layout = db.Layout()
    layout.read(path, options)
    return layout


def run_length(pair):
    first, second = pair.first, pair.second
    if first.dy() == 0 and second.dy() == 0:
        low = max(min(first.x1, first.x2), min(second.x1, second.x2))
        high = min(max(first.x1, first.x2), max(second.x1, second.x2))
    else:
        low = max(min(first.y1, first.y2), min(second.y1, second.y2))
        high = min(max(first.y1, first.y2), max(second.y1, second.y2))
    return max(0, high - low)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="GDS, or DEF read with the LEF files given")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--top", help="top cell, if the file has several")
    arguments = parser.parse_args()

    try:
        layout = read_layout(arguments.layout, arguments.lef)
    except RuntimeError as error:
        print(f"FAIL read      {arguments.layout}: {error}")
        print("TopMetal2 spacing: nothing could be measured, so the check failed")
        return 1
    top = layout.cell(arguments.top) if arguments.top else layout.top_cell()
    if top is None:
        print(f"FAIL read      no top cell in {arguments.layout}")
        print("TopMetal2 spacing: nothing could be measured, so the check failed")
        return 1
    um = 1.0 / layout.dbu

    # LINES
    index = layout.find_layer(*TOPMETAL2)
    metal = db.Region()
    if index is not None:
        metal = db.Region(top.begin_shapes_rec(index)).merged()
    half = int(round(WIDE_UM / 2 * um))
    wide = metal.sized(-half).sized(half) & metal
    failures = 0
    if metal.is_empty():
        print(f"FAIL lines     no TopMetal2 shape in {top.name}")
        failures += 1
    else:
        print(f"PASS lines     {metal.count()} TopMetal2 polygons in {top.name}, "
              f"{wide.count()} parts wider than {WIDE_UM:g} um")

    # SPACING
    # Every TopMetal2 edge is measured against the edges of the wide parts,
    # as the kit's deck does, so wide to narrow and wide to wide both count.
    pairs = metal.separation_check(wide, int(round(SPACE_UM * um)), False, db.Metrics.Euclidian,
                                   None, int(round(RUN_UM * um)) + 1, None)
    shown = 0
    for pair in pairs.each():
        if shown < 20:
            box = pair.bbox()
            print(f"  space {pair.distance() / um:.3f} um over a run of {run_length(pair) / um:.2f} um "
                  f"at ({box.center().x / um:.2f}, {box.center().y / um:.2f}) um")
        shown += 1
    passed = pairs.count() == 0 and not metal.is_empty()
    print(f"{'PASS' if passed else 'FAIL'} TM2.bR     {pairs.count()} places under {SPACE_UM:g} um "
          f"beside a line over {WIDE_UM:g} um wide for more than {RUN_UM:g} um")
    failures += 0 if passed else 1

    if failures:
        print(f"TopMetal2 spacing: {failures} of 2 checks failed")
        return 1
    print("TopMetal2 spacing: all 2 checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
