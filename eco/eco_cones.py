#!/usr/bin/env python3
# Fan-in cones of changed registers

import argparse
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "p2c"}
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def is_register(master):
    return re.match(r"sg13g2_s?df|sg13g2_dl", master) is not None


def is_buffer(master):
    return re.match(r"sg13g2_buf_\d+$", master) is not None


def is_cut(master):
    """Cells where a cone ends: registers, latches, macros and pads."""
    return is_register(master) or master.startswith("RM_") or "IOPad" in master


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for master, name, body in INSTANCE.findall(text):
        cells[plain(name)] = (master, {pin: plain(net) for pin, net in CONNECTION.findall(body) if net})
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or "DOUT" in pin:
                drivers[net] = (name, pin)
    return cells, drivers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist of the changed RTL")
    parser.add_argument("--registers", required=True, help="file of changed register names, one a line")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--out", required=True, help="Tcl file of the cones")
    args = parser.parse_args()

    cells, drivers = read_netlist(args.netlist)
    print(f"cones: {len(cells)} cells in {args.netlist}")
    wanted = [line.split("#")[0].strip() for line in open(args.registers)]
    wanted = [name for name in wanted if name]
    registers = []
    for pattern in wanted:
        regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
        found = sorted(name for name, (master, _) in cells.items() if is_register(master) and regex.match(name))
        if not found:
            sys.exit(f"cones: FAIL, no register of the netlist matches {pattern}")
        registers += found

    # Walk back from each register's data pin to registers, macros, pads and
    # constants. Buffers are passed through: the layout buffers by place.
    def source(net):
        """Net that a chain of buffers starts from."""
        while net in drivers and is_buffer(cells[drivers[net][0]][0]):
            net = cells[drivers[net][0]][1]["A"]
        return net

    cone_cells = []
    seen = set()
    cut_nets = set()
    def walk(net):
        net = source(net)
        if net not in drivers:
            if net.startswith("1'b"):
                return
            cut_nets.add(net)
            return
        name, _ = drivers[net]
        master, pins = cells[name]
        if is_cut(master):
            cut_nets.add(net)
            return
        if name in seen:
            return
        seen.add(name)
        for pin, input_net in pins.items():
            if pin not in OUTPUT_PINS:
                walk(input_net)
        cone_cells.append(name)

    for register in registers:
        walk(cells[register][1]["D"])

    # Name the new cells and the nets inside the cones
    new_name = {name: f"{args.prefix}_cell_{index}" for index, name in enumerate(cone_cells)}
    inner = {}
    for name in cone_cells:
        for pin, net in cells[name][1].items():
            if pin in OUTPUT_PINS:
                inner[net] = f"{args.prefix}_net_{len(inner)}"

    def reference(net):
        net = source(net)
        if net in inner:
            return ["new", inner[net]]
        if net.startswith("1'b"):
            return ["const", net[-1]]
        if net in drivers:
            name, pin = drivers[net]
            return ["cut", name, pin]
        return ["port", net]

    with open(args.out, "w") as fh:
        fh.write(f"# Written by eco/eco_cones.py from {args.netlist}: cones of {len(registers)} registers\n")
        fh.write("set eco_cells {\n")
        for name in cone_cells:
            master, pins = cells[name]
            connections = " ".join("{%s %s}" % (pin, " ".join(reference(net)))
                                   for pin, net in sorted(pins.items()))
            fh.write("    {%s %s {%s} {%s}}\n" % (new_name[name], master, name, connections))
        fh.write("}\n")
        fh.write("set eco_registers {\n")
        for register in registers:
            master, pins = cells[register]
            connections = " ".join("{%s %s}" % (pin, " ".join(reference(net))) for pin, net in sorted(pins.items()))
            fh.write("    {{%s} %s {%s}}\n" % (register, master, connections))
        fh.write("}\n")

    counts = {}
    for name in cone_cells:
        counts[cells[name][0]] = counts.get(cells[name][0], 0) + 1
    print(f"cones: {len(registers)} registers, {len(cone_cells)} cone cells without buffers "
          f"({', '.join(f'{count} {master}' for master, count in sorted(counts.items()))}), "
          f"{len(cut_nets)} nets where the cones start")
    for net in sorted(cut_nets):
        print(f"cones: starts at {net} ({' '.join(reference(net))})")


if __name__ == "__main__":
    main()
