#!/usr/bin/env python3
# Lane latency from the testbench

import argparse
import glob
import json
import os
import re
import subprocess

from own_check import ROOT, Check

RUNS = {"latency": "+test=latency", "skew": "+test=skew"}
LANES = 4
check = Check("latency_sim")


def bench_sources(design):
    files = []
    for pattern in design["files"] + ["macros/*.v"] + design["bench"]["files"]:
        found = sorted(glob.glob(os.path.join(ROOT, pattern)))
        if not found:
            check.fail(f"no file matches {pattern}")
        files += found
    return files


def build(design, work, threads):
    top = design["bench"]["top"]
    binary = os.path.join(work, "obj", "V" + top)
    sources = bench_sources(design)
    newest = max(os.path.getmtime(path) for path in sources + [os.path.join(ROOT, "design.json")])
    if os.path.exists(binary) and os.path.getmtime(binary) > newest:
        check.say(f"bench binary {os.path.relpath(binary, ROOT)} is up to date")
        return binary
    check.say(f"building {top} with Verilator, {len(sources)} sources")
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--top-module", top,
               "-Wno-fatal", "--timescale", "1ns/1ps", "-Mdir", os.path.join(work, "obj")] + sources
    with open(os.path.join(work, "build.log"), "w") as log:
        status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.exists(binary):
        check.fail(f"Verilator build failed (exit {status}), see {os.path.relpath(work, ROOT)}/build.log")
    return binary


def run(binary, name, plusargs, period, work):
    log_path = os.path.join(work, f"{name}.log")
    check.say(f"running {plusargs} +period_ns={period}")
    with open(log_path, "w") as log:
        status = subprocess.run([binary] + plusargs.split() + [f"+period_ns={period}"], cwd=ROOT,
                                stdout=log, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                timeout=600).returncode
    check.say(f"{name} run finished with exit {status}")
    return log_path


# Read one run's figures and verdict
def figures(log_path, prefix):
    if not os.path.exists(log_path):
        check.fail(f"no log {log_path}")
    with open(log_path) as log:
        lines = log.read().splitlines()
    values = {}
    for line in lines:
        if not line.startswith("FIGURE "):
            continue
        match = re.fullmatch(r"FIGURE (\w+) (-?[0-9.]+)", line.strip())
        if not match:
            check.fail(f"unparsed figure line in {os.path.basename(log_path)}: {line!r}")
        values[match.group(1)] = float(match.group(2))
    lanes = []
    for lane in range(LANES):
        key = f"{prefix}latency_lane{lane}"
        if key not in values:
            check.fail(f"{os.path.basename(log_path)} prints no {key}")
        lanes.append(values[key])
    # Verilator prints its own summary after $finish, so the verdict is the last bench line.
    verdicts = [line.strip() for line in lines if line.startswith("BENCH ")]
    errors = [line.strip() for line in lines if line.startswith("%Error") or "$error" in line]
    verdict = verdicts[-1] if verdicts else "no verdict"
    if errors:
        verdict = errors[0]
    return lanes, verdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, default=24.0, help="latency limit in core cycles")
    parser.add_argument("--tolerance", type=float, default=0.01, help="lanes count as equal within this")
    parser.add_argument("--logs", help="judge the logs in this folder instead of running the bench")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/own-checks/latency_sim"))
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    with open(os.path.join(ROOT, "design.json")) as file:
        design = json.load(file)
    period = design["clocks"][0]["period_ns"]
    for plusargs in RUNS.values():
        if plusargs not in design["bench"]["plusargs"]:
            check.fail(f"design.json has no bench run {plusargs}")

    # Build and run, or take earlier logs
    if args.logs:
        work = args.logs
        check.say(f"judging the logs in {work}")
        logs = {name: os.path.join(work, f"{name}.log") for name in RUNS}
    else:
        work = args.work
        os.makedirs(work, exist_ok=True)
        check.require_tools("verilator")
        binary = build(design, work, args.threads)
        logs = {name: run(binary, name, plusargs, period, work) for name, plusargs in RUNS.items()}

    # Judge the figures
    problems = []
    same, same_verdict = figures(logs["latency"], "")
    skewed, skewed_verdict = figures(logs["skew"], "skew_")
    check.say(f"{'run':<8} {'lane 0':>8} {'lane 1':>8} {'lane 2':>8} {'lane 3':>8}  verdict")
    for name, lanes, verdict in (("latency", same, same_verdict), ("skew", skewed, skewed_verdict)):
        check.say(f"{name:<8} " + " ".join(f"{value:8.2f}" for value in lanes) + f"  {verdict}")
        if verdict != "BENCH PASS":
            problems.append(f"{name} run ends with '{verdict}'")
        for lane, value in enumerate(lanes):
            if value < 0:
                problems.append(f"{name} run measured no word on lane {lane}")
            elif value > args.limit:
                problems.append(f"{name} lane {lane} latency {value:.2f} over {args.limit:g} core cycles")
    spread = max(same) - min(same)
    check.say(f"no skew: lanes within {spread:.2f} core cycles (tolerance {args.tolerance:g})")
    if spread > args.tolerance:
        problems.append(f"lane latencies differ by {spread:.2f} core cycles with no skew")
    check.say(f"skew of -2, 0, 0, +2 lane cycles: worst lane {max(skewed):.2f} core cycles, limit {args.limit:g}")

    check.finish(problems)


if __name__ == "__main__":
    main()
