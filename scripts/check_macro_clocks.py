#!/usr/bin/env python3
"""SRAM read and BIST clock pairs"""

import argparse
import os
import re
import sys

from def_reader import read_components, read_nets, unescape


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default="build/flow/final.def")
    parser.add_argument("--buffer-macro", default="RM_IHPSG13_2P_256x32_c2_bm_bist")
    parser.add_argument("--table-macro", default="RM_IHPSG13_1P_256x64_c2_bm_bist")
    parser.add_argument("--buffers", type=int, default=8)
    parser.add_argument("--tables", type=int, default=1)
    parser.add_argument("--leads", help="log of the last layout stage, whose lines give each macro clock's lead")
    args = parser.parse_args()

    # The Liberty views time a read's data from the read clock alone, while
    # BIST reads launch from the BIST clock, so both pins must share a net.
    # The buffer's A_CLK is its write clock on the link clock and has no pair.
    masters = {
        args.buffer_macro: (("B_CLK", "B_BIST_CLK"), args.buffers),
        args.table_macro: (("A_CLK", "A_BIST_CLK"), args.tables),
    }
    faults = []

    # Find the macros
    print(f"macro clocks: reading {args.def_file}")
    try:
        components = read_components(args.def_file)
    except OSError as error:
        print(f"macro clocks: FAIL, cannot read the DEF: {error}")
        return 1
    faults += [f"COMPONENTS {error}" for error in components.errors]
    instances = {master: [] for master in masters}
    for component in components.items:
        if component.master in instances:
            instances[component.master].append(component.name)
    print(f"macro clocks: {len(components.items)} components, "
          + ", ".join(f"{len(names)} of {master}" for master, names in instances.items()))
    for master, (_, expected) in masters.items():
        found = len(instances[master])
        if found == 0:
            faults.append(f"no instance of {master}, {expected} expected")
        elif found != expected:
            faults.append(f"{found} instances of {master}, {expected} expected")

    # Find the nets of the paired pins
    wanted = {}
    for master, (pins, _) in masters.items():
        for name in instances[master]:
            for pin in pins:
                wanted[(name, pin)] = []
    nets = read_nets(args.def_file)
    faults += [f"NETS {error}" for error in nets.errors]
    for net in nets.items:
        for connection in net.connections:
            if connection in wanted:
                wanted[connection].append(net.name)
    print(f"macro clocks: {len(nets.items)} nets read")

    # Judge each pair
    for master, (pins, _) in masters.items():
        for name in sorted(instances[master]):
            pin_nets = []
            for pin in pins:
                found = wanted[(name, pin)]
                if not found:
                    faults.append(f"{unescape(name)} {pin} has no net")
                elif len(found) > 1:
                    faults.append(f"{unescape(name)} {pin} is on {len(found)} nets: "
                                  + " ".join(unescape(net) for net in found))
                pin_nets.append(found)
            first, second = pin_nets
            if len(first) == 1 and len(second) == 1:
                if first == second:
                    print(f"macro clocks: {unescape(name)} {pins[0]} and {pins[1]} on {unescape(first[0])}")
                else:
                    faults.append(f"{unescape(name)} {pins[0]} on {unescape(first[0])}, "
                                  f"{pins[1]} on {unescape(second[0])}")

    # Report the lead of each macro clock pin over the registers around it, as
    # the last stage measured it; the verdict does not rest on it
    if args.leads and os.path.exists(args.leads):
        leads = {}
        for line in open(args.leads, errors="replace"):
            match = re.match(r"\w+: (\S+) (\w*CLK) ahead by (-?[\d.]+) ns$", line.strip())
            if match:
                leads[(match.group(1), match.group(2))] = float(match.group(3))
        for master in masters:
            for name in sorted(instances[master]):
                found = sorted((pin, lead) for (inst, pin), lead in leads.items() if inst == unescape(name))
                print(f"macro clocks: {unescape(name)} lead " + (", ".join(f"{pin} {lead:.3f} ns" for pin, lead in found)
                                                              or f"not in {args.leads}"))
    elif args.leads:
        print(f"macro clocks: no leads reported, {args.leads} not found")

    # Report
    total = sum(len(names) for names in instances.values())
    if faults:
        for fault in faults:
            print(f"macro clocks: {fault}")
        print(f"macro clocks: FAIL, {count(len(faults), 'fault')} with {count(total, 'macro')} found")
        return 1
    print(f"macro clocks: PASS, {count(total, 'macro')} with read and BIST clocks on one net each")
    return 0


if __name__ == "__main__":
    sys.exit(main())
