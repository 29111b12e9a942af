#!/usr/bin/env python3
# Routed timing check runner

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

# Result lines of each check's Tcl script; any other line with its prefix is unparsed
NUMBER = r"-?(?:\d+\.\d+|inf)"
LINES = {
    "sram slack": [
        rf"sram slack: (?P<mode>\w+) (?P<group>\w+): (?P<verdict>pass|FAIL), worst (?P<slack>{NUMBER}) ns over \d+ pins, .+",
        r"sram slack: \w+ \w+: no (?:macro pins found|timed path over \d+ pins)",
        r"sram slack: (?P<mode>\w+) done, (?P<failed>\d+) of \d+ groups below \S+ ns or without paths",
    ],
    "clock tree": [
        rf"clock tree: (?P<corner>\w+) (?P<clock>\w+): (?P<verdict>pass|FAIL), \d+ registers, insertion {NUMBER} min "
        rf"{NUMBER} max {NUMBER} mean, skew (?P<skew>{NUMBER}) ns against {NUMBER}",
        rf"clock tree: \w+ \w+: (?:\d+ SRAM clock pins|port registers \d+), insertion {NUMBER} min {NUMBER} "
        rf"max {NUMBER} mean",
        rf"clock tree: \w+ \w+: (?:earliest|latest) register \S+ at {NUMBER} ns",
        r"clock tree: \w+ \w+: no register reached",
        rf"clock tree: \w+ \S+ [AB]_CLK ahead of \d+ \w+ capture registers by {NUMBER} ns",
        r"clock tree: \w+ \S+: no capture registers found",
        rf"clock tree: (?P<corner>\w+) SRAM lead (?P<low>{NUMBER}) min (?P<high>{NUMBER}) max {NUMBER} mean ns",
        r"clock tree: (?P<corner>\w+) done, (?P<failed>\d+) failed",
    ],
    "read terms": [
        r"read terms: \w+ worst read from \S+ to \S+",
        rf"read terms: \w+ [a-zA-Z_ ]+ +{NUMBER} ns, +{NUMBER} ns without OCV, OCV +{NUMBER} ns",
        r"read terms: \w+ no timed path through \d+ read data pins",
        r"read terms: no \w+ in \S+",
        rf"read terms: the terms of \S+ add up to {NUMBER} ns, not the slack {NUMBER} ns",
        r"read terms: (?P<mode>\w+) done, (?P<failed>\d+) failed",
    ],
    "setup margin": [
        rf"setup margin: \w+ \w+: worst (?P<slack>{NUMBER}) ns from \S+ to \S+ \(clock \S+\), "
        rf"\d+ latch endpoints left out \(worst (?:{NUMBER} ns|none)\)",
        r"setup margin: \w+ \w+: no setup path outside the latches",
        rf"setup margin: \w+ \w+: FAIL, the plain report(?:'s worst slack {NUMBER} ns is not {NUMBER} ns| without "
        rf"latch pins gives {NUMBER} ns at \S+)",
        rf"setup margin: \w+ \w+: resampler loop {NUMBER} ns from \S+ to \S+",
        r"setup margin: \w+ \w+ done, (?P<failed>\d+) failed",
    ],
}


def fail(check, message):
    print(f"{check}: FAIL, {message}")
    sys.exit(1)


def newer(path, than):
    return path and os.path.isfile(path) and os.path.getmtime(path) >= os.path.getmtime(than)


