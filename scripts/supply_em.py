#!/usr/bin/env python3
# Supply electromigration check

import argparse
import csv
import filecmp
import math
import os
import re
import sys
import tomllib
from collections import defaultdict

BIN = 20.0
VIA_REACH = 5.0
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
          "Node1 Y location", "Current"]


def fail(message):
    print(f"supply em: FAIL, {message}")
    sys.exit(1)


def read_tech_lef(path):
    """Current limits by layer (mA per um, or per cut) and the cut count of each fixed via."""
    limits, cut_layers, vias = {}, set(), {}
    layer = via = via_layer = None
    for line in open(path, errors="replace"):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and via is None:
            layer = words[1]
        elif words[0] == "LAYER" and via is not None:
            via_layer = words[1]
        elif layer and words[0] == "TYPE" and words[1] == "CUT":
            cut_layers.add(layer)
        elif layer and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
            limits[layer] = float(words[2])
        elif words[0] == "VIA" and len(words) >= 2:
            via, layer = words[1], None
            vias[via] = None
        elif via and words[0] == "RECT" and via_layer in cut_layers:
            vias[via] = (via_layer, vias[via][1] + 1 if vias[via] else 1)
        elif words[0] == "END" and len(words) == 2 and words[1] in (layer, via):
            layer = via = via_layer = None
    return limits, cut_layers, vias


def read_lef_sizes(paths):
    sizes, name = {}, None
    for path in paths:
        for line in open(path, errors="replace"):
            words = line.replace(";", " ").split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_layer_map(path):
    """GDS layer and datatype of the drawn metal and cut layers in the kit's map."""
    numbers = {}
    for line in open(path):
        words = line.split()
        if len(words) == 4 and ("NET" in words[1].split(",") or words[1] == "VIA"):
            numbers.setdefault(words[0], (int(words[2]), int(words[3])))
    return numbers


def read_pad_ports(path, master, pin):
    """Rectangles of each port of a pad cell's supply pin in its LEF."""
    ports, current, inside_macro, inside_pin = [], None, False, False
    for line in open(path, errors="replace"):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside_macro = words[1] == master
        elif inside_macro and words[0] == "PIN":
            inside_pin = words[1] == pin
        elif inside_macro and inside_pin and words[0] == "PORT":
            current = []
            ports.append(current)
        elif inside_macro and inside_pin and words[0] == "LAYER":
            layer = words[1]
        elif inside_macro and inside_pin and words[0] == "RECT" and current is not None:
            current.append((layer, tuple(float(v) for v in words[1:5])))
        elif inside_macro and words[:2] == ["END", pin]:
            inside_pin = False
    return ports


