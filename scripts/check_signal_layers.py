#!/usr/bin/env python3
"""Signal routing layer check"""

import argparse
import re
import sys

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top-layer", default="Metal5")
    args = parser.parse_args()

    allowed = set(ROUTING_LAYERS[:ROUTING_LAYERS.index(args.top_layer) + 1])
    layer_word = re.compile(r"\b(Metal\d|TopMetal\d)\b")

    # Read the routed wires of the signal nets, which follow the NETS header
    nets = 0
    segments = 0
    above = []
    net = None
    in_nets = False
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                in_nets = False
                break
            if not in_nets:
                continue
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1]
                nets += 1
            for layer in layer_word.findall(text):
                segments += 1
                if layer not in allowed:
                    above.append((net, layer))

    # Judge what was read
    print(f"signal layers: {nets} nets, {segments} routed segments read from {args.def_file}")
    if nets == 0 or segments == 0:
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
