#!/usr/bin/env python3
# Lane latency under skew

import argparse
import glob
import itertools
import json
import os
import re
import subprocess
from concurrent.futures import ThreadPoolExecutor

from own_check import ROOT, RTL_DIR, Check, cell_models

NAME = "latency_sim"
LANE = "adccal_lane"
TOP = "adccal"
LANES = 4
SKEWS = (-2, 0, 2)
MACROS = ("fakeram_256x64", "fakeregfile_128x64")
WINDOW_SIDE_PS = 50
check = Check(NAME)


# Every lane early, nominal and late against the others, then lanes in their synchronizer window, then a common drift
# The other lanes sit 50 ps beside the window lanes' core edge, on the side that keeps the skew within 2 lane cycles.
def cases():
    found = []
    for skew in itertools.product(SKEWS, repeat=LANES):
        found.append((f"skew {' '.join(f'{value:+d}' for value in skew)}", skew, (), 0.0))
    for lane in range(LANES):
        partner = (lane + 3) % LANES
        found.append((f"window {lane}, nominal", (0,) * LANES, (lane,), 0.0))
        for own, others in ((-2, 2), (2, -2)):
            skew = tuple(own if other == lane else others for other in range(LANES))
            found.append((f"window {lane}, {own:+d} against all {others:+d}", skew, (lane,), 0.0))
            skew = tuple(own if other == lane else others if other == partner else 0 for other in range(LANES))
            found.append((f"window {lane}, {own:+d} against {partner} at {others:+d}", skew, (lane,), 0.0))
        skew = tuple(2 if other == lane else -2 if other == partner else 0 for other in range(LANES))
        found.append((f"windows {lane} at +2 and {partner} at -2", skew, (lane, partner), 0.0))
    for skew in ((-2, 0, 0, 2), (2, -2, -2, 2)):
        for drift in (3.5, -4.0):
            found.append((f"drift {drift:+.1f}, skew {' '.join(f'{value:+d}' for value in skew)}", skew, (), drift))
    return found


def run(command, log_path, cwd=ROOT, timeout=3600):
    with open(log_path, "w") as log:
        try:
            return subprocess.run(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT,
                                  stdin=subprocess.DEVNULL, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return "time-out"


# Cell models of the masters that the netlists use
def netlist_models(work, netlists):
    masters = set()
    for netlist in netlists:
        with open(netlist) as file:
            masters |= set(re.findall(r"^\s*(\w+)\s+\S+\s*\(\.", file.read(), re.M))
    return cell_models(check, work, masters, {LANE, TOP, "module", *MACROS})


# Sources of a view: the RTL, the RTL top over the lane's netlist, or both levels' netlists
def sources(view, work, lane_netlist, top_netlist):
    rtl = sorted(glob.glob(os.path.join(RTL_DIR, "*.v")))
    macros = [os.path.join(ROOT, f"macros/{macro}.v") for macro in MACROS]
    if view == "rtl":
        return rtl + macros
    for netlist in (lane_netlist, top_netlist) if view == "netlists" else (lane_netlist,):
        if not os.path.exists(netlist):
            check.fail(f"no netlist {netlist}")
    if view == "lane-netlist":
        kept = [path for path in rtl if not re.match(r"(lane_.*|adccal_lane)\.v$", os.path.basename(path))]
        return kept + macros + [lane_netlist] + netlist_models(work, [lane_netlist])
    return macros + [top_netlist, lane_netlist] + netlist_models(work, [top_netlist, lane_netlist])


def build(view, work, files, threads):
    binary = os.path.join(work, "obj", "Vlatency_sim_tb")
    bench = os.path.join(ROOT, "scripts/latency_sim_tb.sv")
    newest = max(os.path.getmtime(path) for path in files + [bench])
    if os.path.exists(binary) and os.path.getmtime(binary) > newest:
        check.say(f"{view}: bench binary is up to date")
        return binary
    check.say(f"{view}: building the bench with Verilator, {len(files)} sources")
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--top-module", "latency_sim_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps", "-Mdir", os.path.join(work, "obj"),
               bench] + files
    if view != "rtl":
        command[1:1] = ["-O1", "--x-initial", "unique"]
    status = run(command, os.path.join(work, "build.log"), timeout=5400)
    if status != 0 or not os.path.exists(binary):
        check.fail(f"{view}: Verilator build failed (exit {status}), see {os.path.relpath(work, ROOT)}/build.log")
    return binary


