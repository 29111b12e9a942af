#!/usr/bin/env python3
# Faulty copies of a layout with spares

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))

from check_floorplan import FLOP, read_lef_sizes, read_settings  # noqa: E402
from check_spares import Layout, clock_pins, read_layout  # noqa: E402
from def_reader import unescape  # noqa: E402


class Copy:
    """DEF text with the edits of one fault"""

    def __init__(self, text):
        self.text = text

    def section(self, name):
        start = re.search(rf"^{name} (\d+) ;\n", self.text, re.M)
        end = self.text.index(f"\nEND {name}\n", start.end())
        return start, end

    def set_count(self, name, change):
        start, _ = self.section(name)
        self.text = self.text[:start.start()] + f"{name} {int(start.group(1)) + change} ;\n" + self.text[start.end():]

    def move(self, inst, x, y):
        pattern = re.compile(rf"^(    - {re.escape(inst)} \S+ \+ (?:PLACED|FIXED) \( )-?\d+ -?\d+( \))", re.M)
        self.text, count = pattern.subn(rf"\g<1>{round(x * 1000)} {round(y * 1000)}\g<2>", self.text)
        assert count == 1, f"{inst} not placed once"

    def remove(self, inst):
        self.text, count = re.subn(rf"^    - {re.escape(inst)} \S+ .*?;\n", "", self.text, count=1, flags=re.M | re.S)
        assert count == 1, f"{inst} not found"
        self.set_count("COMPONENTS", -1)
        start, end = self.section("NETS")
        nets = re.sub(rf" \( {re.escape(inst)} \S+ \)", "", self.text[start.end():end])
        self.text = self.text[:start.end()] + nets + self.text[end:]

    def move_pin(self, inst, pin, net):
        """Take a pin off its net and put it on another, a new one where the name is not found."""
        start, end = self.section("NETS")
        nets = self.text[start.end():end]
        nets, count = re.subn(rf" \( {re.escape(inst)} {pin} \)", "", nets)
        assert count <= 1, f"{inst} {pin} on {count} nets"
        nets, count = re.subn(rf"^(    - {re.escape(net)})( |\n)", lambda match: f"{match.group(1)} ( {inst} {pin} ){match.group(2)}",
                              nets, count=1, flags=re.M)
        if count == 0:
            nets += f"\n    - {net} ( {inst} {pin} ) + USE SIGNAL ;"
        self.text = self.text[:start.end()] + nets + self.text[end:]
        if count == 0:
            self.set_count("NETS", 1)


