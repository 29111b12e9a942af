"""Stream the routed DEF to GDS with the layouts of its cells."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell LEFs")
    parser.add_argument("--map", required=True, help="layer map of the kit")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS files with the layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--out", required=True, help="GDS file to write")
    args = parser.parse_args()

    # Read the DEF with the LEF views, which the cell layouts replace below
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = args.map
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.produce_pins = True
    config.produce_labels = True
    layout = db.Layout()
    print(f"gds: reading {args.def_file}", flush=True)
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"gds: top cell {top.name}, {len(list(top.each_inst()))} instances", flush=True)

    # Replace each LEF macro's view by its layout from the first file that
    # holds it; the vias that the reader made from the LEF stay as they are
    macros = set()
    for path in args.lef:
        with open(path) as lef:
            macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))
    masters = {}
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.name in macros:
            masters[cell.name] = cell
    missing = set(masters)
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        found = 0
        for name in sorted(missing):
            source = library.cell(name)
            if source is None:
                continue
            cell = masters[name]
            cell.clear()
            cell.copy_tree(source)
            missing.discard(name)
            found += 1
        print(f"gds: {found} cells from {path}", flush=True)

    # Stop on a cell without a layout, unless it may be empty
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = sorted(name for name in missing if not (allowed and allowed.fullmatch(name)))
    if missing:
        print(f"Error: no layout for {len(missing)} cells: {' '.join(missing[:10])}", file=sys.stderr)
        return 1

    # Drop cells that nothing uses any more, such as LEF views left behind
    layout.cleanup()
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top.name]:
        print(f"Error: top cells {tops}, expected {top.name} alone", file=sys.stderr)
        return 1

    layout.write(args.out)
    print(f"gds: wrote {args.out}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
