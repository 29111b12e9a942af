#!/usr/bin/env python3
# Spare cell check

import argparse
import math
import re
import sys
from collections import Counter

from check_floorplan import FLOP, SPARE_NAME, TIES, overlaps, read_lef_sizes, read_settings
from def_reader import DefError, parse_component, read_nets, read_section, unescape

MIX = Counter({"sdfrbp_1": 2, "nand2_1": 3, "nor2_1": 3, "inv_1": 2, "mux2_1": 2, "xor2_1": 1, "a21oi_1": 1,
               "o21ai_1": 1, "buf_4": 1, "tielo": 5})
TIE_LOADS = 8
REACH = 150.0
COUNT_TOLERANCE = 0.2
PITCH_TOLERANCE = 0.15
GAP_LIMIT = 1.25
FREE_LOADS = 7
WORST_SHOWN = 5
LATCH = re.compile(r"sg13g2_dl[hl]")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
REPEATER = re.compile(r"sg13g2_(buf_|inv_|dlygate)")
failures = []


def report(ok, text):
    print(("pass  " if ok else "FAIL  ") + text)
    if not ok:
        failures.append(text)


def listing(faults, noun="found"):
    return f"{len(faults)} {noun}" + (f": {faults[0]}" if faults else "")


# DEF reading

def parse_placed(tokens):
    """A component with its placement, after def_reader has checked its syntax."""
    component = parse_component(tokens)
    words = [word for word, _ in tokens.words]
    component.place = None
    for index, word in enumerate(words[:-5]):
        if word in {"PLACED", "FIXED", "COVER"} and words[index - 1] == "+":
            component.place = (int(float(words[index + 2])), int(float(words[index + 3])), words[index + 5])
    return component


def parse_blockage(tokens):
    tokens.expect("-")
    kind = tokens.take("a blockage kind")
    rects = []
    while not tokens.done():
        line = tokens.line()
        word = tokens.take()
        if word == "RECT":
            tokens.expect("(")
            x0, y0 = tokens.number(), tokens.number()
            tokens.expect(")")
            tokens.expect("(")
            x1, y1 = tokens.number(), tokens.number()
            tokens.expect(")")
            rects.append(tuple(int(float(value)) for value in (x0, y0, x1, y1)))
        elif word == "POLYGON":
            raise DefError(line, "polygon blockages are not read")
    return kind, rects


def read_header(path):
    """Units and rows, which stand before the first section."""
    units = None
    rows = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                break
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["ROW"] and len(words) >= 12:
                rows.append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[11])))
    return units, rows


def read_layout(path, masters):
    print(f"spares: reading {path}")
    units, rows = read_header(path)
    components = read_section(path, "COMPONENTS", parse_placed)
    blockages = read_section(path, "BLOCKAGES", parse_blockage)
    nets = read_nets(path)
    print(f"spares: {len(components.items)} components, {len(nets.items)} nets, {len(rows)} rows, "
          f"{len(blockages.items)} blockages")
    errors = [f"{section.name} {error}" for section in (components, blockages, nets) for error in section.errors]
    if not units:
        errors.append("no UNITS DISTANCE MICRONS line")
    if not rows:
        errors.append("no ROW line")
    unknown = sorted({component.master for component in components.items if component.master not in masters})
    if unknown:
        errors.append(f"masters not in the LEFs: {' '.join(unknown[:5])}")
    names = {component.name for component in components.items} | {"PIN"}
    strays = sorted({inst for net in nets.items for inst, _ in net.connections if inst not in names})
    if strays:
        errors.append(f"{len(strays)} instances on nets but not among the components: {unescape(strays[0])}")
    report(not errors, f"DEF read without errors ({listing(errors)})")
    return units, rows, components.items, blockages.items, nets.items, not errors