def main():
    parser = argparse.ArgumentParser(description="Write copies of a layout with spares, each with one fault.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--out", required=True, help="folder of the copies")
    parser.add_argument("--settings", default="flow/settings.mk")
    parser.add_argument("--cluster", default="03", help="cluster that takes the faults")
    parser.add_argument("--routed", action="store_true", help="write the clock leaf and reset branch copies as well")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    masters = read_lef_sizes([settings["TECH_LEF"]] + settings["CELL_LEFS"].split())
    *parts, readable = read_layout(args.layout, masters)
    if not readable:
        return 1
    layout = Layout(*parts, masters)
    text = open(args.layout).read()
    os.makedirs(args.out, exist_ok=True)
    prefix = f"spare_{args.cluster}"
    spares = [name for name in layout.master if name.startswith("spare_")]
    registers = sorted(name for name, master in layout.master.items() if FLOP.match(master) and name not in spares)
    core = layout.core
    keepout = next(box for box in layout.placement if abs(box[2] - core[2]) < 0.01 and abs(box[3] - core[3]) < 0.01)
    corridor = next(box for box in layout.placement if box != keepout)
    macro = next(name for name in sorted(layout.boxes) if layout.masters[layout.master[name]]["class"].startswith("BLOCK"))

    def middle(box):
        return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2

    def write(name, copy, fault):
        path = os.path.join(args.out, name + ".def")
        with open(path, "w") as handle:
            handle.write(copy.text)
        print(f"spare copies: {path}: {unescape(fault)}")

    def tie_net(index):
        return layout.net_of[(f"{prefix}_tielo_{index}", "L_LO")]

    # Drop one cell of a cluster
    copy = Copy(text)
    copy.remove(f"{prefix}_nand2_1_1")
    write("missing_cell", copy, f"{prefix}_nand2_1_1 removed with its pins")

    # Move spares into the keep-out, the corridor and a macro halo
    for name, (x, y) in [("keepout", middle(keepout)), ("corridor", middle(corridor)),
                         ("halo", (layout.boxes[macro][2] + 1.0, middle(layout.boxes[macro])[1]))]:
        copy = Copy(text)
        copy.move(f"{prefix}_nand2_1_0", x, y)
        write(name, copy, f"{prefix}_nand2_1_0 moved to ({x:.2f}, {y:.2f})")

    # Move one register into the keep-out, west from its middle until it is
    # just over 200 um from the nearest spare
    def nearest(x, y):
        return min(math.hypot(cx - x, cy - y) for cx, cy in (layout.centre(name) for name in spares))

    register = registers[0]
    box = layout.boxes[register]
    x, y = middle(keepout)
    while nearest(x - 1.0, y) >= 200.0 and x - 1.0 - (box[2] - box[0]) / 2 > keepout[0]:
        x -= 1.0
    copy = Copy(text)
    copy.move(register, x - (box[2] - box[0]) / 2, y - (box[3] - box[1]) / 2)
    write("far_register", copy, f"{register} moved to a centre at ({x:.2f}, {y:.2f}), "
          f"{nearest(x, y):.1f} um from the nearest spare")

    # Put a spare input on a function net
    function_net = layout.net_of[(register, "Q")]
    copy = Copy(text)
    copy.move_pin(f"{prefix}_nand2_1_0", "A", function_net)
    write("untied_input", copy, f"{prefix}_nand2_1_0 A moved to {function_net}")

    # Load one tie cell with a ninth input
    inst, pin = layout.loads(tie_net(1))[0]
    copy = Copy(text)
    copy.move_pin(inst, pin, tie_net(0))
    write("tie_nine", copy, f"{inst} {pin} moved from {tie_net(1)} to {tie_net(0)}")

    # Drive a function input from a spare output
    inverter = next(name for name in sorted(layout.master) if layout.master[name] == "sg13g2_inv_1" and name not in spares)
    copy = Copy(text)
    copy.move_pin(f"{prefix}_nand2_1_2", "Y", f"{prefix}_eco")
    copy.move_pin(inverter, "A", f"{prefix}_eco")
    write("output_loaded", copy, f"{inverter} A moved to {prefix}_nand2_1_2 Y")

    # Cut a parenthesis from a spare's component line
    copy = Copy(text)
    copy.text, count = re.subn(rf"^(    - {prefix}_xor2_1_0 .*?) \) ", r"\g<1> ", copy.text, count=1, flags=re.M)
    assert count == 1
    write("broken_line", copy, f"closing parenthesis of {prefix}_xor2_1_0's placement removed")

    # Clock a spare flop from a function clock
    clock_net = layout.net_of[(register, "CLK")]
    copy = Copy(text)
    copy.move_pin(f"{prefix}_sdfrbp_1_0", "CLK", clock_net)
    write("untied_flop", copy, f"{prefix}_sdfrbp_1_0 CLK moved to {clock_net}")
    if not args.routed:
        return 0

    # Give a clock leaf and a reset branch of 7 loads an eighth, taken from
    # another net of its kind
    def leaf_pins(net):
        return [(inst, pin) for inst, pin in layout.loads(net) if inst != "PIN" and pin in clock_pins(layout, inst)]

    for name, pin_name in [("clock_leaf_eight", None), ("reset_branch_eight", "RESET_B")]:
        if pin_name:
            nets = sorted({layout.net_of.get((inst, pin_name)) for inst in layout.master} - {None})
            nets = [net for net in nets if not layout.tie_driven(net)]
        else:
            nets = sorted({layout.net_of.get((inst, pin)) for inst in layout.master for pin in clock_pins(layout, inst)} - {None})
            nets = [net for net in nets if not layout.tie_driven(net) and leaf_pins(net)]
        full = next(net for net in nets if len(layout.loads(net)) == 7)
        donor = next(net for net in nets if net != full and len(layout.loads(net)) >= 2)
        if pin_name:
            inst, pin = next(load for load in layout.loads(donor) if load[1] == pin_name)
        else:
            inst, pin = leaf_pins(donor)[0]
        copy = Copy(text)
        copy.move_pin(inst, pin, full)
        write(name, copy, f"{inst} {pin} moved from {donor} to {full}, which had 7 loads")
    return 0


if __name__ == "__main__":
    sys.exit(main())
