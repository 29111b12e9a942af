#!/usr/bin/env python3
# Registers and pins whose next-state function differs between two syntheses

import argparse
import hashlib
import re
import sys

sys.setrecursionlimit(100000)

WIDTH = 1024
MASK = (1 << WIDTH) - 1
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*;", re.M)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def is_cut(master):
    """Cells where a cone ends: registers, latches, clock gates, macros and pads."""
    return (re.match(r"sg13g2_(s?df|dl|lgcp|slgcp)", master) is not None or master.startswith("RM_")
            or "IOPad" in master)


def register_key(name):
    return re.sub(r"\$_\w+$", "", name)


def read_functions(liberty):
    """Output functions of the kit's cells as Python expressions."""
    functions = {}
    cell = None
    pin = None
    for line in open(liberty):
        found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if found:
            cell = found.group(1)
            functions[cell] = {}
            continue
        found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if found:
            pin = found.group(1)
            continue
        found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if found and cell and pin:
            text = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
            functions[cell][pin] = compile(text, f"{cell}/{pin}", "eval")
    return functions


def random_word(key):
    digest = b""
    counter = 0
    while len(digest) * 8 < WIDTH:
        digest += hashlib.sha256(f"{key}/{counter}".encode()).digest()
        counter += 1
    return int.from_bytes(digest, "big") & MASK


class Netlist:
    def __init__(self, path, functions):
        text = open(path).read()
        self.functions = functions
        self.cells = {}
        for master, name, body in INSTANCE.findall(text):
            pins = {}
            for pin, net in CONNECTION.findall(body):
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = plain(bit)
                elif net:
                    pins[pin] = plain(net)
            self.cells[plain(name)] = (master, pins)
        self.alias = {plain(left): plain(right) for left, right in ASSIGN.findall(text)}
        self.drivers = {}
        for name, (master, pins) in self.cells.items():
            outputs = functions.get(master, {})
            for pin, net in pins.items():
                if pin in outputs or pin in ("Q", "Q_N", "GCLK", "p2c") or "DOUT" in pin:
                    self.drivers[net] = (name, pin)
        self.values = {}

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in self.drivers and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def value(self, net):
        """Values of a net over random values of the cut points, which both netlists share by name."""
        net = self.resolve(net)
        if net in self.values:
            return self.values[net]
        if net.startswith("1'b"):
            result = MASK if net.endswith("1") else 0
        elif net not in self.drivers:
            result = random_word("port:" + net)
        else:
            name, pin = self.drivers[net]
            master, pins = self.cells[name]
            if is_cut(master):
                if pin == "Q_N":
                    result = ~random_word("cut:" + register_key(name) + "/Q") & MASK
                else:
                    result = random_word("cut:" + register_key(name) + "/" + pin)
            else:
                inputs = {p: self.value(n) for p, n in pins.items() if p not in self.functions[master]}
                result = eval(self.functions[master][pin], {}, inputs) & MASK
        self.values[net] = result
        return result

    def cone(self, net, seen):
        net = self.resolve(net)
        if net not in self.drivers:
            return
        name, _ = self.drivers[net]
        master, pins = self.cells[name]
        if is_cut(master) or name in seen:
            return
        seen.add(name)
        for pin, input_net in pins.items():
            if pin not in self.functions[master]:
                self.cone(input_net, seen)

    def cuts(self):
        return {register_key(name) if re.match(r"sg13g2_(s?df|dl)", master) else name: name
                for name, (master, _) in self.cells.items() if is_cut(master)}

    def inputs(self, name):
        master, pins = self.cells[name]
        outputs = self.functions.get(master, {})
        return {pin: net for pin, net in pins.items()
                if pin not in outputs and pin not in ("Q", "Q_N", "GCLK", "p2c") and "DOUT" not in pin}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="netlist of the released RTL")
    parser.add_argument("--after", required=True, help="netlist of the patched RTL")
    parser.add_argument("--liberty", required=True, help="Liberty of the standard cells")
    parser.add_argument("--out", required=True, help="report of the changed registers and pins")
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    before = Netlist(args.before, functions)
    after = Netlist(args.after, functions)
    print(f"diff: {len(before.cells)} cells before, {len(after.cells)} after, {WIDTH} random patterns")
    old_cuts = before.cuts()
    new_cuts = after.cuts()
    lines = []

    # Compare each register's, macro's and pad's inputs over the same patterns
    compared = 0
    for key in sorted(set(old_cuts) | set(new_cuts)):
        if key not in old_cuts:
            name = new_cuts[key]
            for pin, net in sorted(after.inputs(name).items()):
                cone = set()
                after.cone(net, cone)
                lines.append(f"new {key} {after.cells[name][0]} pin {pin} cone {len(cone)} cells")
            continue
        if key not in new_cuts:
            lines.append(f"removed {key}")
            continue
        old_inputs = before.inputs(old_cuts[key])
        new_inputs = after.inputs(new_cuts[key])
        for pin in sorted(set(old_inputs) | set(new_inputs)):
            compared += 1
            if pin not in old_inputs or pin not in new_inputs:
                lines.append(f"changed {key} pin {pin}: connected in one netlist only")
                continue
            if before.value(old_inputs[pin]) != after.value(new_inputs[pin]):
                old_cone, new_cone = set(), set()
                before.cone(old_inputs[pin], old_cone)
                after.cone(new_inputs[pin], new_cone)
                lines.append(f"changed {key} pin {pin}: cone {len(old_cone)} cells before, {len(new_cone)} after")

    with open(args.out, "w") as fh:
        fh.write("# Written by eco/eco_diff.py: inputs of registers, clock gates, macros and pads whose\n")
        fh.write(f"# function differs between {args.before} and {args.after}\n")
        for line in lines:
            fh.write(line + "\n")
    for line in lines:
        print("diff: " + line)
    print(f"diff: {compared} input pins compared, {len(lines)} differences")


if __name__ == "__main__":
    main()