class Layout:
    """Components in um with their nets, and the driver and loads of each net"""

    def __init__(self, units, rows, components, blockages, nets, masters):
        self.masters = masters
        self.master = {component.name: component.master for component in components}
        self.boxes = {}
        for component in components:
            if component.place:
                x, y, orient = component.place
                width, height = masters[component.master]["size"]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                self.boxes[component.name] = (x / units, y / units, x / units + width, y / units + height)
        self.placement = [tuple(value / units for value in rect) for kind, rects in blockages
                          if kind == "PLACEMENT" for rect in rects]
        row_height = {site: masters.get(site, {}).get("size", (0, 0))[1] for site, *_ in rows}
        self.core = (min(x for _, x, _, _, _ in rows) / units, min(y for _, _, y, _, _ in rows) / units,
                     max(x + count * step for _, x, _, count, step in rows) / units,
                     max(y / units + row_height[site] for site, _, y, _, _ in rows))
        self.nets = {net.name: net.connections for net in nets}
        self.net_of = {}
        for net in nets:
            for connection in net.connections:
                self.net_of[connection] = net.name

    def direction(self, inst, pin):
        if inst == "PIN":
            return "PORT"
        return self.masters[self.master[inst]]["pins"].get(pin, "")

    def drivers(self, net):
        """Cell outputs on a net, and its port where no cell drives it"""
        connections = self.nets.get(net, [])
        outputs = [(inst, pin) for inst, pin in connections if self.direction(inst, pin) == "OUTPUT"]
        ports = [(inst, pin) for inst, pin in connections if inst == "PIN"]
        return outputs + ports if outputs and ports else outputs or ports

    def loads(self, net):
        drivers = self.drivers(net)
        return [connection for connection in self.nets.get(net, []) if connection not in drivers]

    def tie_driven(self, net):
        drivers = self.drivers(net)
        return len(drivers) == 1 and self.master.get(drivers[0][0]) in TIES

    def pins(self, inst, direction):
        return [pin for pin, kind in self.masters[self.master[inst]]["pins"].items() if kind == direction]

    def centre(self, inst):
        x0, y0, x1, y1 = self.boxes[inst]
        return (x0 + x1) / 2, (y0 + y1) / 2


# Cluster checks

def check_clusters(layout):
    """Group the spares by cluster number and check each cluster's cells."""
    clusters = {}
    misnamed = []
    for name, master in layout.master.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            misnamed.append(name)
        elif master != "sg13g2_" + match.group(2):
            misnamed.append(f"{name} is {master}")
        else:
            clusters.setdefault(match.group(1), []).append(name)
    cells = sum(len(names) for names in clusters.values())
    area = sum(layout.masters[layout.master[name]]["size"][0] * layout.masters[layout.master[name]]["size"][1]
               for names in clusters.values() for name in names)
    report(cells > 0, f"{cells} spare cells found, {area:.0f} um2 in {len(clusters)} clusters")
    report(not misnamed, f"every spare cell named spare_NN_<kind>_<i> after its own master ({listing(misnamed)})")

    # Compare each cluster's kinds with the mix
    wrong = []
    for number, names in sorted(clusters.items()):
        found = Counter(SPARE_NAME.match(name).group(2) for name in names)
        if found != MIX:
            short = ", ".join(f"{MIX[kind] - found[kind]} {kind} short" for kind in MIX if found[kind] < MIX[kind])
            extra = ", ".join(f"{found[kind] - MIX[kind]} {kind} extra" for kind in found if found[kind] > MIX[kind])
            wrong.append(f"cluster {number} has {len(names)} cells, " + ", ".join(part for part in (short, extra) if part))
    numbers = sorted(int(number) for number in clusters)
    gaps = sorted(set(range(max(numbers, default=-1) + 1)) - set(numbers))
    wrong += [f"cluster {number:02d} is missing" for number in gaps]
    report(clusters and not wrong,
           f"{len(clusters)} clusters numbered from 00, each of {sum(MIX.values())} cells in the planned mix "
           f"({sum(MIX.values()) * len(clusters)} cells expected, {listing(wrong, 'wrong')})")
    for fault in wrong[1:WORST_SHOWN]:
        print(f"      {fault}")
    return {name: number for number, names in clusters.items() for name in names}


