#!/usr/bin/env python3
# Flat timing of the top with its lanes, both modes, SS and FF

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from sessions import ROOT, failures, results, run_sessions

NAME = "flat_timing"
MODES = ("func", "shift")
CORNERS = ("ss", "ff")


def say(text):
    print(f"{NAME}: {text}", flush=True)


def fail(reason):
    print(f"{NAME}: FAIL {reason}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", default=os.environ.get("TOP_NETLIST", "build/adccal/6_final.v"))
    parser.add_argument("--lane-netlist", default=os.environ.get("LANE_NETLIST", "build/adccal_lane/6_final.v"))
    parser.add_argument("--top-spef", default=os.environ.get("TOP_SPEF", "build/adccal/6_final_{corner}.spef"),
                        help="SPEF per corner ({corner} is replaced), or none")
    parser.add_argument("--lane-spef", default=os.environ.get("LANE_SPEF", "build/adccal_lane/6_final_{corner}.spef"))
    parser.add_argument("--min-slack", type=float, default=0.0, help="least slack in ps")
    parser.add_argument("--out", default="build/own-checks/flat_timing")
    args = parser.parse_args()

    out = os.path.join(ROOT, args.out)
    os.makedirs(out, exist_ok=True)
    jobs = []
    for mode in MODES:
        for corner in CORNERS:
            jobs.append((f"{mode}_{corner}", ["sta", "-no_init", "-exit", "scripts/flat_timing.tcl"],
                         {"MODE": mode, "CORNER": corner, "TOP_NETLIST": args.top_netlist,
                          "LANE_NETLIST": args.lane_netlist, "TOP_SPEF": args.top_spef.format(corner=corner),
                          "LANE_SPEF": args.lane_spef.format(corner=corner), "OUT": out},
                         os.path.join(out, f"{mode}_{corner}.log")))
    outcome = run_sessions(NAME, jobs)

    problems = []
    print(f"{NAME}: {'mode':<6} {'corner':<6} {'setup ps':>9} {'hold ps':>9}")
    for tag, (status, lines) in sorted(outcome.items()):
        rows = results(lines)
        if status != 0 or not rows:
            problems.append(f"{tag}: " + ("; ".join(failures(lines)) or f"session ended with exit {status}"))
            continue
        mode, corner, _, setup, _, hold = rows[0]
        setup, hold = float(setup), float(hold)
        print(f"{NAME}: {mode:<6} {corner:<6} {setup:9.1f} {hold:9.1f}")
        for kind, slack in (("setup", setup), ("hold", hold)):
            if slack < args.min_slack:
                problems.append(f"{kind} {slack:.1f} ps in {mode} at {corner}")
    say(f"paths in {args.out}/MODE_CORNER.txt, least slack allowed {args.min_slack:g} ps")
    if problems:
        fail("; ".join(problems))
    print(f"{NAME}: PASS")


if __name__ == "__main__":
    main()
