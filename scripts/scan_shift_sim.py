#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time

PERIOD = 40
DRIVE_AT = 10
STROBE_AT = 25
CHAINS = 16


def fail(message):
    print(f"scan shift: FAIL, {message}")
    sys.exit(1)


def read_lef_pins(paths):
    """Signal pins of each LEF macro with their direction."""
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"LEF {path} is missing")
        name = pin = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {}
            elif name and words[0] == "PIN":
                pin = words[1]
                macros[name][pin] = "INOUT"
            elif name and pin and words[0] == "DIRECTION":
                macros[name][pin] = words[1]
            elif name and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                macros[name].pop(pin, None)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return macros


def read_netlist(path):
    """Instances of a flat netlist with their masters and pin nets."""
    text = open(path).read()
    body = re.search(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not body:
        fail(f"no module found in {path}")
    top = body.group(1)
    instances = {}
    statement = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
    for text_part in body.group(3).split(";"):
        text_part = text_part.strip()
        if not text_part or re.match(r"(input|output|inout|wire|assign|reg)\b", text_part):
            continue
        match = statement.match(text_part)
        if not match:
            fail(f"unparsed netlist statement: {text_part[:120]}")
        master, name, pins = match.groups()
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", pins):
            connections[pin] = net.strip()
        instances[name.lstrip("\\")] = (master, connections)
    return top, instances


def clock_polarity(net, drivers, instances, root):
    """Count inversions from a clock net back to the root port; False for true polarity."""
    inverted = False
    for _ in range(200):
        if net == root:
            return inverted
        if net not in drivers:
            raise ValueError(f"net {net} has no driver on the way to {root}")
        name, pin = drivers[net]
        master, pins = instances[name]
        if re.match(r"sg13g2_inv_\d+$", master):
            inverted = not inverted
            through = "A"
        elif re.match(r"sg13g2_(buf_\d+|dlygate\w+)$", master):
            through = "A"
        elif re.match(r"sg13g2_mux2_\d+$", master):
            through = "A1"
        elif re.match(r"sg13g2_\w*lgcp_\d+$", master):
            through = "CLK"
        elif master.startswith("sg13g2_IOPadIn"):
            through = "pad"
        else:
            raise ValueError(f"clock net {net} is driven by {master} {name}, which the walk does not pass")
        net = pins.get(through, "")
        if not net or net.startswith(("1'b", "1'h")):
            raise ValueError(f"clock pin {through} of {master} {name} is {net or 'unconnected'}")
    raise ValueError(f"clock walk from {net} does not end")


def event_time(kind, inverted, arrival):
    """Time at which a cell takes a value that reaches its input at the given time."""
    rising_at = PERIOD // 2 if inverted else 0
    if kind == "flop":
        edge = (arrival - rising_at) // PERIOD * PERIOD + rising_at + PERIOD
        return edge
    # Latch with an active-low gate: open while its gate pin is low, closed at the edge itself
    opens = rising_at + PERIOD // 2
    phase = (arrival - opens) % PERIOD
    if phase < PERIOD // 2:
        return arrival
    return arrival + PERIOD - phase


def read_chains(path):
    chains = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain" and len(words) == 4:
            chains.append({"index": int(words[1]), "input": words[2], "output": words[3], "cells": []})
        elif words[0] == "end" and len(words) == 1:
            continue
        elif len(words) == 4 and words[0].isdigit() and words[2] in ("flop", "lockup") and chains:
            chains[-1]["cells"].append((words[1], words[2]))
        else:
            fail(f"unparsed line {number} of {path}: {line.strip()}")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--simulator", required=True, help="command with {top} and {files}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    for path in [args.netlist, args.chains] + args.models:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    os.makedirs(args.out, exist_ok=True)

    # Read the chains, the netlist and the cell pins
    chains = read_chains(args.chains)
    print(f"scan shift: {len(chains)} chains in {args.chains}")
    if sorted(chain["index"] for chain in chains) != list(range(CHAINS)):
        fail(f"expected chains 0 to {CHAINS - 1}, found {[chain['index'] for chain in chains]}")
    top, instances = read_netlist(args.netlist)
    print(f"scan shift: {len(instances)} instances in {args.netlist}")
    lef = read_lef_pins(args.lef)
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if lef.get(master, {}).get(pin) == "OUTPUT":
                drivers[net] = (name, pin)

    # Every flop of the netlist stands in exactly one chain, but a spare
    # whose clock pin a tie cell alone drives, which never shifts
    net_drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if lef.get(master, {}).get(pin) == "OUTPUT":
                net_drivers.setdefault(net, []).append(master)

    def clock_tied(name):
        masters = net_drivers.get(instances[name][1].get("CLK"), [])
        return len(masters) == 1 and masters[0].startswith("sg13g2_tie")

    listed = [cell for chain in chains for cell, kind in chain["cells"] if kind == "flop"]
    flops = {name for name, (master, _) in instances.items() if master.startswith(("sg13g2_sdf", "sg13g2_df"))}
    tied = {name for name in flops if clock_tied(name)}
    scan_flops = flops - tied
    missing = scan_flops - set(listed)
    unknown = [cell for chain in chains for cell, _ in chain["cells"] if cell not in instances]
    if missing or unknown or len(listed) != len(set(listed)):
        fail(f"{len(missing)} flops with a clock in no chain (first {sorted(missing)[:1]}), "
             f"{len(unknown)} listed cells not in the netlist, {len(listed) - len(set(listed))} listed twice")
    print(f"scan shift: every one of the {len(scan_flops)} scan flops is in one chain; "
          f"{len(tied)} flops with a tied clock pin are left out")

    # Expected latency of each chain from the clock edge of every cell; a
    # chain whose clock cannot be traced fails, and the others still shift
    latency = {}
    unclocked = {}
    for chain in chains:
        arrival = DRIVE_AT
        flops = sum(1 for _, kind in chain["cells"] if kind == "flop")
        for cell, kind in chain["cells"]:
            master, pins = instances[cell]
            clock_pin = "GATE_N" if kind == "lockup" else "CLK"
            try:
                inverted = clock_polarity(pins.get(clock_pin, ""), drivers, instances, "core_clk")
            except ValueError as error:
                unclocked[chain["index"]] = f"cell {cell}: {error}"
                break
            arrival = event_time(kind, inverted, arrival)
        if chain["index"] in unclocked:
            print(f"scan shift: chain {chain['index']:2d} FAIL, no clock from core_clk to "
                  f"{unclocked[chain['index']]}")
            continue
        latency[chain["index"]] = arrival // PERIOD
        print(f"scan shift: chain {chain['index']:2d} {chain['input']} to {chain['output']}, "
              f"{flops} flops, {len(chain['cells']) - flops} lockup latches, {latency[chain['index']]} cycles")
    if not latency:
        fail("no chain has a clock that reaches every cell from core_clk")
    cycles = max(latency.values()) + 1 + args.margin

    # Stub the cells that have no model and no output, such as bond pads
    defined = set()
    for path in args.models:
        defined.update(re.findall(r"^\s*module\s+(\w+)", open(path, errors="replace").read(), re.M))
    stubs = []
    for master in sorted({master for master, _ in instances.values()} - defined):
        pins = lef.get(master)
        if pins is None or "OUTPUT" in pins.values():
            fail(f"no model for {master}")
        ports = ", ".join(f"inout {pin}" for pin in sorted(pins))
        stubs.append(f"module {master} ({ports});\nendmodule\n")
    stub_file = os.path.join(args.out, "stubs.v")
    with open(stub_file, "w") as fh:
        fh.write("\n".join(stubs))

    # Write the testbench with its pattern
    rng = random.Random(args.seed)
    pattern = [rng.getrandbits(CHAINS) for _ in range(cycles)]
    bench = os.path.join(args.out, "scan_shift_tb.sv")
    with open(bench, "w") as fh:
        fh.write(BENCH.format(top=top, cycles=cycles, period=PERIOD, half=PERIOD // 2,
                              drive=DRIVE_AT, strobe=STROBE_AT - DRIVE_AT, rest=PERIOD - STROBE_AT,
                              pattern="\n".join(f"        pattern[{c}] = 16'h{word:04x};"
                                                for c, word in enumerate(pattern))))
    files = os.path.join(args.out, "files.f")
    with open(files, "w") as fh:
        fh.write("\n".join([bench, os.path.abspath(args.netlist), stub_file] + args.models) + "\n")

    # Run the simulator
    command = args.simulator.format(top="scan_shift_tb", files=files)
    print(f"scan shift: shifting {cycles} cycles at {PERIOD} ns: {command}")
    start = time.time()
    log_path = os.path.join(args.out, "scan_shift.log")
    try:
        run = subprocess.run(shlex.split(command), stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                             text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {args.timeout} s")
    with open(log_path, "w") as fh:
        fh.write(run.stdout)
    print(f"scan shift: simulation ended with exit code {run.returncode} after {time.time() - start:.1f} s, log in {log_path}")
    if run.returncode != 0:
        print("\n".join(run.stdout.splitlines()[-20:]))
        fail(f"the simulator exited with {run.returncode}")

    # Read the sampled outputs, one line a cycle
    outputs = []
    finished = False
    for line in run.stdout.splitlines():
        if not line.startswith("scan_tb"):
            continue
        match = re.fullmatch(r"scan_tb: cycle (\d+) ([01xz]{16})", line)
        if match and int(match.group(1)) == len(outputs):
            outputs.append(match.group(2)[::-1])
        elif line == f"scan_tb: done after {cycles} cycles":
            finished = True
        else:
            fail(f"unparsed line from the testbench: {line}")
    if not finished or len(outputs) != cycles:
        fail(f"the testbench printed {len(outputs)} of {cycles} cycles")

    # Compare each chain's output with its input pattern, delayed by its latency
    failed = sorted(unclocked)
    for chain in chains:
        index = chain["index"]
        if index in unclocked:
            continue
        delay = latency[index]
        seen = [outputs[c][index] for c in range(cycles)]
        sent = [str(pattern[c] >> index & 1) for c in range(cycles)]
        wrong = [c for c in range(delay, cycles) if seen[c] != sent[c - delay]]
        compared = cycles - delay
        if not wrong:
            print(f"scan shift: chain {index:2d} pass, {compared} bits out after exactly {delay} cycles")
            continue
        found = [d for d in range(cycles - 16) if all(seen[c] == sent[c - d] for c in range(max(d, 1), cycles))]
        hint = f", the output follows the input after {found[0]} cycles" if found else ""
        print(f"scan shift: chain {index:2d} FAIL, {len(wrong)} of {compared} bits wrong, "
              f"first at cycle {wrong[0]} ({seen[wrong[0]]} for {sent[wrong[0] - delay]}){hint}")
        failed.append(index)

    if failed:
        fail(f"chains {', '.join(map(str, sorted(failed)))} of {len(chains)} do not shift")
    print(f"scan shift: PASS, {len(chains)} chains of {min(latency.values())} to {max(latency.values())} cycles, "
          f"{cycles - max(latency.values())} to {cycles - min(latency.values())} bits compared on each")


BENCH = """\
// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

    logic core_clk = 1'b1;
    logic [23:0] link_data = '0;
    logic [15:0] pattern [{cycles}];
    wire  [31:0] ser_data;
    wire  [2:0]  credit_channel;
    wire         credit_valid;
    wire         credit_kind;
    wire         ser_valid;
    wire         ser_clk;
    wire         spi_miso;
    wire         irq;

    {top} dut (
        .core_clk(core_clk),
        .rst_n(1'b1),
        .trigger(1'b0),
        .test_mode(1'b1),
        .test_se(1'b1),
        .link_clk(1'b0),
        .link_valid(1'b0),
        .link_data(link_data),
        .credit_valid(credit_valid),
        .credit_channel(credit_channel),
        .credit_kind(credit_kind),
        .ser_data(ser_data),
        .ser_valid(ser_valid),
        .ser_clk(ser_clk),
        .spi_sclk(1'b0),
        .spi_cs_n(1'b1),
        .spi_mosi(1'b0),
        .spi_miso(spi_miso),
        .irq(irq)
    );

    // Tester clock, rising at every multiple of the period
    always begin
        #{half} core_clk = 1'b0;
        #{half} core_clk = 1'b1;
    end

    // Drive each word after the rising edge and strobe before the next one
    initial begin
{pattern}
        for (int cycle = 0; cycle < {cycles}; cycle++) begin
            #{drive} link_data[15:0] = pattern[cycle];
            #{strobe} $display("scan_tb: cycle %0d %b", cycle, ser_data[15:0]);
            #{rest};
        end
        $display("scan_tb: done after {cycles} cycles");
        $finish;
    end

endmodule
"""


if __name__ == "__main__":
    main()