def check_places(layout, spares, settings):
    """Keep every spare clear of the keep-out, the corridor and the macro halos."""
    unplaced = sorted(name for name in spares if name not in layout.boxes)
    report(not unplaced, f"every spare cell placed ({listing(unplaced)})")
    core = layout.core
    keepout = [box for box in layout.placement if abs(box[2] - core[2]) < 0.01 and abs(box[3] - core[3]) < 0.01]
    corridor = [box for box in layout.placement if box not in keepout]
    halo = float(settings["MACRO_HALO"])
    halos = [(x0 - halo, y0 - halo, x1 + halo, y1 + halo) for name, (x0, y0, x1, y1) in layout.boxes.items()
             if layout.masters[layout.master[name]]["class"].startswith("BLOCK")]
    areas = [("keep-out", "the placement blockage at the core's northeast corner", keepout),
             ("corridor", "the other placement blockages", corridor),
             ("macro halos", f"{len(halos)} macros grown by {halo:g} um", halos)]
    for label, what, boxes in areas:
        inside = [f"{name} at ({layout.boxes[name][0]:.2f}, {layout.boxes[name][1]:.2f})" for name in sorted(spares)
                  if name in layout.boxes and any(overlaps(layout.boxes[name], box) for box in boxes)]
        report(boxes and not inside, f"no spare cell in the {label}, {what} ({listing(inside)})")


def check_grid(layout, spares, settings):
    """Cluster count near the plan's, and clusters spaced at the grid's pitch."""
    planned = int(settings["SPARE_CLUSTERS"])
    pitch = float(settings["SPARE_PITCH"])
    centres = {}
    for name, number in spares.items():
        if name in layout.boxes:
            centres.setdefault(number, []).append(layout.centre(name))
    centres = {number: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
               for number, points in centres.items()}
    low, high = planned * (1 - COUNT_TOLERANCE), planned * (1 + COUNT_TOLERANCE)
    report(low <= len(centres) <= high,
           f"{len(centres)} placed clusters, within {COUNT_TOLERANCE:.0%} of the planned {planned} ({low:.0f} to {high:.0f})")
    if len(centres) < 2:
        report(False, f"clusters spaced at the {pitch:g} um pitch ({len(centres)} placed clusters)")
        return

    # Distance from each cluster's centre to its nearest neighbour's
    nearest = sorted((min(math.hypot(x - ox, y - oy) for other, (ox, oy) in centres.items() if other != number), number)
                     for number, (x, y) in centres.items())
    median = nearest[len(nearest) // 2][0] if len(nearest) % 2 else \
        (nearest[len(nearest) // 2 - 1][0] + nearest[len(nearest) // 2][0]) / 2
    report(abs(median - pitch) <= PITCH_TOLERANCE * pitch,
           f"median distance to the nearest cluster {median:.0f} um, within {PITCH_TOLERANCE:.0%} of the {pitch:g} um "
           f"pitch (nearest {nearest[0][0]:.0f} um at cluster {nearest[0][1]})")
    gaps = [(distance, number) for distance, number in nearest if distance > GAP_LIMIT * pitch]
    report(not gaps, f"every cluster within {GAP_LIMIT * pitch:.0f} um of another, no hole in the grid "
           f"(widest {nearest[-1][0]:.0f} um at cluster {nearest[-1][1]}, {len(gaps)} beyond)")


def check_reach(layout, spares):
    """Distance from each function register's centre to the nearest spare cell's centre."""
    registers = sorted(name for name, master in layout.master.items() if FLOP.match(master) and name not in spares)
    unplaced = [name for name in registers if name not in layout.boxes]
    centres = {}
    for name in spares:
        if name in layout.boxes:
            centres.setdefault(spares[name], []).append((layout.centre(name), name))
    if not registers or not centres or unplaced:
        report(False, f"every function register within {REACH:g} um of a spare cell ({len(registers)} registers, "
               f"{len(centres)} placed clusters, {len(unplaced)} registers unplaced)")
        return

    # Bound each cluster by its centres' box, and measure the nearest first
    bounds = {number: (min(x for (x, _), _ in cells), min(y for (_, y), _ in cells),
                       max(x for (x, _), _ in cells), max(y for (_, y), _ in cells))
              for number, cells in centres.items()}
    far = []
    worst = (0.0, None, None)
    for register in registers:
        x, y = layout.centre(register)
        best = (math.inf, None)
        ranked = sorted((math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3])), number)
                        for number, box in bounds.items())
        for bound, number in ranked:
            if bound >= best[0]:
                break
            for (cx, cy), _ in centres[number]:
                distance = math.hypot(cx - x, cy - y)
                if distance < best[0]:
                    best = (distance, number)
        if best[0] > REACH:
            far.append((best[0], register, best[1]))
        if best[0] > worst[0]:
            worst = (best[0], register, best[1])
    far.sort(reverse=True)
    report(not far, f"every function register within {REACH:g} um of a spare cell: worst {worst[0]:.1f} um, "
           f"{unescape(worst[1])} to cluster {worst[2]} ({len(registers)} registers, {len(far)} beyond)")
    for distance, register, number in far[1:WORST_SHOWN]:
        print(f"      {distance:.1f} um, {unescape(register)} to cluster {number}")