# Read one case's log: latency per lane, counters and verdict
def judge_log(log_path):
    if not os.path.exists(log_path):
        return None, None, f"no log {os.path.basename(log_path)}"
    with open(log_path) as log:
        lines = [line.strip() for line in log]
    latency = {}
    counters = None
    for line in lines:
        if not line.startswith("RESULT "):
            continue
        match = re.fullmatch(r"RESULT latency lane(\d) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+)", line)
        if match:
            latency[int(match.group(1))] = tuple(float(match.group(index)) for index in (2, 3, 4))
            continue
        match = re.fullmatch(r"RESULT counters (\d+) (\d+) (\d+) (\d+) (\d+) (\d+)", line)
        if not match:
            return None, None, f"unparsed line {line!r}"
        counters = tuple(int(value) for value in match.groups())
    verdicts = [line for line in lines if line.startswith("LATENCY_SIM ")]
    failures = [line.split("FAIL ", 1)[1] for line in lines if ": FAIL " in line]
    if not verdicts:
        return latency, counters, "no verdict"
    if verdicts[-1] != "LATENCY_SIM PASS":
        return latency, counters, failures[0] if failures else verdicts[-1]
    if sorted(latency) != list(range(LANES)) or counters is None:
        return latency, counters, "a RESULT line is missing"
    return latency, counters, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", choices=("rtl", "lane-netlist", "netlists"), default="rtl")
    parser.add_argument("--lane-netlist", default=os.environ.get("LANE_NETLIST", f"build/{LANE}/6_final.v"))
    parser.add_argument("--top-netlist", default=os.environ.get("TOP_NETLIST", f"build/{TOP}/6_final.v"))
    parser.add_argument("--limit", type=float, default=24.0, help="latency limit in core cycles")
    parser.add_argument("--tolerance", type=float, default=0.01, help="lanes count as equal within this")
    parser.add_argument("--only", help="run the cases whose names contain this text")
    parser.add_argument("--logs", help="judge the logs in this folder instead of running the bench")
    parser.add_argument("--work", help="folder for the build and logs (default build/own-checks/latency_sim/VIEW)")
    parser.add_argument("--table", help="also write the table to this file")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    selected = [case for case in cases() if not args.only or args.only in case[0]]
    if not selected:
        check.fail(f"no case matches {args.only!r}")
    work = os.path.join(ROOT, args.logs or args.work or f"build/own-checks/{NAME}/{args.view}")
    os.makedirs(work, exist_ok=True)
    with open(os.path.join(ROOT, "design.json")) as file:
        period = json.load(file)["clocks"][0]["period_ns"]

    # Build and run every case, or take earlier logs
    if args.logs:
        check.say(f"judging the logs in {args.logs}")
    else:
        check.require_tools("verilator", "yosys")
        files = sources(args.view, work, os.path.join(ROOT, args.lane_netlist), os.path.join(ROOT, args.top_netlist))
        binary = build(args.view, work, files, args.threads)
        check.say(f"{args.view}: running {len(selected)} cases on {args.threads} threads")

        def one(numbered):
            number, (name, skew, window, drift) = numbered
            plusargs = [f"+period_ns={period}", "+skew=" + ",".join(str(value) for value in skew),
                        "+windows=" + "".join("1" if lane in window else "0" for lane in reversed(range(LANES))),
                        f"+drift={drift}", f"+seed={number + 1}"]
            if window:
                latest = skew[window[0]] >= max(skew)
                plusargs.append(f"+phase_ps={WINDOW_SIDE_PS if latest else -WINDOW_SIDE_PS}")
            status = run([binary] + plusargs, os.path.join(work, f"case{number:03d}.log"), cwd=work, timeout=1800)
            if status != 0:
                check.say(f"case {number} ({name}) ended with exit {status}")
            return number

        with ThreadPoolExecutor(max_workers=args.threads) as pool:
            for done, number in enumerate(pool.map(one, [(number, case) for number, case in enumerate(cases())
                                                         if case in selected]), 1):
                if done % 10 == 0 or done == len(selected):
                    check.say(f"{args.view}: {done} of {len(selected)} cases run")

    # Judge every case and print the table
    problems = []
    rows = []
    header = (f"{'case':<36} {'mean':>4} {'lane 0':>7} {'lane 1':>7} {'lane 2':>7} {'lane 3':>7} {'after drift':>27} "
              f"{'moves':>5} {'skips':>5}  verdict")
    for number, (name, skew, window, drift) in enumerate(cases()):
        if (name, skew, window, drift) not in selected:
            continue
        latency, counters, problem = judge_log(os.path.join(work, f"case{number:03d}.log"))
        latest = [latency[lane][1] if latency and lane in latency else -1.0 for lane in range(LANES)]
        after = [latency[lane][2] if latency and lane in latency else -1.0 for lane in range(LANES)]
        if problem is None:
            for lane, value in enumerate(latest):
                if value < 0:
                    problem = f"no word measured on lane {lane}"
                elif value > args.limit:
                    problem = f"lane {lane} at {value:.2f} core cycles, over {args.limit:g}"
            if drift and min(after) < 0:
                problem = "no word measured after the drift"
            if problem is None and not drift and counters[5] > 0:
                problem = f"the tick does not settle: {counters[5]} samples withheld by re-placement at rest"
            if problem is None and not any(skew) and not window and max(latest) - min(latest) > args.tolerance:
                problem = f"lanes differ by {max(latest) - min(latest):.2f} core cycles with no skew"
        if problem:
            problems.append(f"{name}: {problem}")
        drifted = " ".join(f"{value:6.2f}" for value in after) if drift else "-"
        moves, skips = (counters[4], counters[5]) if counters else ("-", "-")
        mean = sum(skew) / LANES
        inside = "yes" if max(abs(value - mean) for value in skew) <= 2 else "no"
        rows.append(f"{name:<36} {inside:>4} " + " ".join(f"{value:7.2f}" for value in latest)
                    + f" {drifted:>27} {moves!s:>5} {skips!s:>5}  {problem or 'pass'}")
    check.say(f"{args.view}: longest latency of each lane, in core cycles from the capturing LCLK edge to dout; "
              "mean: every lane within 2 lane cycles of the lanes' mean")
    for row in [header] + rows:
        check.say(row)
    if args.table:
        with open(os.path.join(ROOT, args.table), "w") as file:
            file.write("\n".join([header] + rows) + "\n")
        check.say(f"table in {args.table}")
    check.say(f"{len(rows) - len(problems)} of {len(rows)} cases pass, limit {args.limit:g} core cycles")
    check.finish(problems, most=8)


if __name__ == "__main__":
    main()
