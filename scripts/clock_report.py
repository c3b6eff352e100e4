#!/usr/bin/env python3
# Clock skew and insertion over both levels

import argparse
import os
import statistics

from own_check import ROOT, Check, add_view, results, session_problem

CORNERS = ("ss", "ff")
LANES = 4
check = Check("clock_report")


def read_sinks(path):
    sinks = []
    for match in check.read_lines(path, r"(\S+)\s+(\S+)\s+(\S+)\s+(\S+)"):
        clock, pin, early, late = match.groups()
        sinks.append((clock, pin, (float(early) + float(late)) / 2))
    return sinks


def main():
    parser = argparse.ArgumentParser()
    add_view(parser, "lane-odb")
    add_view(parser, "top-odb")
    add_view(parser, "lane-spef", help="SPEF per corner ({corner} is replaced), or estimate")
    add_view(parser, "top-spef")
    parser.add_argument("--core-insertion", type=float, default=595.0)
    parser.add_argument("--core-skew", type=float, default=100.0)
    parser.add_argument("--lane-insertion", type=float, default=350.0)
    parser.add_argument("--lane-skew", type=float, default=80.0)
    parser.add_argument("--out", default="build/own-checks/clock_report")
    args = parser.parse_args()

    out = os.path.join(ROOT, args.out)
    os.makedirs(out, exist_ok=True)
    jobs = []
    for level, odb, spef in (("adccal_lane", args.lane_odb, args.lane_spef), ("adccal", args.top_odb, args.top_spef)):
        for corner in CORNERS:
            jobs.append((f"{level}_{corner}", ["openroad", "-exit", "-no_init", "scripts/clock_report_level.tcl"],
                         {"LEVEL": level, "ODB": odb, "CORNER": corner, "SPEF": spef.format(corner=corner),
                          "OUT": os.path.join(out, f"{level}_{corner}.sinks")},
                         os.path.join(out, f"{level}_{corner}.log")))
    outcome = check.run_sessions(jobs)
    for tag, (status, lines) in sorted(outcome.items()):
        problem = session_problem(tag, status, lines)
        if problem:
            check.fail(problem)
        fanout = int(results(lines)[0][3])
        if fanout > 64:
            check.say(f"{tag}: a clock net drives {fanout} pins, so this database has no clock tree")

    # Each lane's sinks at the arrival of its clock pin in the top
    # Insertion is judged at SS, where the tree is balanced to 595 ps; the tolerance is half the
    # 100 ps skew window either side, so that every sink within it also meets the skew.
    tolerance = args.core_skew / 2
    problems = []
    summary = []
    for corner in CORNERS:
        top = read_sinks(os.path.join(out, f"adccal_{corner}.sinks"))
        lane = read_sinks(os.path.join(out, f"adccal_lane_{corner}.sinks"))
        entry = {pin: latency for clock, pin, latency in top if pin.startswith("u_lane")}
        domains = {"CLK_CORE": [], "PCLK": []}
        for lane_index in range(LANES):
            domains[f"LCLK{lane_index}"] = []
        for clock, pin, latency in top:
            if pin.startswith("u_lane"):
                continue
            if clock not in domains:
                check.fail(f"top sink {pin} on unexpected clock {clock}")
            domains[clock].append((pin, latency))
        for lane_index in range(LANES):
            for lane_clock, top_clock, port in (("CLK_CORE", "CLK_CORE", "clk_core"), ("LCLK", f"LCLK{lane_index}", "lclk")):
                key = f"u_lane{lane_index}/{port}"
                if key not in entry:
                    check.fail(f"no clock arrival at {key} in the top at {corner}")
                for clock, pin, latency in lane:
                    if clock == lane_clock:
                        domains[top_clock].append((f"u_lane{lane_index}/{pin}", entry[key] + latency))
        with open(os.path.join(out, f"flat_{corner}.txt"), "w") as file:
            for clock, sinks in domains.items():
                for pin, latency in sinks:
                    file.write(f"{clock} {pin} {latency:.1f}\n")

        for clock, sinks in domains.items():
            if not sinks:
                problems.append(f"{clock} reaches no sink at {corner}")
                continue
            values = [latency for _, latency in sinks]
            low, high = min(values), max(values)
            mean = statistics.fmean(values)
            skew = high - low
            earliest = min(sinks, key=lambda sink: sink[1])[0]
            latest = max(sinks, key=lambda sink: sink[1])[0]
            summary.append((clock, corner, len(values), low, mean, high, skew))
            check.say(f"{clock} {corner}: {len(values)} sinks, insertion {low:.1f} to {high:.1f} ps "
                      f"(mean {mean:.1f}), skew {skew:.1f} ps, earliest {earliest}, latest {latest}")
            if clock == "PCLK":
                continue
            if clock == "CLK_CORE":
                if skew > args.core_skew:
                    problems.append(f"CLK_CORE skew {skew:.1f} ps at {corner}, over {args.core_skew:g}")
                if corner == "ss":
                    check.say(f"CLK_CORE ss: mean deviation {mean - args.core_insertion:+.1f} ps from "
                              f"{args.core_insertion:g} ps, sinks {low - args.core_insertion:+.1f} to "
                              f"{high - args.core_insertion:+.1f} ps, tolerance +/-{tolerance:g} ps")
                    if low < args.core_insertion - tolerance or high > args.core_insertion + tolerance:
                        problems.append(f"CLK_CORE insertion {low:.1f} to {high:.1f} ps at ss, outside "
                                        f"{args.core_insertion:g} +/- {tolerance:g}")
            else:
                if high > args.lane_insertion:
                    problems.append(f"{clock} insertion {high:.1f} ps at {corner}, over {args.lane_insertion:g}")
                if skew > args.lane_skew:
                    problems.append(f"{clock} skew {skew:.1f} ps at {corner}, over {args.lane_skew:g}")

    check.say(f"{'clock':<9} {'corner':<6} {'sinks':>6} {'min ps':>8} {'mean ps':>8} {'max ps':>8} {'skew ps':>8}")
    for clock, corner, count, low, mean, high, skew in summary:
        check.say(f"{clock:<9} {corner:<6} {count:6d} {low:8.1f} {mean:8.1f} {high:8.1f} {skew:8.1f}")
    check.finish(problems, most=6)


if __name__ == "__main__":
    main()