def check_ties(layout, spares, used):
    """Each spare input on a tie cell of its own cluster, and each tie within its loads."""
    unfed = []
    inputs = 0
    for name in sorted(spares):
        if layout.master[name] in TIES:
            continue
        for pin in layout.pins(name, "INPUT"):
            if pin in used.get(name, {}):
                continue
            inputs += 1
            net = layout.net_of.get((name, pin))
            drivers = layout.drivers(net) if net else []
            tie = drivers[0][0] if len(drivers) == 1 else None
            if not net:
                unfed.append(f"{name} {pin} has no net")
            elif layout.master.get(tie) != "sg13g2_tielo" or spares.get(tie) != spares[name]:
                source = ", ".join(f"{unescape(inst)} {pin_name}" for inst, pin_name in drivers) or "nothing"
                unfed.append(f"{name} {pin} on {unescape(net)}, driven by {source}")
    report(inputs and not unfed, f"{inputs} spare inputs that no patch uses tied low by a tie cell of their own cluster "
           f"({listing(unfed)})")
    for fault in unfed[1:WORST_SHOWN]:
        print(f"      {fault}")

    # Count each spare tie cell's loads
    ties = []
    for name in sorted(spares):
        if layout.master[name] in TIES:
            net = layout.net_of.get((name, layout.pins(name, "OUTPUT")[0]))
            ties.append((len(layout.loads(net)) if net else 0, name, net))
    ties.sort(key=lambda item: (-item[0], item[1]))
    heavy = [f"{name} drives {count} on {net}" for count, name, net in ties if count > TIE_LOADS]
    most = f"most {ties[0][0]} on {ties[0][1]}" if ties else "none found"
    report(ties and not heavy, f"{len(ties)} spare tie cells with at most {TIE_LOADS} loads each, {most} ({listing(heavy)})")


def check_outputs(layout, spares, used):
    loaded = []
    outputs = 0
    for name in sorted(spares):
        if layout.master[name] in TIES:
            continue
        for pin in layout.pins(name, "OUTPUT"):
            if pin in used.get(name, {}):
                continue
            outputs += 1
            net = layout.net_of.get((name, pin))
            others = [f"{unescape(inst)} {other}" for inst, other in layout.nets.get(net, []) if (inst, other) != (name, pin)]
            if others:
                loaded.append(f"{name} {pin} on {unescape(net)} reaches {others[0]}")
    report(outputs and not loaded, f"{outputs} spare outputs that no patch uses open ({listing(loaded)})")


def read_used(path):
    """Used spares and the net of each pin that a patch connects, from its table."""
    used = {}
    for line in open(path):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) < 3 or any("=" not in word for word in words[2:]):
            raise ValueError(f"{path}: unreadable line: {line.strip()}")
        used[words[0]] = {"master": words[1], **dict(word.split("=", 1) for word in words[2:])}
    return used


def check_used(layout, spares, used):
    """Every used spare wired exactly as the patch's table says."""
    wrong = []
    for name, pins in sorted(used.items()):
        if name not in spares:
            wrong.append(f"{name} of the table is no spare cell of the layout")
            continue
        if layout.master[name] != pins["master"]:
            wrong.append(f"{name} is {layout.master[name]}, the table says {pins['master']}")
        for pin, net in sorted(pins.items()):
            if pin == "master":
                continue
            found = layout.net_of.get((name, pin))
            if unescape(found or "") != net:
                wrong.append(f"{name} {pin} on {unescape(found) if found else 'no net'}, the table says {net}")
    connections = sum(len(pins) - 1 for pins in used.values())
    report(used and not wrong, f"{len(used)} used spare cells with {connections} connections as the table says "
           f"({listing(wrong, 'wrong')})")
    for fault in wrong[1:WORST_SHOWN]:
        print(f"      {fault}")


