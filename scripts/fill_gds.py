"""Fill Activ, GatPoly and Metal1 to Metal5 of the chip in tiles."""

import argparse
import sys

import klayout.db as db

# Layers of the kit: (layer, datatype)
ACTIV = (1, 0)
ACTIV_FILL = (1, 22)
GATPOLY = (5, 0)
GATPOLY_FILL = (5, 22)
EDGE_SEAL = (39, 0)
TRANS = (26, 0)
METALS = {name: (number, 0) for name, number in
          (("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67))}
PIN = 2
FILL = 22

# Activ squares of 3.8 um on a 5 um pitch, 1.2 um apart, 1.1 um from any cell
# and 3 um inside the seal ring's inner edge. A GatPoly bar of 2.4 um crosses
# each square with 0.2 um of end cap, so the bars of neighbouring squares
# stand 0.8 um apart.
ACTIV_SIZE = 3.8
ACTIV_PITCH = 5.0
CELL_CLEARANCE = 1.1
SEAL_CLEARANCE = 3.0
POLY_WIDTH = 2.4
POLY_CAP = 0.2

# Shapes this far outside a tile count for the fill inside it
HALO = 2.0

# Metal squares first, then squares of 1 um 0.42 um apart in what is left,
# all 0.42 um from other metal and 1 um from TRANS. The first squares are
# spaced so that an empty area stays under the 75% coverage limit of each
# layer and the die under its 60% global limit; Metal2 and Metal3 get the
# densest, because the windows beside the keep-out need them.
METAL_SQUARES = {
    "Metal1": ((2.5, 0.6), (1.0, 0.42)),
    "Metal2": ((2.5, 0.6), (1.0, 0.42)),
    "Metal3": ((2.5, 1.0), (1.0, 0.42)),
    "Metal4": ((2.0, 1.0), (1.0, 0.42)),
    "Metal5": ((2.0, 1.0), (1.0, 0.42)),
}
METAL_SPACE = 0.42
TRANS_CLEARANCE = 1.0

TILE = 200.0


def box(layout, x0, y0, x1, y1):
    """A box in database units from microns."""
    scale = 1 / layout.dbu
    return db.Box(round(x0 * scale), round(y0 * scale), round(x1 * scale), round(y1 * scale))


def layer_region(layout, top, layer, area):
    """The merged shapes of a layer within an area, from the whole hierarchy."""
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    shapes = db.RecursiveShapeIterator(layout, top, index, area)
    region = db.Region(shapes)
    region.merge()
    return region


def make_cell(layout, name, pitch, shapes):
    """A fill cell of one pitch, its shapes centred in it."""
    cell = layout.create_cell(name)
    for layer, (width, height) in shapes:
        index = layout.layer(*layer)
        cell.shapes(index).insert(box(layout, (pitch - width) / 2, (pitch - height) / 2,
                                      (pitch + width) / 2, (pitch + height) / 2))
    return cell


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="GDS with the seal ring")
    parser.add_argument("--keepout", nargs=4, type=float, required=True,
                        help="box in um where nothing below TopMetal1 may go")
    parser.add_argument("--out", required=True, help="GDS file to write")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    print(f"fill: read {args.gds}, top cell {top.name}", flush=True)

    # Fill inside the seal ring and outside the keep-out
    seal = layer_region(layout, top, EDGE_SEAL, top.bbox())
    inside = seal.holes()
    if inside.is_empty():
        print("Error: no seal ring found", file=sys.stderr)
        return 1
    keepout = db.Region(box(layout, *args.keepout))

    # Cell outlines keep Activ and GatPoly fill off every device, taken
    # from the placed instances rather than from their flattened layers; the
    # vias, the seal ring and the kit's TopMetal fill cells hold no device
    outlines = db.Region()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA_") or name == "sealring" or name.endswith("_FILL_CELL"):
            continue
        outlines.insert(instance.bbox())
    outlines.merge()
    device_free = inside.sized(-round(SEAL_CLEARANCE / dbu)) - keepout - outlines.sized(round(CELL_CLEARANCE / dbu))

    # Metal fill in the keep-out goes into a cell of its own, which the die
    # can drop with one instance when the monitor takes the keep-out. The
    # windows of the density rules that cover the keep-out pass only with it.
    keepout_cell = layout.create_cell("pg_fill_keepout")
    top.insert(db.CellInstArray(keepout_cell.cell_index(), db.Trans()))

    # Fill cells
    activ_cell = make_cell(layout, "pg_fill_activ", ACTIV_PITCH,
                           [(ACTIV_FILL, (ACTIV_SIZE, ACTIV_SIZE)),
                            (GATPOLY_FILL, (POLY_WIDTH, ACTIV_SIZE + 2 * POLY_CAP))])
    activ_box = box(layout, 0, 0, ACTIV_PITCH, ACTIV_PITCH)
    metal_cells = {}
    for name, (number, _) in METALS.items():
        for size, space in METAL_SQUARES[name]:
            pitch = size + space
            metal_cells[(name, size)] = (make_cell(layout, f"pg_fill_{name.lower()}_{size:g}", pitch,
                                                   [((number, FILL), (size, size))]),
                                         box(layout, 0, 0, pitch, pitch))

    # Work tile by tile over the die, each fill on a grid from the origin
    bounds = inside.bbox()
    x0, y0, x1, y1 = bounds.left * dbu, bounds.bottom * dbu, bounds.right * dbu, bounds.top * dbu
    columns = int((x1 - x0) / TILE) + 1
    rows = int((y1 - y0) / TILE) + 1
    origin = db.Point(0, 0)
    counts = {}
    for row in range(rows):
        for column in range(columns):
            tile = box(layout, x0 + column * TILE, y0 + row * TILE,
                       x0 + (column + 1) * TILE, y0 + (row + 1) * TILE)
            tile_region = db.Region(tile)

            # Activ and GatPoly where no cell stands
            free = device_free & tile_region
            if not free.is_empty():
                before = top.child_instances()
                top.fill_region(free, activ_cell.cell_index(), activ_box, origin)
                counts["activ"] = counts.get("activ", 0) + top.child_instances() - before

            near = tile.enlarged(round(HALO / dbu), round(HALO / dbu))
            trans = layer_region(layout, top, TRANS, near).sized(round(TRANS_CLEARANCE / dbu))
            # Each metal clear of its own shapes and of TRANS. A fill cell
            # holds its square with half the square spacing all round, so the
            # metal grows by the rest of its clearance.
            for name, layer in METALS.items():
                metal = layer_region(layout, top, layer, near)
                metal += layer_region(layout, top, (layer[0], PIN), near)
                covered = db.Region()
                for size, space in METAL_SQUARES[name]:
                    grown = metal.sized(round((METAL_SPACE - space / 2) / dbu))
                    free = (inside & tile_region) - grown - trans - covered
                    cell, cell_box = metal_cells[(name, size)]
                    for target, part in ((top, free - keepout), (keepout_cell, free & keepout)):
                        if part.is_empty():
                            continue
                        left = db.Region()
                        before = target.child_instances()
                        target.fill_region(part, cell.cell_index(), cell_box, origin, left)
                        counts[name] = counts.get(name, 0) + target.child_instances() - before
                        covered += part - left
        print(f"fill: row {row + 1} of {rows} done", flush=True)

    for name, count in counts.items():
        print(f"fill: {count} {name} fill cells", flush=True)
    layout.write(args.out)
    print(f"fill: wrote {args.out}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
