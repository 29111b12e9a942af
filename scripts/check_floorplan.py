#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import csv
import os
import re
import sys

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
ORIENT_ALLOWED = {"N": "R0", "FS": "MX"}

# Package: leads numbered counter-clockwise from the north end of the west side
PACKAGE_LEADS = 100
SIDES = ["west", "south", "east", "north"]

# GDS layers at or above TopMetal1 (TopMetal1, TopVia2, TopMetal2, Passiv),
# and the boundary markers, which make no mask
TOP_LAYERS = {126, 133, 134, 9}
MARKERS = {(189, 0), (189, 4), (39, 4)}
LAYER_NAMES = {1: "Activ", 5: "GatPoly", 6: "Cont", 7: "nSD", 8: "Metal1", 10: "Metal2", 14: "pSD", 19: "Via1",
               29: "Via2", 30: "Metal3", 31: "NWell", 49: "Via3", 50: "Metal4", 66: "Via4", 67: "Metal5",
               125: "TopVia1"}
FILL = 22

# Spare cells are named spare_NN_<kind>_<i>, the kind being the master without
# its sg13g2_ prefix
SPARE_NAME = re.compile(r"spare_(\d{2,})_([a-z0-9_]+)_(\d+)$")
FLOP = re.compile(r"sg13g2_(sdf|df)")
TIES = {"sg13g2_tielo", "sg13g2_tiehi"}
failures = []


def report(ok, text):
    print(("pass  " if ok else "FAIL  ") + text)
    if not ok:
        failures.append(text)


def read_settings(paths):
    """Read the make settings: NAME := value lines, with continuations and $(NAME) expanded.
    A later file takes the place of the values that it sets, as a part's own settings do."""
    values = {"FLOW_HOME": os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
              "PDK_ROOT": os.environ.get("PDK_ROOT", "/opt/pdk")}
    for path in [paths] if isinstance(paths, str) else paths:
        text = open(path).read().replace("\\\n", " ")
        for line in text.splitlines():
            match = re.match(r"\s*(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*:?=\s*(.*)$", line)
            if match:
                values[match.group(1)] = match.group(2).strip()

    def expand(value, depth=0):
        return re.sub(r"\$\((\w+)\)", lambda m: expand(values.get(m.group(1), ""), depth + 1), value)
    return {name: expand(value) for name, value in values.items()}


def read_lef_sizes(paths):
    """Size, class and pin directions of each macro in the LEF files, in microns."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
            elif name and words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                masters[name]["pins"][pin] = ""
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and words[0] == "CLASS":
                masters[name]["class"] = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "SITE" and len(words) == 2:
                name = words[1]
                masters[name] = {"class": "SITE", "size": (0.0, 0.0), "pins": {}}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Components, rows, blockages, nets and wires of a DEF file, in microns."""
    design = {"components": {}, "rows": [], "placement_blockages": [], "layer_blockages": [],
              "nets": {}, "wires": []}
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    design["die"] = die

    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\S+)", text, re.M):
        site, x, y, count, step_x = match.groups()
        design["rows"].append((float(x) / units, float(y) / units, int(count) * float(step_x) / units, site))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", rest)
        component = {"master": master, "placed": bool(place)}
        if place:
            component.update(status=place.group(1), x=float(place.group(2)) / units,
                             y=float(place.group(3)) / units, orient=place.group(4))
        design["components"][unescape(name)] = component

    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if blockages:
        for entry in blockages.group(1).split(";"):
            rect = re.search(r"RECT\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", entry)
            if not rect:
                continue
            box = tuple(float(v) / units for v in rect.groups())
            layer = re.search(r"-\s+LAYER\s+(\S+)", entry)
            if layer:
                design["layer_blockages"].append((layer.group(1), box))
            elif "PLACEMENT" in entry:
                design["placement_blockages"].append(box)

    for kind in ("SPECIALNETS", "NETS"):
        block = re.search(rf"^{kind} \d+ ;(.*?)^END {kind}", text, re.M | re.S)
        if not block:
            continue
        for entry in block.group(1).split(";\n"):
            head = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if not head:
                continue
            net, body = unescape(head.group(1)), head.group(2)
            pins = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0])
                    if inst not in ("*", "PIN")]
            design["nets"].setdefault(net, []).extend(pins)
            design["wires"].extend(wire_boxes(body, units))
    return design