# Free loads of the routed trees

def clock_pins(layout, inst):
    master = layout.master[inst]
    if FLOP.match(master) or CLOCK_GATE.match(master):
        return ["CLK"]
    if LATCH.match(master):
        return [pin for pin in ("GATE", "GATE_N") if pin in layout.masters[master]["pins"]]
    if layout.masters[master]["class"].startswith("BLOCK"):
        return [pin for pin in layout.masters[master]["pins"] if pin.endswith("CLK")]
    return []


def branches(layout, pin_name):
    """Nets from every pin of that name back through repeaters to the root."""
    found = set()
    for inst in layout.master:
        if pin_name not in layout.masters[layout.master[inst]]["pins"]:
            continue
        net = layout.net_of.get((inst, pin_name))
        while net and net not in found and not layout.tie_driven(net):
            found.add(net)
            drivers = layout.drivers(net)
            if len(drivers) != 1 or drivers[0][0] == "PIN" or not REPEATER.match(layout.master[drivers[0][0]]):
                break
            net = layout.net_of.get((drivers[0][0], "A"))
    return found


def check_free_loads(layout, used):
    joined = {layout.net_of.get((name, pin)) for name, pins in used.items() for pin in pins if pin != "master"}
    clock_nets = {layout.net_of.get((inst, pin)) for inst in layout.master for pin in clock_pins(layout, inst)}
    clock_nets = {net for net in clock_nets if net and not layout.tie_driven(net)}
    kinds = [("clock leaves", clock_nets), ("scan enable branches", branches(layout, "SCE")),
             ("reset branches", branches(layout, "RESET_B"))]
    for label, nets in kinds:
        counted = sorted(((len(layout.loads(net)), net) for net in nets), key=lambda item: (-item[0], item[1]))
        over = [(count, net) for count, net in counted if count > FREE_LOADS + (net in joined)]
        most = f"most {counted[0][0]} on {unescape(counted[0][1])}" if counted else "none found"
        allowance = f", {FREE_LOADS + 1} where a used spare joined" if used else ""
        report(counted and not over, f"{len(counted)} {label} with at most {FREE_LOADS} loads{allowance}, {most} "
               f"({len(over)} over)")
        for count, net in over[:WORST_SHOWN]:
            driver = ", ".join(f"{unescape(inst)} ({layout.master.get(inst, 'port')})" for inst, _ in layout.drivers(net))
            print(f"      {count} loads on {unescape(net)} from {driver or 'no driver'}")


def main():
    parser = argparse.ArgumentParser(description="Hold the spare cell clusters of a layout to their plan.")
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the stitched, placed or routed layout")
    parser.add_argument("--settings", nargs="+", default=["flow/settings.mk"],
                        help="settings files, a part's own after the shared ones")
    parser.add_argument("--routed", action="store_true",
                        help="also hold every clock leaf and scan enable and reset branch to one free load")
    parser.add_argument("--used", help="table of the spare cells that a metal-only patch uses")
    args = parser.parse_args()
    used = {}

    try:
        settings = read_settings(args.settings)
        masters = read_lef_sizes([settings["TECH_LEF"]] + settings["CELL_LEFS"].split())
        parts = read_layout(args.layout, masters)
        if args.used:
            used = read_used(args.used)
    except (OSError, KeyError, ValueError) as error:
        report(False, f"inputs read ({error})")
        parts = None
    if parts and parts[-1]:
        layout = Layout(*parts[:-1], masters)
        spares = check_clusters(layout)
        if spares:
            check_places(layout, spares, settings)
            check_grid(layout, spares, settings)
            check_reach(layout, spares)
            check_ties(layout, spares, used)
            check_outputs(layout, spares, used)
            if args.used:
                check_used(layout, spares, used)
        if args.routed:
            check_free_loads(layout, used)

    print(f"spares: {len(failures)} checks failed" if failures else "spares: all checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
