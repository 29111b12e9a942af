#!/usr/bin/env python3
"""Hand-off views check"""

import argparse
import json
import collections
import concurrent.futures
import os
import re
import subprocess
import sys
from pathlib import Path

TIME_LIMIT = 600
LOWER_LAYERS = ["OVERLAP", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
COVERED_LAYERS = LOWER_LAYERS + ["TopMetal1", "TopMetal2"]
PORT_FIGURES = ["credit_setup", "credit_hold", "link_setup", "link_hold", "ser_setup", "ser_hold", "miso_setup"]

# Exceptions that a die-level SDC adds for the timing model. The model
# launches the serializer word on every core clock edge, where the divided
# clock launches it on every second one, and it keeps the scan hops from
# link_data into core registers, whose exceptions name internal pins.
MODEL_EXCEPTIONS = """\
set_multicycle_path -setup -start 2 -from [get_clocks core_clk] -to [get_clocks ser_clk]
set_multicycle_path -hold -start 1 -from [get_clocks core_clk] -to [get_clocks ser_clk]
set_false_path -from [get_ports link_data*] -to [get_clocks core_clk]
"""

failures = []


def fail(message):
    failures.append(message)
    print(f"views check: FAIL {message}", flush=True)


def note(message):
    print(f"views check: {message}", flush=True)


def run(command, log, env=None):
    """Run a tool to its end and return its output, or None when it failed"""
    try:
        result = subprocess.run(command, shell=True, env={**os.environ, **(env or {})}, text=True,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        log.write_text(f"timed out after {TIME_LIMIT} s\n")
        return None
    log.write_text(result.stdout)
    if result.returncode != 0:
        return None
    return result.stdout


def area(boxes):
    return sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in boxes)


def overlap(box, other):
    width = min(box[2], other[2]) - max(box[0], other[0])
    height = min(box[3], other[3]) - max(box[1], other[1])
    return max(width, 0.0) * max(height, 0.0)


def check_gds(views, design, lef_size, netlist_masters):
    import klayout.db as db

    path = views / f"{design}.gds"
    layout = db.Layout()
    try:
        layout.read(str(path))
    except Exception as error:
        fail(f"gds: {path} cannot be read ({error})")
        return
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        fail(f"gds: top cells {tops}, not {design} alone")
        return
    top = layout.cell(design)
    box = top.dbbox()
    note(f"gds: top cell {design}, {layout.cells()} cells, {len(layout.layer_infos())} layers, "
         f"die {box.width():.3f} x {box.height():.3f} um")
    if lef_size and (abs(box.width() - lef_size[0]) > 0.001 or abs(box.height() - lef_size[1]) > 0.001):
        fail(f"gds: die {box.width():.3f} x {box.height():.3f} um, the LEF's {lef_size[0]:.3f} x {lef_size[1]:.3f}")

    # Count the placed cells of each master, which must be the netlist's
    placed = collections.Counter()
    for inst in top.each_inst():
        placed[inst.cell.name] += inst.size() if inst.is_regular_array() else 1
    for name in ("sealring", "pg_fill_keepout"):
        note(f"gds: {name} {'present' if placed[name] else 'absent'}")
    if not placed["sealring"]:
        fail("gds: no seal ring")
    if netlist_masters:
        differ = [f"{name} {placed[name]} against {count}" for name, count in sorted(netlist_masters.items())
                  if placed[name] != count]
        if differ:
            fail(f"gds: {len(differ)} masters placed otherwise than in the netlist, first {differ[0]}")
        else:
            note(f"gds: all {sum(netlist_masters.values())} instances of the netlist's "
                 f"{len(netlist_masters)} masters are placed")


def check_layout(views, design, tool, keepout, output):
    log = output / "layout.log"
    env = {"CHECK_LEF": str(views / f"{design}.lef"), "CHECK_NETLIST": str(views / f"{design}.v"), "DESIGN": design}
    text = run(f"{tool} scripts/views_layout.tcl", log, env)
    if text is None:
        fail(f"layout tool could not read the LEF and netlist (see {log})")
        return None, None
    size = None
    pins = collections.defaultdict(list)
    obstructions = collections.defaultdict(list)
    ports = {}
    masters = collections.Counter()
    for line in text.splitlines():
        words = line.split()
        if line.startswith("lef: size"):
            size = (float(words[2]), float(words[3]))
        elif line.startswith("lef: pin"):
            pins[words[2]].append((words[3], words[4], tuple(map(float, words[5:9]))))
        elif line.startswith("lef: obstruction"):
            obstructions[words[2]].append(tuple(map(float, words[3:7])))
        elif line.startswith("netlist: port"):
            ports[words[2]] = words[3]
        elif line.startswith("netlist: master"):
            masters[words[2]] = int(words[3])
    if size is None or not pins:
        fail("lef: no macro size or pins read")
        return None, None

    # Obstructions cover the die, and below TopMetal1 leave the keep-out open
    die = size[0] * size[1]
    keep_area = (keepout[2] - keepout[0]) * (keepout[3] - keepout[1])
    for layer in COVERED_LAYERS:
        inside = sum(overlap(box, keepout) for box in obstructions[layer])
        covered = area(obstructions[layer]) - inside
        pin_area = sum(area([box]) - overlap(box, keepout)
                       for shapes in pins.values() for _, shape_layer, box in shapes if shape_layer == layer)
        if layer in LOWER_LAYERS and inside > 0:
            fail(f"lef: {inside:.1f} um2 of {layer} obstruction inside the keep-out")
        if covered + pin_area < die - keep_area - 1.0:
            fail(f"lef: {layer} obstructions and pins cover {covered + pin_area:.0f} of {die - keep_area:.0f} um2 "
                 f"outside the keep-out")
    note(f"lef: {size[0]:.3f} x {size[1]:.3f} um, {len(pins)} pins, obstructions on {len(obstructions)} layers, "
         f"keep-out open on {sum(1 for layer in LOWER_LAYERS if not any(overlap(b, keepout) for b in obstructions[layer]))} "
         f"of {len(LOWER_LAYERS)} layers below TopMetal1")

    # Strap ports in the keep-out for the monitor's supplies
    for net in ("VDD", "VSS"):
        straps = [shape for shape in pins.get(net, []) if overlap(shape[2], keepout) > 0]
        note(f"lef: {net} has {len(straps)} strap ports in the keep-out")
        if not straps:
            fail(f"lef: no {net} strap in the keep-out")

    # The netlist links and has the LEF's signal pins as its ports
    signal_pins = {name for name, shapes in pins.items() if shapes[0][0] == "SIGNAL"}
    if not ports:
        fail("netlist: no ports after linking")
    elif set(ports) != signal_pins:
        fail(f"netlist: ports and LEF signal pins differ ({sorted(set(ports) ^ signal_pins)[:4]})")
    note(f"netlist: {sum(masters.values())} instances of {len(masters)} masters, {len(ports)} ports, "
         f"{len(signal_pins)} signal pins in the LEF")
    return size, masters


def write_model(views, design, output, model):
    """Wrapper netlist around the timing model, and the port constraints"""
    lib = model.read_text()
    buses = {}
    for name, direction in re.findall(r'pin\("([^"]+)"\)\s*\{\s*direction : (\w+)', lib):
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, [direction, []])
        if bit is not None:
            buses[base][1].append(bit)
    lines = [f"module {design}_die ({', '.join(buses)});"]
    for base, (direction, bits) in buses.items():
        lines.append(f"  {direction} {f'[{max(bits)}:{min(bits)}] ' if bits else ''}{base};")
    lines.append(f"  {design} u_chip ({', '.join(f'.{base}({base})' for base in buses)});")
    lines.append("endmodule")
    (output / "model.v").write_text("\n".join(lines) + "\n")

    # Keep the mode's constraints on ports and clocks; drop those on inner objects
    commands = (views / f"{design}_func.sdc").read_text().replace("\\\n", " ").splitlines()
    inner_clocks = [match.group(1) for line in commands
                    for match in [re.search(r"create_generated_clock -name (\S+) .*get_pins", line)] if match]
    kept = [line for line in commands
            if line.strip() and not line.startswith("#") and not re.search(r"get_pins|get_cells|get_nets", line)
            and line.split()[0] not in ("set_max_delay", "set_false_path", "current_design")
            and not any(re.search(rf"\b{clock}\b", line) for clock in inner_clocks)]
    (output / "model.sdc").write_text("\n".join(kept) + "\n" + MODEL_EXCEPTIONS)


