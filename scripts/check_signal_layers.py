#!/usr/bin/env python3
"""Signal routing layer check"""

import argparse
import sys

from def_reader import read_nets

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top-layer", default="Metal5")
    args = parser.parse_args()

    allowed = set(ROUTING_LAYERS[:ROUTING_LAYERS.index(args.top_layer) + 1])

    # Read the routed wires of the signal nets
    try:
        nets = read_nets(args.def_file)
    except OSError as error:
        print(f"signal layers: FAIL, cannot read the DEF: {error}")
        return 1
    segments = 0
    above = []
    for net in nets.items:
        for layer in net.layers:
            segments += 1
            if layer not in allowed:
                above.append((net.name, layer))

    # Judge what was read
    print(f"signal layers: {len(nets.items)} nets, {segments} routed segments read from {args.def_file}")
    if nets.errors:
        for error in nets.errors:
            print(f"signal layers: NETS {error}")
        noun = "fault" if len(nets.errors) == 1 else "faults"
        print(f"signal layers: FAIL, {len(nets.errors)} {noun} in the NETS section")
        return 1
    if not nets.items or segments == 0:
        print("signal layers: FAIL, no routed signal net was found")
        return 1
    if above:
        for net_name, layer in above[:20]:
            print(f"signal layers: {net_name} has a wire on {layer}")
        print(f"signal layers: FAIL, {len(above)} segments above {args.top_layer}")
        return 1
    print(f"signal layers: PASS, every routed signal wire is on Metal1 to {args.top_layer}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
