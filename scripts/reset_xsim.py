#!/usr/bin/env python3
# Four-state simulation of the RTL through reset

import argparse
import glob
import os
import re
import subprocess

from own_check import ROOT, RTL_DIR, Check

NAME = "reset_xsim"
check = Check(NAME)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plusargs", default="", help="extra plusargs, such as +skip_reset=rst_lane_n")
    parser.add_argument("--work", default="build/own-checks/reset_xsim")
    args = parser.parse_args()

    check.require_tools("iverilog", "vvp")
    work = os.path.join(ROOT, args.work)
    os.makedirs(work, exist_ok=True)
    sources = sorted(glob.glob(os.path.join(RTL_DIR, "*.v"))) + sorted(glob.glob(os.path.join(ROOT, "macros/*.v")))
    if not sources:
        check.fail("no RTL in " + RTL_DIR)
    bench = os.path.join(ROOT, "scripts/reset_xsim_tb.v")

    # Build and run
    check.say(f"compiling {len(sources)} RTL and memory files from {os.path.relpath(RTL_DIR, ROOT)} with Icarus")
    binary = os.path.join(work, "sim")
    build = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", f"{NAME}_tb", bench] + sources,
                           cwd=ROOT, capture_output=True, text=True)
    with open(os.path.join(work, "build.log"), "w") as log:
        log.write(build.stdout + build.stderr)
    if build.returncode != 0:
        check.fail(f"iverilog failed: {(build.stdout + build.stderr).strip().splitlines()[:3]}")
    check.say(f"running{' with ' + args.plusargs if args.plusargs else ''}")
    try:
        run = subprocess.run(["vvp", "-n", binary] + args.plusargs.split(), cwd=work, capture_output=True,
                             text=True, timeout=600)
    except subprocess.TimeoutExpired:
        check.fail("simulation timed out after 600 s")
    with open(os.path.join(work, "sim.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    lines = run.stdout.splitlines()
    for line in lines:
        if line.startswith(f"{NAME}:"):
            print(line, flush=True)

    # Judge the verdict and the reads
    verdicts = [line for line in lines if line.startswith("RESET_XSIM ")]
    if run.returncode != 0 or not verdicts:
        check.fail(f"no verdict from the simulation (exit {run.returncode})")
    summary = [line for line in lines if re.match(rf"{NAME}: \d+ core cycles checked", line)]
    if not summary:
        check.fail("the simulation printed no summary")
    if verdicts[-1] != "RESET_XSIM PASS":
        check.fail(verdicts[-1].split(" ", 2)[2])
    match = re.search(r"dout_valid high in (\d+), (\d+) APB reads", summary[0])
    if not match or int(match.group(1)) == 0 or int(match.group(2)) < 2:
        check.fail(f"the run did not reach valid output and both reads: {summary[0]}")
    check.say("PASS")


if __name__ == "__main__":
    main()
