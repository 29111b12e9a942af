"""Map of the spare-cell clusters over the placed cells, macros and blockages."""

import argparse
import re
import sys

from congestion_map import read_sizes, write_png

BACKGROUND = (0, 0, 0)
CORE = (40, 40, 48)
MACRO = (40, 90, 170)
BLOCKED = (110, 60, 40)
SPARE = (255, 220, 0)
USED = (230, 30, 30)
CORE_EDGE = (200, 200, 200)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scale", type=float, default=4.0, help="microns a pixel")
    parser.add_argument("--out", required=True)
    parser.add_argument("--used", help="table of the spare cells that a patch uses, marked apart")
    args = parser.parse_args()
    used = set()
    if args.used:
        used = {line.split()[0] for line in open(args.used) if line.strip() and not line.startswith("#")}

    # Read rows, blockages and placed components
    sizes = read_sizes(args.lef)
    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = [(float(x) / units, float(y) / units, int(count) * float(step) / units)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \w+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
    blocked = []
    if "\nBLOCKAGES" in text:
        blockages = text[text.index("\nBLOCKAGES"):text.index("END BLOCKAGES")]
        for box in re.findall(r"PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", blockages):
            blocked.append([float(v) / units for v in box])
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", section)
    if not rows or not components:
        print("spare map: FAIL, the DEF has no rows or no placed components", file=sys.stderr)
        return 1

    x0, y0, x1, y1 = die
    scale = args.scale
    width = int((x1 - x0) / scale) + 1
    height = int((y1 - y0) / scale) + 1
    pixels = [[BACKGROUND for _ in range(width)] for _ in range(height)]
    area = [[0.0] * width for _ in range(height)]

    def paint(box, colour):
        left = max(0, int((box[0] - x0) / scale))
        right = min(width, int((box[2] - x0) / scale) + 1)
        for row in range(max(0, int((y1 - box[3]) / scale)), min(height, int((y1 - box[1]) / scale) + 1)):
            for column in range(left, right):
                pixels[row][column] = colour

    # Paint the core, macros and blockages, and sum the cell area per pixel
    row_height = sizes.get("sg13g2_inv_1", (0.0, 3.78))[1]
    core = (min(x for x, _, _ in rows), min(y for _, y, _ in rows),
            max(x + length for x, _, length in rows), max(y for _, y, _ in rows) + row_height)
    paint(core, CORE)
    clusters = {}
    used_boxes = []
    for name, master, x, y, orient in components:
        x, y = float(x) / units, float(y) / units
        cell_width, cell_height = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        match = re.match(r"spare_(\d+)_", name)
        if name in used:
            used_boxes.append((x, y, x + cell_width, y + cell_height))
        if match:
            box = clusters.setdefault(match.group(1), [x, y, x + cell_width, y + cell_height])
            clusters[match.group(1)] = [min(box[0], x), min(box[1], y),
                                        max(box[2], x + cell_width), max(box[3], y + cell_height)]
        elif master.startswith("RM_IHPSG13"):
            paint((x, y, x + cell_width, y + cell_height), MACRO)
        elif master.startswith("sg13g2_") and not master.startswith("sg13g2_fill") \
                and core[0] <= x <= core[2] and core[1] <= y <= core[3]:
            column = int((x + cell_width / 2 - x0) / scale)
            row = int((y1 - y - cell_height / 2) / scale)
            if 0 <= row < height and 0 <= column < width:
                area[row][column] += cell_width * cell_height
    for box in blocked:
        paint(box, BLOCKED)
    if not clusters:
        print("spare map: FAIL, no spare cells in the DEF", file=sys.stderr)
        return 1

    # Shade the cell density in windows of about 10 um
    window = max(1, int(round(10 / scale)))
    for row in range(0, height, window):
        for column in range(0, width, window):
            total = sum(area[r][c] for r in range(row, min(height, row + window))
                        for c in range(column, min(width, column + window)))
            density = min(1.0, total / (window * scale) ** 2)
            if density > 0:
                shade = (int(30 + 60 * density), int(60 + 160 * density), int(30 + 60 * density))
                for r in range(row, min(height, row + window)):
                    for c in range(column, min(width, column + window)):
                        if pixels[r][c] == CORE:
                            pixels[r][c] = shade

    # Mark each cluster at least 5 pixels wide, then the core edge
    for box in clusters.values():
        grow = max(0.0, 2.5 * scale - (box[2] - box[0]) / 2)
        paint((box[0] - grow, box[1] - grow, box[2] + grow, box[3] + grow), SPARE)
    for box in used_boxes:
        grow = max(0.0, 2.0 * scale - (box[2] - box[0]) / 2)
        paint((box[0] - grow, box[1] - grow, box[2] + grow, box[3] + grow), USED)
    if len(used_boxes) != len(used):
        print(f"spare map: FAIL, {len(used)} used spares listed, {len(used_boxes)} found in the DEF", file=sys.stderr)
        return 1
    for column in range(width):
        for y in (core[1], core[3]):
            row = int((y1 - y) / scale)
            if 0 <= row < height:
                pixels[row][column] = CORE_EDGE
    for row in range(height):
        for x in (core[0], core[2]):
            column = int((x - x0) / scale)
            if 0 <= column < width:
                pixels[row][column] = CORE_EDGE

    write_png(args.out, [[value for pixel in row for value in pixel] for row in pixels], width, height)
    print(f"spare map: {len(used_boxes)} used spares marked in red")
    print(f"spare map: {len(clusters)} clusters marked, wrote {args.out}, {width} x {height} pixels", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