def pad_rating(gds, layer_map, lef_paths, master, pin, limits):
    """Current that a supply pad cell carries from its bond edge to its core-side rails.

    The pad's own metal between the port at its bond edge and the nearest
    core-side port of the same pin is cut by lines parallel to that edge, and
    each line's metal of the pin's net, at each layer's limit, is summed; the
    least sum over all lines is the rating."""
    import klayout.db as kdb

    ports = []
    for path in lef_paths:
        ports += read_pad_ports(path, master, pin)
    bond = [port for port in ports if port and min(rect[1] for _, rect in port) == 0.0]
    core = [port for port in ports if port and port not in bond]
    if not bond or not core:
        fail(f"{master} has no {pin} port at its bond edge and another towards the core")
    low = max(rect[3] for _, rect in bond[0])
    high = min(rect[1] for port in core for _, rect in port)

    layout = kdb.Layout()
    layout.read(gds)
    cell = layout.cell(master)
    if cell is None:
        fail(f"{master} is not in {gds}")
    netlist = kdb.LayoutToNetlist(kdb.RecursiveShapeIterator(layout, cell, []))
    metals = [layer for layer in limits if layer.startswith(("Metal", "TopMetal"))]
    cuts = [layer for layer in limits if layer not in metals]
    regions = {layer: netlist.make_layer(layout.layer(*layer_map[layer]), layer) for layer in metals + cuts}
    for index, metal in enumerate(metals):
        netlist.connect(regions[metal])
        if index < len(cuts):
            netlist.connect(regions[metal], regions[cuts[index]])
            netlist.connect(regions[cuts[index]], regions[metals[index + 1]])
    netlist.extract_netlist()
    top_layer, rect = bond[0][-1]
    probe = kdb.DPoint((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
    net = netlist.probe_net(regions[top_layer], probe)
    if net is None:
        fail(f"no metal of {master} under its {pin} port on {top_layer}")
    shapes = {layer: netlist.shapes_of_net(net, regions[layer], True).merged() for layer in metals}

    dbu = layout.dbu
    best = None
    steps = int((high - low) / 0.5)
    for step in range(1, steps):
        y = low + step * 0.5
        line = kdb.Region(kdb.Box(int(-1 / dbu), int(y / dbu), int((cell.dbbox().right + 1) / dbu), int(y / dbu) + 1))
        widths = {layer: sum(polygon.bbox().width() for polygon in (shapes[layer] & line).each()) * dbu
                  for layer in metals}
        milliamps = sum(widths[layer] * limits[layer] for layer in metals)
        if best is None or milliamps < best[0]:
            best = (milliamps, y, {layer: width for layer, width in widths.items() if width > 0})
    if best is None:
        fail(f"{master} has no metal between its {pin} ports")
    return best


def read_def(path, nets):
    """Units, components, via definitions, and the wires, vias and feeding bond pads of each net."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)", section):
        name, master, x, y = match.groups()
        components[name.replace("\\", "")] = (master, float(x) / units, float(y) / units)

    via_defs = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        name = re.search(r"-\s+(\S+)", entry)
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", entry)
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
        if not name:
            continue
        if not (rowcol and layers):
            fail(f"via {name.group(1)} of {path} has no cut array that this check reads")
        cut = [float(v) / units for v in re.search(r"\+ CUTSIZE (\S+) (\S+)", entry).groups()]
        spacing = [float(v) / units for v in re.search(r"\+ CUTSPACING (\S+) (\S+)", entry).groups()]
        enclosure = [float(v) / units for v in re.search(r"\+ ENCLOSURE (\S+) (\S+) (\S+) (\S+)", entry).groups()]
        rows, columns = int(rowcol.group(1)), int(rowcol.group(2))
        half_x = (columns * cut[0] + (columns - 1) * spacing[0]) / 2 + max(enclosure[0], enclosure[2])
        half_y = (rows * cut[1] + (rows - 1) * spacing[1]) / 2 + max(enclosure[1], enclosure[3])
        via_defs[name.group(1)] = {"cut": layers.group(2), "cuts": rows * columns, "half": (half_x, half_y)}

    found = {}
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        head = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not head or head.group(1) not in nets:
            continue
        body = head.group(2)
        bond_pads = [inst for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0])
                     if pin == "pad" and inst != "PIN"]
        wires, vias = [], []
        for part in re.split(r"\+\s*(?:ROUTED|FIXED|COVER)\b|\bNEW\b", body)[1:]:
            words = re.match(r"\s*(\S+)\s+(\S+)", part)
            layer, width = words.group(1), float(words.group(2)) / units
            ring = bool(re.search(r"\+\s*SHAPE\s+RING", part))
            points = []
            for x, y, via in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)\s*([A-Za-z_]\w*)?", part):
                px = points[-1][0] if x == "*" else float(x) / units
                py = points[-1][1] if y == "*" else float(y) / units
                points.append((px, py))
                if via and via not in ("RECT", "MASK", "VIRTUAL", "NEW"):
                    vias.append((via, px, py))
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                grow = width / 2
                wires.append({"layer": layer, "ring": ring,
                              "box": (min(x0, x1) - grow, min(y0, y1) - grow, max(x0, x1) + grow, max(y0, y1) + grow)})
            for rect in re.findall(r"\+\s*RECT\s*\(\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*\)", part):
                ox, oy = points[-1] if points else (0.0, 0.0)
                x0, y0, x1, y1 = (float(v) / units for v in rect)
                wires.append({"layer": layer, "ring": ring, "box": (ox + x0, oy + y0, ox + x1, oy + y1)})
        found[head.group(1)] = {"wires": wires, "vias": vias, "bond_pads": bond_pads}
    return components, via_defs, found


def bins(box):
    for i in range(int(box[0] // BIN), int(box[2] // BIN) + 1):
        for j in range(int(box[1] // BIN), int(box[3] // BIN) + 1):
            yield i, j


def distance(point, box):
    return math.hypot(max(box[0] - point[0], 0, point[0] - box[2]), max(box[1] - point[1], 0, point[1] - box[3]))


def inside(point, box, margin=0.002):
    return box[0] - margin <= point[0] <= box[2] + margin and box[1] - margin <= point[1] <= box[3] + margin


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--currents", required=True, help="folder of NET.current.csv files")
    parser.add_argument("--def", dest="def_file", required=True, help="the DEF that the currents were computed on")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", help="sign-off configuration whose DEF the currents must belong to")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--pad-gds", required=True, help="the kit's layout of the pad cells")
    parser.add_argument("--layer-map", required=True, help="the kit's map of LEF layers to GDS layers")
    args = parser.parse_args()

    inputs = [args.def_file, args.tech_lef, args.pad_gds, args.layer_map] + args.lef
    layout = None
    if args.config:
        if not os.path.isfile(args.config):
            fail(f"{args.config} is missing")
        with open(args.config, "rb") as fh:
            config = tomllib.load(fh)
        layout = config.get("files", {}).get("def")
        if not layout:
            fail(f"{args.config} names no DEF under [files]")
        for name, value in sorted(config.get("vars", {}).items(), key=lambda item: -len(item[0])):
            layout = layout.replace(f"${name}", str(value))
        if "$" in layout:
            fail(f"{args.config} names its DEF as {layout}, with a variable that it does not set")
        inputs.append(layout)
    inputs += [os.path.join(args.currents, f"{net}.current.csv") for net in args.nets]
    for path in inputs:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    if layout and not filecmp.cmp(layout, args.def_file, shallow=False):
        fail(f"the currents belong to {args.def_file}, which differs from {layout}; run the power and ir "
             f"checks again on that layout")
    limits, _, fixed_vias = read_tech_lef(args.tech_lef)
    sizes = read_lef_sizes(args.lef)
    layer_map = read_layer_map(args.layer_map)
    ratings = {}
    components, via_defs, nets = read_def(args.def_file, args.nets)
    print(f"supply em: limits from {args.tech_lef}: " + ", ".join(f"{layer} {value:g}" for layer, value in limits.items()))

    failures = []
    summary = []
    for net in args.nets:
        if net not in nets:
            fail(f"net {net} has no special wiring in {args.def_file}")
        wires, placed_vias, bond_pads = nets[net]["wires"], nets[net]["vias"], nets[net]["bond_pads"]

        # Index the wires and via arrays of the net by layer and place
        wire_index = defaultdict(list)
        for number, wire in enumerate(wires):
            for key in bins(wire["box"]):
                wire_index[(wire["layer"], key)].append(number)
        arrays = []
        array_index = defaultdict(list)
        for name, x, y in placed_vias:
            if name in via_defs:
                cut, cuts = via_defs[name]["cut"], via_defs[name]["cuts"]
                half_x, half_y = via_defs[name]["half"]
            elif fixed_vias.get(name):
                (cut, cuts), half_x, half_y = fixed_vias[name], 0.5, 0.5
            else:
                fail(f"via {name} of net {net} is neither in the DEF nor in the technology LEF")
            box = (x - half_x, y - half_y, x + half_x, y + half_y)
            arrays.append({"name": name, "cut": cut, "cuts": cuts, "box": box, "current": 0.0})
            for key in bins((box[0] - VIA_REACH, box[1] - VIA_REACH, box[2] + VIA_REACH, box[3] + VIA_REACH)):
                array_index[key].append(len(arrays) - 1)

        # Feeding bond pads and the supply pads behind them
        feeds = []
        for bond_pad in bond_pads:
            pad = bond_pad.replace("IO_BOND_", "", 1)
            if bond_pad not in components or pad not in components:
                fail(f"bond pad {bond_pad} of {net} or its pad cell is not in the DEF")
            master, x, y = components[bond_pad]
            width, height = sizes.get(master, (0.0, 0.0))
            pad_master = components[pad][0]
            if pad_master not in ratings:
                rating, section, widths = pad_rating(args.pad_gds, layer_map, args.lef, pad_master, net.lower(),
                                                     limits)
                ratings[pad_master] = rating
                print(f"supply em: {pad_master} rated {rating:.0f} mA, its narrowest {net} section "
                      f"{section:.1f} um from the bond edge: " + ", ".join(f"{metal:.1f} um of {layer}"
                                                                          for layer, metal in widths.items()))
            feeds.append({"pad": pad, "master": pad_master, "box": (x, y, x + width, y + height), "current": 0.0})
        if not feeds:
            fail(f"net {net} has no bond pad")

        # Read every segment and judge it against its wire or via array
        path = os.path.join(args.currents, f"{net}.current.csv")
        counts = defaultdict(int)
        worst = {}
        with open(path) as fh:
            reader = csv.reader(fh)
            if next(reader, None) != HEADER:
                fail(f"{path} does not start with the expected header")
            for row in reader:
                try:
                    layer0, x0, y0, layer1, x1, y1, amperes = row[0], float(row[1]), float(row[2]), row[3], \
                        float(row[4]), float(row[5]), abs(float(row[6]))
                except (ValueError, IndexError):
                    fail(f"unparsed line {reader.line_num} of {path}: {','.join(row)}")
                counts["segments"] += 1
                milliamps = amperes * 1000
                start, end = (x0, y0), (x1, y1)

                for feed in feeds:
                    if inside(start, feed["box"]) != inside(end, feed["box"]):
                        feed["current"] += milliamps

                if layer0 != layer1:
                    # The solver's via nodes may sit a little outside the cut array
                    middle = ((x0 + x1) / 2, (y0 + y1) / 2)
                    key = (int(middle[0] // BIN), int(middle[1] // BIN))
                    matches = sorted((distance(middle, arrays[n]["box"]), n) for n in array_index[key]
                                     if via_between(arrays[n], layer0, layer1))
                    if matches and matches[0][0] <= VIA_REACH:
                        arrays[matches[0][1]]["current"] += milliamps
                        counts["via segments"] += 1
                    else:
                        counts["via segments outside the grid's vias"] += 1
                    continue

                if x0 != x1 and y0 != y1:
                    counts["pin connections"] += 1
                    continue
                key = (int(((x0 + x1) / 2) // BIN), int(((y0 + y1) / 2) // BIN))
                candidates = [wires[n] for n in wire_index[(layer0, key)]
                              if inside(start, wires[n]["box"]) and inside(end, wires[n]["box"])]
                if not candidates:
                    counts["segments inside cell and macro pins"] += 1
                    continue
                along_x = y0 == y1
                width = min((w["box"][3] - w["box"][1]) if along_x else (w["box"][2] - w["box"][0]) for w in candidates)
                limit = limits[layer0] * width
                ring = any(w["ring"] for w in candidates)
                counts["wire segments"] += 1
                counts["ring segments"] += ring
                record(worst, layer0, milliamps, limit, f"{width:.2f} um wide at ({x0:.1f}, {y0:.1f})")
                if ring:
                    record(worst, "ring", milliamps, limit, f"{layer0} {width:.2f} um wide at ({x0:.1f}, {y0:.1f})")

        # Judge each via array by the sum of its segments
        for array in arrays:
            if array["current"] > 0:
                limit = limits[array["cut"]] * array["cuts"]
                box = array["box"]
                record(worst, array["cut"], array["current"], limit,
                       f"{array['name']} ({array['cuts']} cuts) at ({(box[0] + box[2]) / 2:.1f}, {(box[1] + box[3]) / 2:.1f})")

        print(f"supply em: {net}: " + ", ".join(f"{count} {kind}" for kind, count in counts.items()))
        if counts["wire segments"] == 0 or counts["ring segments"] == 0 or counts["via segments"] == 0:
            fail(f"{net}: no segment fell on the grid's wires, ring or vias, so nothing was judged")
        for key in sorted(worst, key=lambda k: (k == "ring", k)):
            milliamps, limit, where = worst[key]
            verdict = "pass" if milliamps <= limit else "FAIL"
            print(f"supply em: {net} {key}: {verdict}, {milliamps:.3f} mA of {limit:.3f} mA "
                  f"({100 * milliamps / limit:.1f}%), {where}")
            if verdict == "FAIL":
                failures.append(f"{net} {key}")
        total = sum(feed["current"] for feed in feeds)
        for feed in feeds:
            rating = ratings[feed["master"]]
            verdict = "pass" if feed["current"] <= rating else "FAIL"
            print(f"supply em: {net} pad {feed['pad']}: {verdict}, {feed['current']:.3f} mA of {rating:.0f} mA "
                  f"({feed['master']})")
            if verdict == "FAIL":
                failures.append(f"{net} pad {feed['pad']}")
        ring = worst.get("ring", (0, 1, ""))
        summary.append(f"{net} {total:.1f} mA over {len(feeds)} pads, worst pad "
                       f"{max(feed['current'] / ratings[feed['master']] for feed in feeds) * 100:.1f}% of its rating, "
                       f"ring {100 * ring[0] / ring[1]:.1f}%, worst segment or via "
                       f"{max(100 * value[0] / value[1] for value in worst.values()):.1f}%")

    if failures:
        fail(f"over the limit: {', '.join(failures)}")
    print(f"supply em: PASS, {'; '.join(summary)}")


def via_between(array, layer0, layer1):
    """A via array joins the two layers of a segment when its cut lies between them."""
    order = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1",
             "TopMetal1", "TopVia2", "TopMetal2"]
    if layer0 not in order or layer1 not in order:
        return False
    low, high = sorted((order.index(layer0), order.index(layer1)))
    return low < order.index(array["cut"]) < high


def record(worst, key, milliamps, limit, where):
    """Keep the segment or via of each layer that is nearest its limit."""
    if limit <= 0:
        fail(f"no current limit for {key}")
    if key not in worst or milliamps / limit > worst[key][0] / worst[key][1]:
        worst[key] = (milliamps, limit, where)


if __name__ == "__main__":
    main()
