#!/usr/bin/env python3
"""Run the bench runs of the sign-off configuration outside the sign-off command.

The runs are those of design.json's bench and of every [[extra_bench]] of the configuration, or of the
extra benches alone. Each run is started from the project's root as sign-off starts it, with its plusargs
and +period_ns added last, and passes when it exits cleanly, its last line before the simulator's own
report is BENCH PASS, and no line says BENCH FAIL, %Error or Assertion failed. A line is printed as each
run ends, and a summary at the end; the exit status is 1 when any run failed.
"""

import argparse
import concurrent.futures
import json
import os
import shlex
import subprocess
import sys
import threading
import time
import tomllib


def bench_runs(config_path, extra_only):
    """(top, plusargs) of every run, design.json's bench first"""
    with open(config_path, "rb") as handle:
        config = tomllib.load(handle)
    runs = []
    if not extra_only:
        with open(config.get("design", "design.json")) as handle:
            bench = json.load(handle)["bench"]
        runs += [(bench["top"], plusargs) for plusargs in bench["plusargs"]]
    for extra in config.get("extra_bench", []):
        runs += [(extra["top"], plusargs) for plusargs in extra["plusargs"]]
    return runs


def default_period(config_path):
    with open(config_path, "rb") as handle:
        config = tomllib.load(handle)
    with open(config.get("design", "design.json")) as handle:
        return str(json.load(handle)["clocks"][0]["period_ns"])


def test_name(plusargs):
    for word in plusargs.split():
        if word.startswith("+test="):
            return word[len("+test="):]
    return plusargs.replace(" ", "_")


def judge(log_text, returncode):
    """(passed, reason) by the sign-off command's rule"""
    lines = [line for line in log_text.splitlines() if line.strip()]
    own = [line for line in lines if not line.startswith("- ") and not line.startswith("SIGNOFF ")]
    for line in lines:
        for word in ("BENCH FAIL", "%Error", "Assertion failed"):
            if word in line:
                return False, line.strip()[:160]
    if returncode != 0:
        return False, f"exit status {returncode}"
    if not own or own[-1].strip() != "BENCH PASS":
        return False, "last line: " + (own[-1].strip()[:120] if own else "none")
    return True, ""


def figures(log_text):
    found = []
    for line in log_text.splitlines():
        if line.startswith("FIGURE "):
            parts = line.split()
            if len(parts) >= 3:
                found.append(f"{parts[1]}={parts[2]}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--name", required=True, help="name printed on each line")
    parser.add_argument("--config", required=True, help="sign-off configuration")
    parser.add_argument("--bin", action="append", default=[], metavar="TOP=PATH", help="built bench of a top")
    parser.add_argument("--out", required=True, help="folder of the logs")
    parser.add_argument("--period", help="core period in ns, added last (default: design.json's)")
    parser.add_argument("--seeds", nargs="*", default=[], help="run each at +seed=N")
    parser.add_argument("--starts", nargs="*", default=[],
                        help="start states of a gate run: seedN (random, as sign-off's gate simulation) or ones")
    parser.add_argument("--extra-only", action="store_true", help="only the runs of [[extra_bench]]")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=600.0, help="seconds a run may take")
    args = parser.parse_args()

    jobs = max(1, min(args.jobs, 4))
    binaries = dict(entry.split("=", 1) for entry in args.bin)
    period = args.period or default_period(args.config)
    os.makedirs(args.out, exist_ok=True)

    plan = []
    for top, plusargs in bench_runs(args.config, args.extra_only):
        if top not in binaries:
            print(f"{args.name}: no built bench for top {top}", file=sys.stderr)
            return 2
        variants = [("", [])]
        if args.seeds:
            variants = [(f"seed{seed}", [f"+seed={seed}"]) for seed in args.seeds]
        if args.starts:
            variants = []
            for start in args.starts:
                if start == "ones":
                    variants.append(("ones", ["+verilator+rand+reset+1"]))
                else:
                    variants.append((start, ["+verilator+rand+reset+2", f"+verilator+seed+{start.removeprefix('seed')}"]))
        for label, more in variants:
            name = test_name(plusargs) + (f".{label}" if label else "")
            command = [os.path.abspath(binaries[top]), "+verilator+seed+1"] + plusargs.split() + more + [f"+period_ns={period}"]
            plan.append((top, name, command))

    lock = threading.Lock()
    done = [0]
    results = []

    def run(entry):
        top, name, command = entry
        log = os.path.join(args.out, f"{top}.{name}.log")
        with open(log + ".cmd", "w") as handle:
            handle.write("cd " + shlex.quote(os.getcwd()) + " && " + " ".join(shlex.quote(word) for word in command) + "\n")
        start = time.monotonic()
        try:
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, timeout=args.timeout)
            text = result.stdout.decode(errors="replace")
            passed, reason = judge(text, result.returncode)
        except subprocess.TimeoutExpired as expired:
            text = (expired.stdout or b"").decode(errors="replace") + f"\nbench_runs: killed after {args.timeout:.0f} s\n"
            passed, reason = False, f"time-out after {args.timeout:.0f} s"
        seconds = time.monotonic() - start
        with open(log, "w") as handle:
            handle.write(text)
        found = figures(text)
        with lock:
            done[0] += 1
            verdict = "pass" if passed else "FAIL"
            line = f"{args.name}: [{done[0]}/{len(plan)}] {verdict} {top} {name} ({seconds:.1f} s)"
            if found:
                line += " " + " ".join(found)
            if reason:
                line += " -- " + reason
            print(line, flush=True)
            results.append((top, name, passed, seconds, found, reason, log))

    print(f"{args.name}: {len(plan)} runs at +period_ns={period}, {jobs} at a time, logs in {args.out}", flush=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        list(pool.map(run, plan))

    order = {(top, name): index for index, (top, name, _) in enumerate(plan)}
    results.sort(key=lambda result: order[(result[0], result[1])])
    failed = [result for result in results if not result[2]]
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        for top, name, passed, seconds, found, reason, log in results:
            handle.write(f"{'pass' if passed else 'FAIL'}\t{top}\t{name}\t{seconds:.1f}\t{' '.join(found)}\t{reason}\n")
    for top, name, passed, seconds, found, reason, log in failed:
        print(f"{args.name}: failed {top} {name}: {reason} (log {log})")
    print(f"{args.name}: {len(results) - len(failed)} of {len(results)} runs passed"
          + (f", {len(failed)} failed" if failed else ""), flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