def time_view(name, env, output):
    log = output / f"timing_{name}.log"
    text = run("sta -exit -no_init scripts/views_timing.tcl", log, env)
    if text is None:
        return name, None, log
    figures = {}
    for line in text.splitlines():
        words = line.split()
        if line.startswith("figure:"):
            figures[words[1]] = None if words[2] == "none" else float(words[2])
        elif re.match(r"Found \d+ unannotated drivers", line):
            figures["unannotated"] = int(words[1])
    return name, figures, log


def signoff_figures(report, fail):
    """Worst setup and hold and the credit output setup of a sign-off report."""
    if not report.is_file():
        fail(f"no sign-off report {report}")
        return []
    data = json.loads(report.read_text())
    figures = data.get("figures", {})
    found = []
    for key, name in (("setup", "setup_slack_ns"), ("hold", "hold_slack_ns")):
        if name in figures:
            found.append((key, figures[name]))
        else:
            fail(f"sign-off report has no figure {name}")
    items = data.get("checks", {}).get("slack", {}).get("items", [])
    credit = [item["text"] for item in items if item.get("name") == "output_setup/func/slow_1p08V_125C"]
    if credit and " to credit_" in credit[0]:
        found.append(("credit_setup", float(credit[0].split()[0])))
    else:
        fail("sign-off report gives no credit output setup at the slow corner in func")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--layout-tool", required=True, help="command line of the layout tool")
    parser.add_argument("--keepout", type=Path, required=True, help="file with the keep-out box in um")
    parser.add_argument("--libs", nargs=2, action="append", metavar=("CORNER", "FILES"), required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--signoff", nargs="+", default=[], metavar="NAME=NS",
                        help="sign-off's figures: credit_setup, setup and hold")
    parser.add_argument("--signoff-report", type=Path,
                        help="sign-off's report.json, from which credit_setup, setup and hold are taken")
    parser.add_argument("--tolerance", type=float, default=0.01)
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    output = args.views / "check"
    output.mkdir(parents=True, exist_ok=True)
    corners = dict(args.libs)
    views = [f"{args.design}.gds", f"{args.design}.lef", f"{args.design}.v"]
    views += [f"{args.design}_{corner}.{kind}" for corner in corners for kind in ("lib", "spef")]
    views += [f"{args.design}_{mode}.sdc" for mode in args.modes]
    missing = [name for name in views if not (args.views / name).is_file()]
    for name in missing:
        fail(f"{name} is missing")
    if missing:
        print(f"views check: FAIL, {len(failures)} problems", flush=True)
        return 1
    keepout = tuple(float(value) for value in args.keepout.read_text().split())
    note(f"checking {len(views)} views in {args.views}, keep-out {keepout}")

    # LEF and netlist in the layout tool, GDS in KLayout
    size, masters = check_layout(args.views, args.design, args.layout_tool, keepout, output)
    check_gds(args.views, args.design, size, masters)

    # Netlist, SPEF and SDC of every corner and mode, and the timing model of
    # every corner, in the timer
    write_model(args.views, args.design, output, args.views / f"{args.design}_{next(iter(corners))}.lib")
    jobs = {}
    for corner, libs in corners.items():
        for mode in args.modes:
            jobs[f"flat_{mode}_{corner}"] = {
                "CHECK_LIBS": libs, "CHECK_NETLIST": str(args.views / f"{args.design}.v"), "CHECK_TOP": args.design,
                "CHECK_SPEF": str(args.views / f"{args.design}_{corner}.spef"),
                "CHECK_SDC": str(args.views / f"{args.design}_{mode}.sdc")}
        # The corner's standard cells give the board's driving cell
        jobs[f"model_func_{corner}"] = {
            "CHECK_LIBS": f"{args.views / f'{args.design}_{corner}.lib'} {libs.split()[0]}",
            "CHECK_NETLIST": str(output / "model.v"),
            "CHECK_TOP": f"{args.design}_die", "CHECK_SPEF": "", "CHECK_SDC": str(output / "model.sdc")}
    figures = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name, result, log in pool.map(lambda item: time_view(item[0], item[1], output), jobs.items()):
            if result is None:
                fail(f"timer: {name} could not be read and timed (see {log})")
                continue
            figures[name] = result
            shown = " ".join(f"{key} {'none' if value is None else f'{value:g}' if key == 'unannotated' else f'{value:.3f}'}"
                             for key, value in result.items())
            note(f"timer: {name}: {shown}")
            for key in ["setup", "hold"] + (PORT_FIGURES if "func" in name or "bist" in name else []):
                if result.get(key) is None:
                    fail(f"timer: {name} gives no {key} figure")

    # Every corner's SPEF annotates the same nets, since they come from one layout
    flat = {name: result for name, result in figures.items() if name.startswith("flat_")}
    unannotated = {result.get("unannotated") for result in flat.values()}
    if len(unannotated) != 1 or None in unannotated:
        fail(f"timer: the SPEF views leave different counts of drivers without parasitics ({sorted(map(str, unannotated))})")
    else:
        note(f"timer: every SPEF leaves the same {unannotated.pop()} drivers without parasitics (ports and open outputs)")

    # Flat timing against sign-off's figures
    measured = {}
    if flat:
        slow = next((name for name in flat if name.endswith("slow_1p08V_125C") and "_func_" in name), None)
        measured["credit_setup"] = flat[slow].get("credit_setup") if slow else None
        measured["setup"] = min((result.get("setup") for result in flat.values() if result.get("setup") is not None),
                                default=None)
        measured["hold"] = min((result.get("hold") for result in flat.values() if result.get("hold") is not None),
                               default=None)
    reference = [item.split("=") for item in args.signoff]
    if args.signoff_report:
        reference += signoff_figures(args.signoff_report, fail)
    for key, value in reference:
        value = float(value)
        if measured.get(key) is None:
            fail(f"sign-off figure {key} has no measured twin")
            continue
        difference = measured[key] - value
        note(f"compare: {key} {measured[key]:.3f} ns in the views, {value:.3f} ns in sign-off ({difference:+.3f})")
        if abs(difference) > args.tolerance:
            fail(f"{key} differs from sign-off by {difference:+.3f} ns (tolerance {args.tolerance} ns)")

    # The timing model against the flat timing of the same corner: it may be
    # pessimistic, never optimistic
    for corner in corners:
        model = figures.get(f"model_func_{corner}")
        reference = figures.get(f"flat_func_{corner}")
        if not model or not reference:
            continue
        for key in PORT_FIGURES:
            if model.get(key) is None or reference.get(key) is None:
                continue
            difference = model[key] - reference[key]
            note(f"compare: {corner} {key} model {model[key]:.3f} ns, flat {reference[key]:.3f} ns ({difference:+.3f})")
            if difference > args.tolerance:
                fail(f"model of {corner} is {difference:.3f} ns optimistic on {key}")

    if failures:
        print(f"views check: FAIL, {len(failures)} problems", flush=True)
        return 1
    print(f"views check: PASS, {len(views)} views opened, {len(figures)} timing runs", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
