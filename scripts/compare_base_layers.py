"""Compare the base layers of two GDS streams."""

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Layers that a metal-only change may redraw, by their names in the kit's map
METAL_ONLY = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5")

TILE = 500.0


def metal_only_layers(map_file):
    """GDS layer numbers of the metal-only layers, from the kit's layer map."""
    numbers = {}
    with open(map_file) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) == 4 and fields[0] in METAL_ONLY and fields[2].isdigit():
                numbers.setdefault(fields[0], set()).add(int(fields[2]))
    missing = [name for name in METAL_ONLY if name not in numbers]
    if missing:
        raise ValueError(f"{map_file} gives no layer number for {' '.join(missing)}")
    return numbers


def layer_names(properties_file):
    """Names of layer and datatype pairs, from the kit's layer properties."""
    names = {}
    if not properties_file:
        return names
    for entry in ElementTree.parse(properties_file).getroot().iter("properties"):
        name = entry.findtext("name")
        source = re.match(r"(\d+)/(\d+)", entry.findtext("source") or "")
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = name
    return names


def read_stream(path, top_name):
    """A layout and its top cell, or an error message."""
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        return None, None, f"cannot read {path}: {str(error).splitlines()[0]}"
    top = layout.cell(top_name)
    if top is None:
        return None, None, f"{path} has no cell {top_name} (top cells: {' '.join(c.name for c in layout.top_cells())})"
    return layout, top, None


def flat_instances(layout, top):
    """How often each cell is placed in the flattened top cell."""
    counts = collections.Counter({top.cell_index(): 1})
    order = [top.cell_index()] + [index for index in layout.each_cell_top_down() if index != top.cell_index()]
    for index in order:
        if counts[index] == 0:
            continue
        for instance in layout.cell(index).each_inst():
            counts[instance.cell_index] += counts[index] * instance.size()
    return counts


def shape_counts(layout, top, placed):
    """Flat counts of geometric shapes and of texts on every layer under the top cell."""
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = texts = 0
        for cell_index, times in placed.items():
            cell_shapes = layout.cell(cell_index).shapes(index)
            if cell_shapes.is_empty():
                continue
            cell_texts = sum(1 for _ in cell_shapes.each(db.Shapes.STexts))
            shapes += times * (cell_shapes.size() - cell_texts)
            texts += times * cell_texts
        if shapes or texts:
            counts[(info.layer, info.datatype)] = (index, shapes, texts)
    return counts


def xor_area(first, second, threads):
    """Area in um2 and polygon count of the XOR of one layer of both streams, flattened tile by tile."""
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.tile_size(TILE, TILE)
    processor.dbu = first[0].dbu
    processor.input("first", first[1].begin_shapes_rec(first[2]))
    processor.input("second", second[1].begin_shapes_rec(second[2]))
    difference = db.Region()
    processor.output("difference", difference)
    processor.queue("_output(difference, first ^ second)")
    processor.execute("base layer XOR")
    difference.merge()
    return difference.area() * first[0].dbu ** 2, difference.count(), difference.bbox()


