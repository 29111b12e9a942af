#!/usr/bin/env python3
"""Wide TopMetal2 spacing on the final GDS, the kit's recommended rule TM2.bR

TM2.bR asks for 5.0 um of space beside a TopMetal2 line wider than 5.0 um,
over a parallel run of more than 50.0 um. Sign-off's DRC does not report it,
and the kit's own deck, run on its TopMetal2 table with the recommended rules
on, found nothing on a layout that breaks it: its two-layer separation check
passes two 10 um lines 4 um apart. This check measures the rule itself.

The wide part of TopMetal2 is what survives shrinking the merged layer by
half the width and growing it back. Every space under 5.0 um between
TopMetal2 edges whose projection on each other is longer than 50.0 um is
a marker where either edge lies on the boundary of that wide part. Shapes
over the inductor marking layer are left out, as the rule leaves them out.
Run with the Python that has the klayout module.
"""

import argparse
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)
WIDTH_UM = 5.0
RUN_UM = 50.0
SPACE_UM = 5.0
SHOWN = 10


def region(layout, cell, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    return db.Region(cell.begin_shapes_rec(index))


def markers(layout, cell):
    """TopMetal2's shape count, the wide part's, and the edge pairs that break the rule."""
    um = lambda value: int(round(value / layout.dbu))
    metal = region(layout, cell, TOPMETAL2)
    metal.merge()
    metal -= region(layout, cell, INDUCTOR)
    half = um(WIDTH_UM / 2)
    wide = metal.sized(-half).sized(half) & metal
    wide_edges = wide.edges()
    pairs = metal.space_check(um(SPACE_UM), False, db.Metrics.Euclidian, None, um(RUN_UM) + 1, None)
    found = []
    for pair in pairs.each():
        beside = (db.Edges([pair.first]) & wide_edges).count() + (db.Edges([pair.second]) & wide_edges).count()
        if beside:
            found.append(pair)
    return metal.count(), wide.count(), found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--topcell", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"topmetal2 spacing: FAIL, cannot read {args.gds}: {error}")
        return 1
    cell = layout.cell(args.topcell)
    if cell is None:
        print(f"topmetal2 spacing: FAIL, no cell {args.topcell} in {args.gds}")
        return 1
    shapes, wide, found = markers(layout, cell)
    print(f"topmetal2 spacing: {shapes} merged TopMetal2 shapes of {args.topcell} in {args.gds}, "
          f"{wide} of them wider than {WIDTH_UM} um in part")
    if shapes == 0 or wide == 0:
        print("topmetal2 spacing: FAIL, no TopMetal2 line wider than the rule's width was found, so nothing was judged")
        return 1
    if found:
        for pair in found[:SHOWN]:
            box = pair.bbox().to_dtype(layout.dbu)
            centre = box.center()
            run = max(pair.first.to_dtype(layout.dbu).length(), pair.second.to_dtype(layout.dbu).length())
            print(f"topmetal2 spacing: TM2.bR {pair.distance() * layout.dbu:.2f} um over {run:.1f} um "
                  f"at ({centre.x:.2f}, {centre.y:.2f})")
        print(f"topmetal2 spacing: FAIL, {len(found)} spaces under {SPACE_UM} um beside a line wider than "
              f"{WIDTH_UM} um over a run of more than {RUN_UM} um (TM2.bR)")
        return 1
    print(f"topmetal2 spacing: PASS, {SPACE_UM} um or more beside every line wider than {WIDTH_UM} um "
          f"over a run of more than {RUN_UM} um (TM2.bR)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