def wire_boxes(body, units):
    """Bounding boxes of the routed segments and rectangles of one net, with their layers."""
    boxes = []
    for segment in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD \S+)|NEW", body)[1:]:
        words = segment.split()
        if not words:
            continue
        layer = words[0]
        if "RECT" in words:
            rect = re.search(r"RECT\s*\(\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*\)", segment)
            point = re.search(r"\(\s*(\S+)\s+(\S+)", segment)
            if rect and point:
                px, py = float(point.group(1)) / units, float(point.group(2)) / units
                x0, y0, x1, y1 = (float(v) / units for v in rect.groups())
                boxes.append((layer, (px + x0, py + y0, px + x1, py + y1)))
            continue
        points = []
        last = [None, None]
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
            nx = last[0] if x == "*" else float(x) / units
            ny = last[1] if y == "*" else float(y) / units
            points.append((nx, ny))
            last = [nx, ny]
        if points:
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            boxes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
    return boxes


def overlaps(a, b, margin=0.001):
    """Boxes that share more than a sliver; edges that touch do not count."""
    return a[0] < b[2] - margin and b[0] < a[2] - margin and a[1] < b[3] - margin and b[1] < a[3] - margin


def union_area(boxes):
    """Area covered by a set of boxes, by sweeping the distinct x intervals."""
    xs = sorted({v for box in boxes for v in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def component_box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def spare_cells(design, masters):
    """Area of the cells that carry a spare name of their own master, in um2."""
    area = 0.0
    count = 0
    for name, component in design["components"].items():
        match = SPARE_NAME.match(name)
        if match and component["master"] == "sg13g2_" + match.group(2):
            width, height = masters[component["master"]]["size"]
            area += width * height
            count += 1
    return count, area


def check_utilization(design, masters, settings, core, keepout, spares):
    halo = float(settings["MACRO_HALO"])
    blocked = [keepout]
    cell_area = 0.0
    for component in design["components"].values():
        kind = masters[component["master"]]["class"]
        if kind.startswith("BLOCK"):
            x0, y0, x1, y1 = component_box(component, masters)
            blocked.append((max(x0 - halo, core[0]), max(y0 - halo, core[1]), min(x1 + halo, core[2]), min(y1 + halo, core[3])))
        elif kind.startswith("CORE") and not re.match(r"sg13g2_(fill|decap)", component["master"]):
            width, height = masters[component["master"]]["size"]
            cell_area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    free = core_area - union_area(blocked)
    utilization = 100.0 * cell_area / free
    target = float(settings["UTILIZATION_TARGET"])
    report(abs(utilization - target) <= 3.0,
           f"utilization {utilization:.1f}% of {free / 1e6:.3f} mm2 free after macros, {halo:g} um halos and the keep-out "
           f"(cells {cell_area / 1e6:.3f} mm2, core {core_area / 1e6:.3f} mm2), target {target:g}% +/- 3")

    # Add the spares, which the floorplan does not have yet
    count, spare_area = spares
    print(f"info  utilization {100.0 * (cell_area + spare_area) / free:.1f}% with the {count} spare cells of the placed "
          f"layout added ({spare_area:.0f} um2), on the same free area")


def check_keepout(design, masters, core, keepout):
    area = (keepout[2] - keepout[0]) * (keepout[3] - keepout[1])
    share = 100.0 * area / ((core[2] - core[0]) * (core[3] - core[1]))
    report(abs(keepout[2] - core[2]) < 0.01 and abs(keepout[3] - core[3]) < 0.01 and 10.0 <= share <= 14.0,
           f"keep-out {keepout[2] - keepout[0]:.1f} x {keepout[3] - keepout[1]:.1f} um at the core's northeast corner, {share:.1f}% of the core")
    inside = [name for name, component in design["components"].items()
              if component["placed"] and masters[component["master"]]["class"].split()[0] in ("CORE", "BLOCK")
              and overlaps(component_box(component, masters), keepout)]
    report(not inside, f"keep-out holds no cell or macro ({len(inside)} found{': ' + inside[0] if inside else ''})")
    rows = [row for row in design["rows"] if overlaps((row[0], row[1], row[0] + row[2], row[1] + 1.0), keepout)]
    report(not rows, f"keep-out holds no row ({len(rows)} found)")
    wires = [layer for layer, box in design["wires"] if layer in SIGNAL_LAYERS and overlaps(box, keepout)]
    report(not wires, f"keep-out holds no wire below TopMetal1 ({len(wires)} found)")
    covered = {layer for layer, box in design["layer_blockages"] if box[0] <= keepout[0] and box[1] <= keepout[1]
               and box[2] >= keepout[2] and box[3] >= keepout[3]}
    report(covered >= set(SIGNAL_LAYERS), f"keep-out bars routing on {', '.join(sorted(covered)) or 'no layer'}")


def check_pads(design, masters, settings, pad_order):
    """Every pad on the edge and slot that the pad order gives, found by its pad net or supply name."""
    pad_of_net = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if pin == "pad" and inst in design["components"] and masters[design["components"][inst]["master"]]["class"].startswith("PAD"):
                pad_of_net[net] = inst
    pitch = float(settings["PAD_PITCH"])
    pad_width = masters["sg13g2_IOPadIn"]["size"][0]
    corner = masters[settings["CORNER_PAD"]]["size"][0]
    offset = float(settings["SEAL_MARGIN"]) + masters[settings["BOND_PAD"]]["size"][1]
    gap = pitch - pad_width
    die = design["die"]
    entries = list(csv.DictReader(open(pad_order)))
    slots = max(int(entry["slot"]) for entry in entries)
    wrong = []
    bonds = []
    count = 0
    for entry in entries:
        if entry["pad"] == "filler":
            continue
        count += 1
        name = pad_of_net.get(entry["pad"], f"u_pad_{entry['pad'].lower()}_{entry['edge']}")
        component = design["components"].get(name)
        if not component or not component.get("placed"):
            wrong.append(f"{entry['pad']} missing")
            continue
        x0, y0, x1, y1 = component_box(component, masters)
        edges = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
        edge = min(edges, key=edges.get)
        along = y0 if edge in ("west", "east") else x0
        slot = (along - die[0] - offset - corner - gap) / pitch + 1
        if edge != entry["edge"] or abs(slot - int(entry["slot"])) > 0.01 or abs(edges[edge] - offset) > 0.01:
            wrong.append(f"{entry['pad']} at {edge} slot {slot:.2f}, not {entry['edge']} slot {entry['slot']}")
        place = slots + 1 - slot if edge in ("west", "north") else slot
        bonds.append((SIDES.index(edge) + (place - 0.5) / slots, entry["pad"], entry.get("lead") or ""))
    report(not wrong, f"{count} pads on the edges and slots of the pad order ({len(wrong)} wrong{': ' + wrong[0] if wrong else ''})")
    check_leads(sorted(bonds))


def check_leads(bonds):
    """Leads of the pads as placed: each once, in counter-clockwise order, within a lead pitch."""
    per_side = PACKAGE_LEADS // len(SIDES)
    leads = [int(lead) for _, _, lead in bonds if lead.isdigit()]
    unused = sorted(set(range(1, PACKAGE_LEADS + 1)) - set(leads))
    report(len(leads) == len(bonds) and len(set(leads)) == len(leads) and set(leads) <= set(range(1, PACKAGE_LEADS + 1)),
           f"{len(set(leads))} of {len(bonds)} pads on leads of their own, 1 to {PACKAGE_LEADS}; "
           f"leads {' '.join(map(str, unused))} unused")
    if len(leads) != len(bonds):
        return

    # Leads run counter-clockwise with the pads, so that no bond wires cross
    steps_back = [f"{bonds[index][1]} on lead {lead}, the next pad on {after}"
                  for index, (lead, after) in enumerate(zip(leads, leads[1:] + leads[:1]))
                  if after < lead and lead != max(leads)]
    report(not steps_back, f"leads rise counter-clockwise with the placed pads "
           f"({len(steps_back)} out of order{': ' + steps_back[0] if steps_back else ''})")

    # Each pad within a lead pitch of its lead, both measured along their sides
    far = []
    for (position, pad, _), lead in zip(bonds, leads):
        lead_position = (lead - 1) // per_side + ((lead - 1) % per_side + 0.5) / per_side
        offset = ((position - lead_position + 2) % 4 - 2) * per_side
        if abs(offset) > 1.0:
            far.append(f"{pad} {offset:+.2f} from lead {lead}")
    report(not far, f"each pad within one lead pitch of its lead ({len(far)} farther{': ' + far[0] if far else ''})")


def check_macros(design, masters):
    turned = []
    count = 0
    for name, component in design["components"].items():
        if masters[component["master"]]["class"].startswith("BLOCK"):
            count += 1
            if component.get("orient") not in ORIENT_ALLOWED:
                turned.append(f"{name} {component.get('orient')}")
    report(count == 9 and not turned, f"{count} macros, all R0 or MX ({len(turned)} turned{': ' + turned[0] if turned else ''})")


def check_streets(design, masters, settings, core):
    """Pin edges of the macros across their streets, in a layout of several columns. A macro's pins lie on its
    south edge as placed R0 (N) and on its north edge mirrored (FS)."""
    macros = {name: (component_box(component, masters), component["orient"], component["master"])
              for name, component in design["components"].items()
              if masters[component["master"]]["class"].startswith("BLOCK") and component.get("placed")}
    columns = int(settings["MACRO_COLUMNS"])
    narrow = []
    facing = {}
    for name, (box, orient, master) in macros.items():
        upward = orient == "FS"
        edge = box[3] if upward else box[1]
        across = core[3] if upward else core[1]
        faced = None
        for other, (other_box, other_orient, _) in macros.items():
            if other == name or other_box[2] <= box[0] or other_box[0] >= box[2]:
                continue
            if upward and edge <= other_box[1] < across:
                across, faced = other_box[1], (other, other_orient == "N")
            elif not upward and across < other_box[3] <= edge:
                across, faced = other_box[3], (other, other_orient == "FS")
        width = abs(across - edge)
        wanted = float(settings["BUFFER_CHANNEL" if master == settings["BUFFER_MACRO"] else "TABLE_CHANNEL"])
        if width < wanted - 0.01:
            narrow.append(f"{name} {width:.1f} um")
        facing[name] = (master, faced, round(min(edge, across), 2), round(max(edge, across), 2))
    report(not narrow, f"every macro's pin edge faces a street as wide as its setting or more "
           f"({len(narrow)} narrower{': ' + narrow[0] if narrow else ''})")

    # Buffers face each other in pairs, each street holding two rows of pins across every column, and the
    # table faces a street of its own
    streets = {}
    wrong = []
    for name, (master, faced, low, high) in facing.items():
        if master == settings["BUFFER_MACRO"]:
            if not faced or not faced[1] or macros[faced[0]][2] != master:
                wrong.append(f"{name} faces no buffer's pin edge")
            streets.setdefault((low, high), []).append(name)
        elif faced and faced[1]:
            wrong.append(f"{name} shares its street with {faced[0]}")
    sizes = sorted(len(names) for names in streets.values())
    report(not wrong and sizes and sizes == [2 * columns] * len(sizes),
           f"buffer pin edges face each other across {len(streets)} streets of "
           f"{' and '.join(map(str, sizes)) or 'no'} buffers, {2 * columns} wanted in each, and the table has its own "
           f"({len(wrong)} faults{': ' + wrong[0] if wrong else ''})")


def check_layers(settings):
    low, high = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    ok = low in SIGNAL_LAYERS and high in SIGNAL_LAYERS and SIGNAL_LAYERS.index(low) <= SIGNAL_LAYERS.index(high)
    report(ok, f"signal routing layers {low} to {high}, within Metal1 to Metal5")


def check_chains(design, masters, settings, path):
    """Chains from the scan list, traced in the DEF through buffers from pad to multiplexer."""
    chains = []
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            chains.append({"input": words[2], "output": words[3], "cells": []})
        elif words[0] != "end":
            chains[-1]["cells"].append((words[1], words[2]))
    expected = int(settings["SCAN_CHAINS"])
    report(len(chains) == expected, f"{len(chains)} scan chains, {expected} wanted")

    pins_of = {}
    net_of = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
            pins_of.setdefault(net, []).append((inst, pin))

    def source(net):
        """The net behind a chain of buffers, delay cells and inverters, and the count of inversions."""
        inverted = 0
        for _ in range(64):
            step = None
            for inst, pin in pins_of.get(net, []):
                master = design["components"].get(inst, {}).get("master", "")
                if pin == "X" and re.match(r"sg13g2_(buf|dlygate)", master):
                    step = (inst, 0)
                elif pin == "Y" and re.match(r"sg13g2_inv_", master):
                    step = (inst, 1)
            if step is None:
                break
            net = net_of.get((step[0], "A"), net)
            inverted ^= step[1]
        return net, inverted

    def pad_pin(port, pin):
        for inst, name in pins_of.get(port, []):
            if name == "pad":
                return net_of.get((inst, pin))
        return None

    flops = {name for name, component in design["components"].items() if FLOP.match(component["master"])}

    # Exempt a flop from the chains only while its clock is held by a tie cell
    # alone, whatever its name
    def tied(inst):
        drivers = []
        for driver, pin in pins_of.get(net_of.get((inst, "CLK")), []):
            master = design["components"].get(driver, {}).get("master", "")
            if masters.get(master, {}).get("pins", {}).get(pin) == "OUTPUT":
                drivers.append(master)
        return len(drivers) == 1 and drivers[0] in TIES

    seen = {}
    broken = []
    lengths = []
    for index, chain in enumerate(chains):
        previous = pad_pin(chain["input"], "p2c")
        length = 0
        for inst, kind in chain["cells"]:
            entry_pin, exit_pin = ("SCD", "Q") if kind == "flop" else ("D", "Q")
            if source(net_of.get((inst, entry_pin))) != source(previous):
                broken.append(f"chain {index} at {inst}")
            previous = net_of.get((inst, exit_pin))
            if kind == "flop":
                seen[inst] = seen.get(inst, 0) + 1
                length += 1
        scan_out = [inst for inst, pin in pins_of.get(source(pad_pin(chain["output"], "c2p"))[0], [])
                    if pin == "X" and "u_scan_mux" in inst]
        if not scan_out or source(net_of.get((scan_out[0], "A1"))) != source(previous):
            broken.append(f"chain {index} at its scan multiplexer")
        last = [inst for inst, kind in chain["cells"] if kind == "flop"][-1:]
        if last and "stage1" in last[0]:
            broken.append(f"chain {index} ends on synchronizer stage {last[0]}")
        lengths.append(length)
    report(not broken, f"chains run from link_data to the scan multiplexers of ser_data ({len(broken)} faults{': ' + broken[0] if broken else ''})")
    off_chain = flops - set(seen)
    exempt = {name for name in off_chain if tied(name)}
    missing = sorted(off_chain - exempt)
    twice = sorted(name for name, times in seen.items() if times > 1)
    report(not missing and not twice and set(seen) <= flops,
           f"{len(seen)} of {len(flops)} flops on a chain, each once, and {len(exempt)} off the chains with the clock tied "
           f"({len(missing)} missing with a clock{': ' + missing[0] if missing else ''}, {len(twice)} twice)")
    if lengths:
        report(max(lengths) - min(lengths) <= max(2, 0.02 * max(lengths)),
               f"chain lengths {min(lengths)} to {max(lengths)} flops")


def check_keepout_gds(path, keepout):
    """Shapes below TopMetal1 inside the keep-out of the final GDS, fill counted apart."""
    import klayout.db as db

    print(f"reading {path}")
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    area = db.Box(*(round(value / layout.dbu) for value in keepout))
    if area.area() == 0 or not top.bbox().contains(area.p1) or not top.bbox().contains(area.p2):
        report(False, f"keep-out {keepout} lies within the GDS of {top.name}, {top.dbbox()}")
        return
    inside = db.Region(area)
    found = {"fill": {}, "other": {}}
    extent = {"fill": db.Box(), "other": db.Box()}
    owners = {"fill": set(), "other": set()}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in TOP_LAYERS or (info.layer, info.datatype) in MARKERS:
            continue
        shapes = db.RecursiveShapeIterator(layout, top, index, area)
        shapes.shape_flags = db.Shapes.SAll & ~db.Shapes.STexts
        kind = "fill" if info.datatype == FILL else "other"
        name = LAYER_NAMES.get(info.layer, str(info.layer)) + ("" if info.datatype in (0, FILL) else f"/{info.datatype}")
        while not shapes.at_end():
            polygon = shapes.shape().polygon
            if polygon is not None:
                polygon = polygon.transformed(shapes.trans())
                if polygon.bbox().overlaps(area) and not (db.Region(polygon) & inside).is_empty():
                    found[kind][name] = found[kind].get(name, 0) + 1
                    extent[kind] += polygon.bbox() & area
                    path = shapes.path()
                    owners[kind].add((path[0].inst().cell.name, path[0].inst().trans.to_s()) if path else (top.name, ""))
            shapes.next()

    def listing(kind):
        if not found[kind]:
            return "none found"
        counts = ", ".join(f"{name} {count}" for name, count in sorted(found[kind].items()))
        cells = sorted({cell for cell, _ in owners[kind]})
        return (f"{counts} in {extent[kind].to_dtype(layout.dbu)}, from {len(owners[kind])} "
                f"instance{'' if len(owners[kind]) == 1 else 's'} of "
                + ", ".join(cells[:4]) + (", ..." if len(cells) > 4 else ""))
    report(not found["fill"], f"keep-out of the GDS holds no fill below TopMetal1 ({listing('fill')})")
    report(not found["other"], f"keep-out of the GDS holds no cell, wire or grid shape below TopMetal1 ({listing('other')})")


def check_layout(args):
    settings = read_settings(args.settings)
    masters = read_lef_sizes([settings["TECH_LEF"]] + settings["CELL_LEFS"].split())
    print(f"reading {args.floorplan} and {args.placed}")
    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)

    # The core is the span of the rows; the keep-out is the placement blockage at its corner
    rows = placed["rows"]
    row_height = masters[rows[0][3]]["size"][1]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[0] + r[2] for r in rows),
            max(r[1] for r in rows) + row_height)
    corner = [box for box in placed["placement_blockages"] if abs(box[2] - core[2]) < 0.01 and abs(box[3] - core[3]) < 0.01]
    report(bool(corner), "a placement blockage stands at the core's northeast corner")
    keepout = corner[0] if corner else (core[2], core[3], core[2], core[3])

    check_utilization(floorplan, masters, settings, core, keepout, spare_cells(placed, masters))
    check_keepout(placed, masters, core, keepout)
    check_pads(placed, masters, settings, args.pad_order or settings["PAD_ORDER"])
    check_macros(placed, masters)
    if int(settings.get("MACRO_COLUMNS", "1")) > 1:
        check_streets(placed, masters, settings, core)
    check_layers(settings)
    check_chains(placed, masters, settings, args.chains)


