"""Fill Activ, GatPoly and Metal1 to Metal5 of the chip in tiles."""

import argparse
import re
import sys

import klayout.db as db

# Layers of the kit: (layer, datatype)
ACTIV = (1, 0)
ACTIV_FILL = (1, 22)
ACTIV_MASK = (1, 20)
GATPOLY = (5, 0)
GATPOLY_FILL = (5, 22)
EDGE_SEAL = (39, 0)
TRANS = (26, 0)
METALS = {name: (number, 0) for name, number in
          (("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67))}
PIN = 2
FILL = 22
SLIT = 24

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

# Fill stays outside the keep-out by the spacing that it keeps to other
# shapes, so that the monitor may bring any layer up to the keep-out's edge:
# metal 0.42 um, Activ and GatPoly 1.1 um, of which the Activ fill cell's own
# margin around its bar gives 0.4 um.
METAL_KEEPOUT = 0.42
DEVICE_KEEPOUT = 0.7

# Shapes this far outside a tile count for the fill inside it
HALO = 2.0

# Metal squares first, then squares of 1 um 0.42 um apart in what is left,
# all 0.42 um from other metal and 1 um from TRANS. The first squares are
# spaced so that an empty area stays under the 75% coverage limit of each
# layer and the die under its 60% global limit.
METAL_SQUARES = {
    "Metal1": ((2.5, 0.6), (1.0, 0.42)),
    "Metal2": ((2.5, 0.6), (1.0, 0.42)),
    "Metal3": ((2.5, 1.0), (1.0, 0.42)),
    "Metal4": ((2.0, 1.0), (1.0, 0.42)),
    "Metal5": ((2.0, 1.0), (1.0, 0.42)),
}
METAL_SPACE = 0.42
TRANS_CLEARANCE = 1.0

# Density windows of the kit's deck
WINDOW = 800.0
WINDOW_STEP = 400.0

# The windows over the keep-out see it empty, so the rest of them, inside
# the pad ring and off the macros, gets free-form fill instead of squares: the
# room between the wires cut on a 5 um grid (pieces of at most 4.58 um, under
# the 5 um limit), every part narrower than 1 um dropped. Pieces that come out
# whole are trimmed to 4.2 um, so that an empty area is covered 71%, under the
# 75% window limit.
FREE_PITCH = 5.0
FREE_MIN_WIDTH = 1.0
FREE_OPEN_SIZE = 4.2

# Layers that the density rules count: (drawn and fill, less slits)
DENSITY_LAYERS = {
    "Activ": ([ACTIV, ACTIV_FILL, ACTIV_MASK], []),
    **{name: ([layer, (layer[0], FILL)], [(layer[0], SLIT)]) for name, layer in METALS.items()},
}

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


def window_starts(low, high):
    """Lower edges of the kit's windows along one axis, the last one flush with the far edge."""
    count = max(1, 1 + int((high - low - WINDOW) // WINDOW_STEP))
    starts = [low + index * WINDOW_STEP for index in range(count)]
    if high - low > WINDOW + (count - 1) * WINDOW_STEP:
        starts.append(high - WINDOW)
    return starts


def die_box(layout, top):
    """The die in microns: the seal ring's boundary, as the density rules take it."""
    boundary = layer_region(layout, top, (EDGE_SEAL[0], 4), top.bbox())
    area = (boundary if not boundary.is_empty() else db.Region(top.bbox())).bbox()
    return [value * layout.dbu for value in (area.left, area.bottom, area.right, area.top)]


def keepout_windows(die, keepout):
    """The kit's windows, as (x, y) of their lower left corners, that overlap the keep-out."""
    return [(x, y) for x in window_starts(die[0], die[2]) for y in window_starts(die[1], die[3])
            if x < keepout[2] and x + WINDOW > keepout[0] and y < keepout[3] and y + WINDOW > keepout[1]]


def window_densities(layout, top, windows):
    """Coverage of each density layer in each window, summed over the pieces that the windows share."""
    edges_x = sorted({edge for x, _ in windows for edge in (x, x + WINDOW)})
    edges_y = sorted({edge for _, y in windows for edge in (y, y + WINDOW)})
    densities = {}
    for name, (layers, slits) in DENSITY_LAYERS.items():
        pieces = {}
        for x0, x1 in zip(edges_x, edges_x[1:]):
            for y0, y1 in zip(edges_y, edges_y[1:]):
                if not any(x <= x0 and x1 <= x + WINDOW and y <= y0 and y1 <= y + WINDOW for x, y in windows):
                    continue
                area = box(layout, x0, y0, x1, y1)
                region = db.Region()
                for layer in layers:
                    region += layer_region(layout, top, layer, area)
                for layer in slits:
                    region -= layer_region(layout, top, layer, area)
                pieces[(x0, y0)] = (region & db.Region(area)).area() * layout.dbu ** 2
        densities[name] = {(x, y): sum(value for (x0, y0), value in pieces.items()
                                       if x <= x0 < x + WINDOW and y <= y0 < y + WINDOW) / WINDOW ** 2
                           for x, y in windows}
    return densities


def report_windows(layout, top, keepout, whole_die=False):
    """Print the coverage of the windows over the keep-out, lowest first, and the die's extremes."""
    die = die_box(layout, top)
    windows = keepout_windows(die, keepout)
    for name, values in window_densities(layout, top, windows).items():
        ranked = sorted(values.items(), key=lambda item: item[1])
        print(f"fill: {name} windows over the keep-out " +
              ", ".join(f"({x:g}, {y:g}) {100 * value:.1f}%" for (x, y), value in ranked), flush=True)
    if whole_die:
        every = [(x, y) for x in window_starts(die[0], die[2]) for y in window_starts(die[1], die[3])]
        for name, values in window_densities(layout, top, every).items():
            low = min(values, key=values.get)
            high = max(values, key=values.get)
            print(f"fill: {name} over {len(every)} windows of the die, lowest ({low[0]:g}, {low[1]:g}) "
                  f"{100 * values[low]:.1f}%, highest ({high[0]:g}, {high[1]:g}) {100 * values[high]:.1f}%", flush=True)


def free_form(layout, room):
    """Fill polygons in a free area: cut on the grid, parts under the minimum width dropped."""
    dbu = layout.dbu
    pitch = round(FREE_PITCH / dbu)
    space = round(METAL_SPACE / dbu)
    bounds = room.bbox()
    cuts = db.Region()
    for x in range(bounds.left // pitch * pitch, bounds.right + pitch, pitch):
        cuts.insert(db.Box(x, bounds.bottom, x + space, bounds.top))
    for y in range(bounds.bottom // pitch * pitch, bounds.top + pitch, pitch):
        cuts.insert(db.Box(bounds.left, y, bounds.right, y + space))
    pieces = room - cuts
    half = round(FREE_MIN_WIDTH / 2 / dbu)
    pieces = (pieces.sized(-half).sized(half) & pieces).rectilinear()
    pieces.merge()
    whole = round((FREE_PITCH - METAL_SPACE) / dbu)
    open_pieces = pieces.rectangles().with_bbox_width(whole, False).with_bbox_height(whole, False)
    pieces = (pieces - open_pieces) + open_pieces.sized(-round((FREE_PITCH - METAL_SPACE - FREE_OPEN_SIZE) / 2 / dbu))

    # Drop any piece that the kit's width or spacing rule for fill would mark
    faults = pieces.width_check(round(FREE_MIN_WIDTH / dbu)).polygons(1)
    faults += pieces.space_check(space).polygons(1)
    return pieces.not_interacting(faults)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="GDS with the seal ring")
    parser.add_argument("--keepout", nargs=4, type=float, required=True,
                        help="box in um where nothing below TopMetal1 may go")
    parser.add_argument("--out", help="GDS file to write")
    parser.add_argument("--measure", action="store_true",
                        help="only print the density windows of --gds, over the keep-out and over the die")
    args = parser.parse_args()
    if not args.out and not args.measure:
        parser.error("--out is required unless --measure is given")

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    print(f"fill: read {args.gds}, top cell {top.name}", flush=True)
    if args.measure:
        report_windows(layout, top, args.keepout, whole_die=True)
        return 0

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
    macros = db.Region()
    ring = db.Region()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA_") or name == "sealring" or name.endswith("_FILL_CELL"):
            continue
        outlines.insert(instance.bbox())
        if name.startswith("RM_"):
            macros.insert(instance.bbox())
        if re.match(r"sg13g2_(IOPad|Corner|Filler\d)|bondpad", name):
            ring.insert(instance.bbox())
    outlines.merge()
    device_free = (inside.sized(-round(SEAL_CLEARANCE / dbu)) - keepout.sized(round(DEVICE_KEEPOUT / dbu))
                   - outlines.sized(round(CELL_CLEARANCE / dbu)))
    inside -= keepout.sized(round(METAL_KEEPOUT / dbu))

    # Free-form fill in the windows over the keep-out, inside the pad ring
    # and off the macros, which keep the squares that they get elsewhere
    die = die_box(layout, top)
    windows = keepout_windows(die, args.keepout)
    dense = db.Region()
    for x, y in windows:
        dense.insert(box(layout, x, y, x + WINDOW, y + WINDOW))
    ring.merge()
    macros.merge()
    dense = (dense & ring.holes() & inside) - macros
    print(f"fill: {len(windows)} windows over the keep-out, free-form fill on "
          f"{dense.area() * dbu ** 2 / 1e6:.3f} mm2", flush=True)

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
    free_cell = layout.create_cell("pg_fill_free")
    top.insert(db.CellInstArray(free_cell.cell_index(), db.Trans()))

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
                counts["Activ fill cells"] = counts.get("Activ fill cells", 0) + top.child_instances() - before

            near = tile.enlarged(round(HALO / dbu), round(HALO / dbu))
            trans = layer_region(layout, top, TRANS, near).sized(round(TRANS_CLEARANCE / dbu))
            squares_part = (inside & tile_region) - dense
            free_part = (inside & tile_region & dense).sized(-round(METAL_SPACE / 2 / dbu))

            # Each metal clear of its own shapes and of TRANS. A fill cell
            # holds its square with half the square spacing all round, so the
            # metal grows by the rest of its clearance.
            for name, layer in METALS.items():
                metal = layer_region(layout, top, layer, near)
                metal += layer_region(layout, top, (layer[0], PIN), near)
                covered = db.Region()
                for size, space in METAL_SQUARES[name]:
                    grown = metal.sized(round((METAL_SPACE - space / 2) / dbu))
                    free = squares_part - grown - trans - covered
                    if free.is_empty():
                        continue
                    cell, cell_box = metal_cells[(name, size)]
                    left = db.Region()
                    before = top.child_instances()
                    top.fill_region(free, cell.cell_index(), cell_box, origin, left)
                    counts[f"{name} fill cells"] = counts.get(f"{name} fill cells", 0) + top.child_instances() - before
                    covered += free - left

                # Free-form fill keeps half the spacing inside its part, so
                # that the squares beside it keep the rest
                if not free_part.is_empty():
                    pieces = free_form(layout, free_part - metal.sized(round(METAL_SPACE / dbu)) - trans)
                    free_cell.shapes(layout.layer(layer[0], FILL)).insert(pieces)
                    counts[f"{name} free-form shapes"] = counts.get(f"{name} free-form shapes", 0) + pieces.count()
        print(f"fill: row {row + 1} of {rows} done", flush=True)

    for name, count in counts.items():
        print(f"fill: {count} {name}", flush=True)
    report_windows(layout, top, args.keepout)
    layout.write(args.out)
    print(f"fill: wrote {args.out}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
