"""Congestion map of a placed or routed layout."""

import argparse
import re
import struct
import sys
import zlib

# Colours as red, green, blue
BACKGROUND = (0, 0, 0)
CORE = (40, 40, 48)
MACRO = (40, 90, 170)
BLOCKED = (110, 60, 40)
OVERFLOW = (255, 40, 40)
CORE_EDGE = (200, 200, 200)


def read_sizes(lef_files):
    """Cell sizes in microns from the LEF files."""
    sizes = {}
    for name in lef_files:
        macro = None
        for line in open(name, errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(def_file):
    """Die, core row extent, placed instances and placement blockages of a DEF."""
    text = open(def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = [(float(x) / units, float(y) / units, int(count) * float(step) / units)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \w+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    instances = []
    for master, x, y, orient in re.findall(r"- \S+ (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", section):
        instances.append((master, float(x) / units, float(y) / units, orient))
    blocked = []
    if "\nBLOCKAGES" in text:
        blockages = text[text.index("\nBLOCKAGES"):text.index("END BLOCKAGES")]
        for x0, y0, x1, y1 in re.findall(r"PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", blockages):
            blocked.append([float(v) / units for v in (x0, y0, x1, y1)])
    return die, rows, instances, blocked


def read_congestion(report):
    """Gcells over their capacity: box in microns and tracks over."""
    pattern = re.compile(r"capacity:(\d+) usage:(\d+).*?\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    cells = []
    for capacity, usage, x0, y0, x1, y1 in pattern.findall(open(report).read()):
        cells.append(([float(v) for v in (x0, y0, x1, y1)], int(usage) - int(capacity)))
    return cells


def write_png(name, pixels, width, height):
    """An RGB picture from rows of bytes, top row first."""
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(name, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True, help="congestion report of the global router")
    parser.add_argument("--area", nargs=4, type=float, help="part of the die to draw, x0 y0 x1 y1 in um")
    parser.add_argument("--scale", type=float, default=2.0, help="microns a pixel")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, rows, instances, blocked = read_def(args.def_file)
    congestion = read_congestion(args.report)
    print(f"congestion map: {len(instances)} instances, {len(congestion)} gcells over capacity", flush=True)
    if not rows:
        print("Error: the DEF has no rows", file=sys.stderr)
        return 1

    x0, y0, x1, y1 = args.area or die
    scale = args.scale
    width = int((x1 - x0) / scale) + 1
    height = int((y1 - y0) / scale) + 1
    area = [[0.0] * width for _ in range(height)]
    pixels = [[BACKGROUND for _ in range(width)] for _ in range(height)]

    def paint(box, colour):
        left = max(0, int((box[0] - x0) / scale))
        right = min(width, int((box[2] - x0) / scale) + 1)
        for row in range(max(0, int((y1 - box[3]) / scale)), min(height, int((y1 - box[1]) / scale) + 1)):
            for column in range(left, right):
                pixels[row][column] = colour

    # Core from the rows, then macros and blockages
    row_height = sizes.get("sg13g2_inv_1", (0.0, 3.78))[1]
    core = (min(x for x, _, _ in rows), min(y for _, y, _ in rows),
            max(x + length for x, _, length in rows), max(y for _, y, _ in rows) + row_height)
    paint(core, CORE)
    for master, x, y, orient in instances:
        cell_width, cell_height = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        if master.startswith("RM_IHPSG13"):
            paint((x, y, x + cell_width, y + cell_height), MACRO)
        elif master.startswith("sg13g2_") and not master.startswith("sg13g2_fill") and core[0] <= x <= core[2] \
                and core[1] <= y <= core[3]:
            column = int((x + cell_width / 2 - x0) / scale)
            row = int((y1 - y - cell_height / 2) / scale)
            if 0 <= row < height and 0 <= column < width:
                area[row][column] += cell_width * cell_height
    for box in blocked:
        paint(box, BLOCKED)

    # Cell density in windows of 10 um, as shades of green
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

    # Gcells over capacity, at least 3 pixels wide
    for (bx0, by0, bx1, by1), over in congestion:
        grow = max(0.0, 1.5 * scale - (bx1 - bx0) / 2)
        paint((bx0 - grow, by0 - grow, bx1 + grow, by1 + grow), OVERFLOW)

    # Core edge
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
    print(f"congestion map: wrote {args.out}, {width} x {height} pixels", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
