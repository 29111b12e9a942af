#!/usr/bin/env python3
"""Give the registers of cell models read from Liberty a power-on event, as sign-off's gate simulation does.

A register with an asynchronous reset acts on the reset's edge. A gate run starts from random or all-ones
register values, and a reset that is already low at time 0 has no edge, so a register whose clock does not
run in reset (the SPI frame logic) would keep its start value. Each register process of a cell gets the
event 'posedge power_on', which comes once at time 0: a register whose reset is low then takes it, and any
other takes its D input.

usage: bench_cells.py CELLS_FROM_LIBERTY.v OUT.v
"""

import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text = handle.read()
    blocks = re.split(r"(?=^module )", text, flags=re.M)
    registers = 0
    for index, block in enumerate(blocks):
        if not block.startswith("module ") or not re.search(r"always @\((posedge|negedge) ", block):
            continue
        header = block.index(";") + 1
        block = block[:header] + "\n  bit power_on = 1'b0;\n  initial power_on = 1'b1;" + block[header:]
        block, count = re.subn(r"always @\(((?:posedge|negedge) [^)]*)\)", r"always @(\1, posedge power_on)", block)
        registers += count
        blocks[index] = block
    with open(target, "w") as handle:
        handle.write("".join(blocks))
    print(f"bench_cells: power-on event added to {registers} register processes")


if __name__ == "__main__":
    main()
