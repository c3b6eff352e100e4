#!/usr/bin/env python3
# Gray bus crossings at SS and FF, at both levels

import argparse
import glob
import os
import re

from own_check import ROOT, RTL_DIR, Check, add_view, session_rows

CORNERS = ("ss", "ff")
check = Check("gray_report")


# Multi-bit synchronizers in the RTL, each of which must carry a Gray code
def rtl_buses():
    found = []
    for path in sorted(glob.glob(os.path.join(RTL_DIR, "*.v"))):
        with open(path) as file:
            text = file.read()
        module = re.search(r"^module (\w+)", text, re.M)
        for width, instance, data in re.findall(
                r"cdc_sync\s*#\(\s*\.WIDTH\s*\((\d+)\)\s*\)\s*(\w+)\s*\((?:[^;]*?)\.d\s*\(\s*(\w+)", text, re.S):
            if int(width) > 1:
                found.append((module.group(1), instance, data, int(width)))
    return found


# How the figures are measured, for both reports
def basis(args):
    clocks = os.environ.get("CLOCKS", "propagated")
    parasitics = "placement estimates" if "estimate" in (args.lane_spef, args.top_spef) else "the SPEF of each level"
    return [
        f"Gray-coded buses of {args.run}, written by make gray-report (scripts/gray_report.py).",
        "Arrival is the data arrival at the D pin of each bit's first synchronizer flop, counted from the edge of the",
        f"launching clock at its port (LCLKn at the top's lclkN, LCLK at the lane's lclk), with {clocks} clocks,",
        f"{parasitics}, the SDC's 5% derates and the worse of rise and fall. The top is read flat",
        "with the lanes' netlists (adccal_*), and the lane alone from its own database (adccal_lane_*).",
        f"Spread is the latest late arrival less the earliest early arrival over the bits (limit {args.max_spread:g} ps).",
        "Launch is the late arrival less the late clock arrival at the launching flop's clock pin",
        f"(limit {args.max_launch:g} ps).",
    ]


def write_reports(args, out, summary, problems):
    verdict = "FAIL: " + "; ".join(problems) if problems else "PASS"
    if args.report:
        lines = basis(args)
        for view in sorted({view for view, *_ in summary}):
            with open(os.path.join(out, f"{view}.txt")) as file:
                lines += ["", f"{view}:"] + file.read().rstrip().splitlines()
        lines += ["", f"verdict: {verdict}"]
        with open(os.path.join(ROOT, args.report), "w") as file:
            file.write("\n".join(lines) + "\n")
        check.say(f"report in {args.report}")
    if args.excerpt:
        lines = basis(args)
        flat = sorted({view for view, *_ in summary if not view.startswith("adccal_lane")}, reverse=True)
        for view in flat:
            with open(os.path.join(out, f"{view}.txt")) as file:
                bits = [line for line in file.read().splitlines() if " spread " not in line]
            lines += ["", f"{view}, every bit:"] + bits
        lines += ["", f"{'view':<16} {'bus':<42} {'spread ps':>10} {'launch ps':>10}"]
        lines += [f"{view:<16} {bus:<42} {spread:10.1f} {launch:10.1f}" for view, bus, spread, launch in summary]
        lines += ["", f"verdict: {verdict}"]
        with open(os.path.join(ROOT, args.excerpt), "w") as file:
            file.write("\n".join(lines) + "\n")
        check.say(f"excerpt in {args.excerpt}")


def main():
    parser = argparse.ArgumentParser()
    add_view(parser, "lane-odb")
    add_view(parser, "lane-spef", help="SPEF per corner ({corner} is replaced), or estimate")
    add_view(parser, "top-netlist")
    add_view(parser, "lane-netlist")
    add_view(parser, "top-spef", help="SPEF per corner, or none")
    add_view(parser, "flat-lane-spef", view="lane-spef")
    parser.add_argument("--max-spread", type=float, default=120.0)
    parser.add_argument("--max-launch", type=float, default=750.0)
    parser.add_argument("--out", default="build/own-checks/gray_report")
    parser.add_argument("--report", help="write the full report of every bit to this file")
    parser.add_argument("--excerpt", help="write every bus, and the bits of the flat view, to this file")
    parser.add_argument("--run", default="an unnamed build", help="the run that built the databases, for the report")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    # Gray buses in the RTL
    buses = rtl_buses()
    if not buses:
        check.fail("no multi-bit synchronizer in " + RTL_DIR)
    for module, instance, data, width in buses:
        check.say(f"RTL: {module}.{instance} takes {data}, {width} bits")
        if "gray" not in data.lower():
            check.fail(f"{module}.{instance} synchronizes {data}, which is not a Gray-coded bus")
    in_lane = sum(1 for module, *_ in buses if module.startswith("lane_") or module == "adccal_lane")
    at_top = len(buses) - in_lane
    check.say(f"{in_lane} bus(es) inside each lane, {at_top} in the top's own logic, so {4 * in_lane + at_top} flat")

    out = os.path.join(ROOT, args.out)
    os.makedirs(out, exist_ok=True)
    jobs = []
    for corner in CORNERS:
        jobs.append((f"lane_{corner}", ["openroad", "-exit", "-no_init", "scripts/gray_report_level.tcl"],
                     {"LEVEL": "adccal_lane", "ODB": args.lane_odb, "CORNER": corner,
                      "SPEF": args.lane_spef.format(corner=corner), "VIEW": f"adccal_lane_{corner}",
                      "OUT": os.path.join(out, f"adccal_lane_{corner}.txt"), "EXPECTED_BUSES": str(in_lane),
                      "STAGE_PATTERN": "*stage_first*"},
                     os.path.join(out, f"adccal_lane_{corner}.log")))
        jobs.append((f"top_{corner}", ["sta", "-no_init", "-exit", "scripts/gray_report_flat.tcl"],
                     {"CORNER": corner, "MODE": "func", "TOP_NETLIST": args.top_netlist,
                      "LANE_NETLIST": args.lane_netlist, "TOP_SPEF": args.top_spef.format(corner=corner),
                      "LANE_SPEF": args.flat_lane_spef.format(corner=corner), "VIEW": f"adccal_{corner}",
                      "OUT": os.path.join(out, f"adccal_{corner}.txt"), "CHECK": check.name,
                      "EXPECTED_BUSES": str(4 * in_lane + at_top), "STAGE_PATTERN": "*stage_first* */*stage_first*"},
                     os.path.join(out, f"adccal_{corner}.log")))
    outcome = check.run_sessions(jobs, threads=args.threads)

    # Judge every bus at every corner
    problems = []
    summary = []
    check.say(f"{'view':<16} {'bus':<42} {'spread ps':>10} {'launch ps':>10}")
    for rows in session_rows(outcome, problems):
        for view, bus, spread, launch in rows:
            spread, launch = float(spread), float(launch)
            summary.append((view, bus, spread, launch))
            check.say(f"{view:<16} {bus:<42} {spread:10.1f} {launch:10.1f}")
            if spread > args.max_spread:
                problems.append(f"{view} {bus} spread {spread:.1f} ps over {args.max_spread:g}")
            if launch > args.max_launch:
                problems.append(f"{view} {bus} launch {launch:.1f} ps over {args.max_launch:g}")
    check.say(f"reports in {args.out}/LEVEL_CORNER.txt; limits {args.max_spread:g} ps spread, "
              f"{args.max_launch:g} ps launch")
    if args.report or args.excerpt:
        write_reports(args, out, summary, problems)
    check.finish(problems, most=6)


if __name__ == "__main__":
    main()