def main():
    parser = argparse.ArgumentParser(description="Hold a layout to the floorplan and scan targets.")
    parser.add_argument("--floorplan", help="DEF of the floorplan with scan flops, for utilization")
    parser.add_argument("--def", dest="placed", help="DEF of the placed layout")
    parser.add_argument("--chains", help="scan chain list of the stitch")
    parser.add_argument("--settings", nargs="+", default=["flow/settings.mk"],
                        help="settings files, a part's own after the shared ones")
    parser.add_argument("--pad-order", help="pad order with leads, instead of the one that the settings name")
    parser.add_argument("--gds", help="final GDS, to hold its keep-out free of everything below TopMetal1")
    parser.add_argument("--keepout", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="keep-out box of the GDS in um")
    args = parser.parse_args()
    layout_args = (args.floorplan, args.placed, args.chains)
    if any(layout_args) and not all(layout_args):
        parser.error("--floorplan, --def and --chains go together")
    if bool(args.gds) != bool(args.keepout):
        parser.error("--gds and --keepout go together")
    if not args.placed and not args.gds:
        parser.error("give the placed layout (--floorplan, --def, --chains), the GDS (--gds, --keepout) or both")

    if args.placed:
        check_layout(args)
    if args.gds:
        check_keepout_gds(args.gds, args.keepout)

    print(f"{len(failures)} checks failed" if failures else "all checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