def run_session(args, mode, corner, environment):
    """Run one session of the router and return the matched result lines."""
    name = f"{mode}_{corner}"
    log_path = os.path.join(args.out, f"{name}.log")
    command = shlex.split(args.router) + [args.script]
    print(f"{args.check}: {mode} at {corner}: {' '.join(command)}")
    start = time.time()
    try:
        run = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                             text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(args.check, f"{mode} at {corner} ran past {args.timeout} s")
    with open(log_path, "w") as fh:
        fh.write(run.stdout)

    results = []
    for line in run.stdout.splitlines():
        if line.startswith("timing check:"):
            print(line)
        elif line.startswith(f"{args.check}:"):
            print(line)
            match = next((m for m in (re.fullmatch(p, line) for p in LINES[args.check]) if m), None)
            if not match:
                fail(args.check, f"unparsed line: {line}")
            results.append(match.groupdict())
    print(f"{args.check}: {mode} at {corner}: exit code {run.returncode} after {time.time() - start:.0f} s, "
          f"log in {log_path}")
    if run.returncode != 0:
        print("\n".join(run.stdout.splitlines()[-15:]))
        fail(args.check, f"the {mode} session at {corner} exited with {run.returncode}")
    if not results or "failed" not in results[-1]:
        fail(args.check, f"the {mode} session at {corner} ended without its summary")
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", required=True, choices=sorted(LINES))
    parser.add_argument("--script", required=True)
    parser.add_argument("--router", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--sdc", nargs="+", required=True, help="MODE=FILE for each mode")
    parser.add_argument("--corners", nargs="+", default=["slow"])
    parser.add_argument("--libs", required=True)
    parser.add_argument("--fast-libs", default="")
    parser.add_argument("--rc-rules", required=True)
    parser.add_argument("--spef", nargs="*", default=[], help="CORNER=FILE, used when newer than the database")
    parser.add_argument("--target", default="")
    parser.add_argument("--budgets", default="")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    # Check the inputs
    sdc = dict(entry.split("=", 1) for entry in args.sdc)
    libraries = args.libs.split() + args.fast_libs.split()
    for path in [args.odb, args.script, args.rc_rules] + list(sdc.values()) + libraries:
        if not os.path.isfile(path):
            fail(args.check, f"{path} is missing")
    for corner, files in (("slow", args.libs), ("fast", args.fast_libs)):
        if corner in args.corners and not files.split():
            fail(args.check, f"no Liberty files for the {corner} corner")
    os.makedirs(args.out, exist_ok=True)

    # Take signoff's parasitics where they are as new as the database
    environment = dict(os.environ, THREADS=args.threads, CHECK_ODB=args.odb, CHECK_LIBS=args.libs,
                       CHECK_FAST_LIBS=args.fast_libs, CHECK_RC_RULES=args.rc_rules, CHECK_OUT=args.out,
                       CHECK_TARGET=args.target, CHECK_SKEW_BUDGETS=args.budgets)
    for entry in args.spef:
        corner, path = entry.split("=", 1)
        if newer(path, args.odb):
            environment[f"CHECK_SPEF_{corner.upper()}"] = path
        elif os.path.isfile(path):
            print(f"{args.check}: {path} is older than {args.odb}, so parasitics are extracted afresh")

    # Run each mode at each corner
    results = []
    for mode, path in sdc.items():
        for corner in args.corners:
            environment.update(CHECK_MODE=mode, CHECK_SDC=path, CHECK_CORNER=corner)
            results += [dict(result, mode=mode, corner=corner)
                        for result in run_session(args, mode, corner, environment)]

    # Sum up
    failed = sum(int(result["failed"]) for result in results if result.get("failed"))
    where = f"{' and '.join(sdc)} at {' and '.join(args.corners)}"
    if args.check == "sram slack":
        slacks = {}
        for result in results:
            if result.get("slack"):
                group = result["group"]
                slacks[group] = min(slacks.get(group, float("inf")), float(result["slack"]))
        figures = ", ".join(f"{group} {slack:.3f}" for group, slack in slacks.items())
        summary = f"worst slack (ns) {figures}, in {where}, target {args.target} ns"
    elif args.check == "setup margin":
        margins = {(result["mode"], result["corner"]): float(result["slack"])
                   for result in results if result.get("slack")}
        missing = [f"{mode} at {corner}" for mode in sdc for corner in args.corners if (mode, corner) not in margins]
        if missing:
            fail(args.check, f"no margin line for {', '.join(missing)}")
        figures = ", ".join(f"{mode} {slack:.3f}" for (mode, corner), slack in margins.items())
        summary = f"worst slack (ns) outside the latches {figures}, in {where}"
    elif args.check == "read terms":
        summary = f"terms of the worst buffer read in {where}"
    else:
        skews = {}
        for result in results:
            if result.get("skew"):
                clock = result["clock"]
                skews[clock] = max(skews.get(clock, float("-inf")), float(result["skew"]))
        leads = [float(value) for result in results for value in (result.get("low"), result.get("high")) if value]
        figures = ", ".join(f"{clock} {skew:.3f}" for clock, skew in sorted(skews.items()))
        lead = f"SRAM lead {min(leads):.3f} to {max(leads):.3f} ns" if leads else "no SRAM lead"
        summary = f"worst skew (ns) {figures}, {lead}, in {where}, budgets {args.budgets}"
    if failed:
        fail(args.check, f"{failed} {'item' if failed == 1 else 'items'} failed, {summary}")
    print(f"{args.check}: {'done' if args.check in ('setup margin', 'read terms') else 'PASS'}, {summary}")


if __name__ == "__main__":
    main()