def text_difference(first, second):
    """Texts of one layer found in one stream and not at the same place in the other."""
    counted = []
    for layout, top, index in (first, second):
        texts = collections.Counter()
        iterator = top.begin_shapes_rec(index)
        iterator.shape_flags = db.Shapes.STexts
        while not iterator.at_end():
            text = iterator.shape().text.transformed(iterator.trans())
            texts[(text.string, text.x, text.y)] += 1
            iterator.next()
        counted.append(texts)
    return sum(((counted[0] - counted[1]) + (counted[1] - counted[0])).values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="GDS of the reference layout")
    parser.add_argument("second", help="GDS of the changed layout")
    parser.add_argument("--top", required=True, help="top cell of both streams")
    parser.add_argument("--map", help="layer map of the kit, which numbers the metal-only layers "
                        "(default: the kit's sg13g2.map under $PDK_ROOT)")
    parser.add_argument("--names", help="layer properties of the kit, for the layers' names "
                        "(default: sg13g2.lyp beside the map)")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    # Find the kit's files where they are not given
    if not args.map:
        if "PDK_ROOT" not in os.environ:
            parser.error("--map is required when PDK_ROOT is not set")
        args.map = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.map")
    if not args.names and os.path.exists(os.path.join(os.path.dirname(args.map), "sg13g2.lyp")):
        args.names = os.path.join(os.path.dirname(args.map), "sg13g2.lyp")
    start = time.time()

    # Read the layers left out
    try:
        excluded = metal_only_layers(args.map)
        names = layer_names(args.names)
    except (OSError, ValueError, ElementTree.ParseError) as error:
        print(f"Error: {error}", file=sys.stderr)
        print("base layers: FAIL, the kit's layer map or layer properties could not be read")
        return 1
    skipped = set().union(*excluded.values())
    print("base: every datatype of " + ", ".join(f"{name} ({min(excluded[name])})" for name in METAL_ONLY)
          + " left out", flush=True)

    # Read both streams and count their shapes flat
    streams = []
    for path in (args.first, args.second):
        print(f"base: reading {path}", flush=True)
        layout, top, error = read_stream(path, args.top)
        if error:
            print(f"Error: {error}", file=sys.stderr)
            print(f"base layers: FAIL, {error}")
            return 1
        counts = shape_counts(layout, top, flat_instances(layout, top))
        print(f"base: {os.path.basename(path)} has {len(counts)} layers with shapes under {args.top}, "
              f"{time.time() - start:.0f} s", flush=True)
        streams.append((layout, top, counts))
    if streams[0][0].dbu != streams[1][0].dbu:
        print(f"base layers: FAIL, database units differ ({streams[0][0].dbu} and {streams[1][0].dbu} um)")
        return 1

    # Compare layer by layer. The shape counts must match as well as the
    # XOR, because a shape added inside another leaves the XOR empty (seen
    # with a TopMetal1 box on a strap).
    keys = sorted(key for key in set(streams[0][2]) | set(streams[1][2]) if key[0] not in skipped)
    if not keys:
        print("base layers: FAIL, no base layer holds a shape in either stream")
        return 1
    print(f"base: {len(keys)} layers to compare on {args.threads} threads", flush=True)
    print(f"{'layer':<20} {'datatype':>8} {'shapes 1':>10} {'shapes 2':>10} {'texts 1':>9} {'texts 2':>9} "
          f"{'XOR um2':>12} {'XOR texts':>9}  result", flush=True)
    failed = []
    for key in keys:
        name = names.get(key, "").split(".")[0] or "-"
        label = f"{name} {key[0]}"
        sides = [stream[2].get(key) for stream in streams]
        if None in sides:
            present = args.first if sides[0] else args.second
            print(f"{label:<20} {key[1]:>8} only in {present}", flush=True)
            failed.append(f"{key[0]}/{key[1]} in one stream only")
            continue
        first = (streams[0][0], streams[0][1], sides[0][0])
        second = (streams[1][0], streams[1][1], sides[1][0])
        area, pieces, bounds = xor_area(first, second, args.threads) if sides[0][1] or sides[1][1] else (0.0, 0, None)
        texts = text_difference(first, second) if sides[0][2] or sides[1][2] else 0
        equal = area == 0 and pieces == 0 and texts == 0 and sides[0][1:] == sides[1][1:]
        result = "equal" if equal else "DIFFERS"
        if pieces:
            box = bounds.to_dtype(streams[0][0].dbu)
            result += f" ({pieces} piece{'s' if pieces > 1 else ''} within ({box.left:g}, {box.bottom:g}) ({box.right:g}, {box.top:g}))"
        print(f"{label:<20} {key[1]:>8} {sides[0][1]:>10} {sides[1][1]:>10} {sides[0][2]:>9} {sides[1][2]:>9} "
              f"{area:>12.4f} {texts:>9}  {result}", flush=True)
        if not equal:
            failed.append(f"{key[0]}/{key[1]}")

    elapsed = time.time() - start
    print(f"base: compared in {elapsed:.0f} s", flush=True)
    if failed:
        print(f"base layers: FAIL, {len(failed)} of {len(keys)} layers differ: {', '.join(failed)}")
        return 1
    print(f"base layers: PASS, {len(keys)} layers equal")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except RuntimeError as error:
        print(f"Error: {error}", file=sys.stderr)
        print("base layers: FAIL, the comparison stopped on an error")
        status = 1
    sys.exit(status)
