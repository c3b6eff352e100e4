#!/usr/bin/env python3
# Flat timing of the top with its lanes, both modes, SS and FF

import argparse
import os

from own_check import ROOT, Check, add_view, session_rows

MODES = ("func", "shift")
CORNERS = ("ss", "ff")
check = Check("flat_timing")


def main():
    parser = argparse.ArgumentParser()
    add_view(parser, "top-netlist")
    add_view(parser, "lane-netlist")
    add_view(parser, "top-spef", help="SPEF per corner ({corner} is replaced), or none")
    add_view(parser, "lane-spef")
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
    outcome = check.run_sessions(jobs)

    problems = []
    check.say(f"{'mode':<6} {'corner':<6} {'setup ps':>9} {'hold ps':>9}")
    for rows in session_rows(outcome, problems):
        mode, corner, _, setup, _, hold = rows[0]
        setup, hold = float(setup), float(hold)
        check.say(f"{mode:<6} {corner:<6} {setup:9.1f} {hold:9.1f}")
        for kind, slack in (("setup", setup), ("hold", hold)):
            if slack < args.min_slack:
                problems.append(f"{kind} {slack:.1f} ps in {mode} at {corner}")
    check.say(f"paths in {args.out}/MODE_CORNER.txt, least slack allowed {args.min_slack:g} ps")
    check.finish(problems)


if __name__ == "__main__":
    main()
