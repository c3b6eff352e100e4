# Shared code of the own checks

import glob
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# The RTL that the checks read: the tree's, or a change's patched copy named in RTL_DIR
RTL_DIR = os.path.join(ROOT, os.environ.get("RTL_DIR", "rtl"))

# Sign-off views of both levels
VIEWS = {
    "lane-odb": "build/adccal_lane/6_final.odb",
    "top-odb": "build/adccal/6_final.odb",
    "lane-netlist": "build/adccal_lane/6_final.v",
    "top-netlist": "build/adccal/6_final.v",
    "lane-spef": "build/adccal_lane/6_final_{corner}.spef",
    "top-spef": "build/adccal/6_final_{corner}.spef",
}


# Add an option for a view
# The environment variable of the option's name, such as LANE_ODB for --lane-odb, replaces the default.
def add_view(parser, option, view=None, help=None):
    variable = option.replace("-", "_").upper()
    parser.add_argument(f"--{option}", default=os.environ.get(variable, VIEWS[view or option]), help=help)


# Progress and verdict lines, each led by the check's name
class Check:
    def __init__(self, name):
        self.name = name

    def say(self, text):
        print(f"{self.name}: {text}", flush=True)

    def fail(self, reason):
        self.say(f"FAIL {reason}")
        sys.exit(1)

    # Fail on the first `most` problems, all by default, or pass when there are none
    def finish(self, problems, most=None):
        if problems:
            self.fail("; ".join(problems[:most]))
        self.say("PASS")

    def require_tools(self, *tools):
        for tool in tools:
            if shutil.which(tool) is None:
                self.fail(f"{tool} is not on PATH")

    # Match each line of a file in full, failing on the first that does not match
    def read_lines(self, path, pattern):
        matches = []
        with open(path) as file:
            for line in file:
                match = re.fullmatch(pattern, line.strip())
                if not match:
                    self.fail(f"unparsed line in {path}: {line.strip()!r}")
                matches.append(match)
        return matches

    # Run (tag, command, env, log) jobs side by side and return {tag: (status, the check's lines)}
    def run_sessions(self, jobs, threads=4, timeout=3600):
        def one(job):
            tag, command, env, log_path = job
            self.say(f"starting {tag}")
            with open(log_path, "w") as log:
                try:
                    status = subprocess.run(command, cwd=ROOT, env=dict(os.environ, **env), stdout=log,
                                            stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                            timeout=timeout).returncode
                except subprocess.TimeoutExpired:
                    status = "time-out"
            with open(log_path) as log:
                lines = [line.rstrip() for line in log if line.startswith(f"{self.name}:")]
            for line in lines:
                if " result " not in line:
                    print(f"{line} [{tag}]", flush=True)
            self.say(f"{tag} finished (exit {status})")
            return tag, (status, lines)

        with ThreadPoolExecutor(max_workers=threads) as pool:
            return dict(pool.map(one, jobs))


# Split the words after 'result' on a session's result lines
def results(lines):
    return [line.split(" result ", 1)[1].split() for line in lines if " result " in line]


# Say why a session gave no result, or None when it ended well with one
def session_problem(tag, status, lines):
    if status == 0 and results(lines):
        return None
    reasons = [line.split(": FAIL ", 1)[1] for line in lines if ": FAIL " in line]
    return f"{tag}: " + ("; ".join(reasons) or f"session ended with exit {status}")


# Yield the result rows of each session in tag order
# A session without results adds its problem instead; the rows are yielded one session at a time, so that the
# caller's own problems keep their place among these.
def session_rows(outcome, problems):
    for tag, (status, lines) in sorted(outcome.items()):
        problem = session_problem(tag, status, lines)
        if problem:
            problems.append(problem)
        else:
            yield results(lines)


# Simulation models of the cells: the TT Liberty through Yosys, and the clock gates and fill that it leaves out
def cell_models(check, work, masters, skip):
    lib_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    libs = []
    for vt in ("L", "R", "SL"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            found = sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_{group}_{vt}VT_TT_nldm_*.lib*")))
            if not found:
                check.fail(f"no TT Liberty for {group} {vt}VT in {lib_dir}")
            libs.append(found[0])
    models = os.path.join(work, "cells.v")
    script = "; ".join(f"read_liberty -ignore_miss_func {lib}" for lib in libs) + f"; write_verilog -noattr {models}"
    with open(os.path.join(work, "cells.log"), "w") as log:
        try:
            status = subprocess.run(["yosys", "-q", "-p", script], cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL, timeout=1800).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    if status != 0 or not os.path.exists(models):
        check.fail(f"yosys read_liberty failed (exit {status})")
    with open(models) as file:
        defined = set(re.findall(r"^module (\S+)\(", file.read(), re.M))

    extra = []
    for master in sorted(set(masters) - defined - set(skip)):
        if master.startswith("ICG"):
            extra.append(f"module {master} (input CLK, input ENA, input SE, output GCLK);\n"
                         "  reg enable;\n  always_latch if (!CLK) enable = ENA | SE;\n"
                         "  assign GCLK = CLK & enable;\nendmodule\n")
        elif re.match(r"(TAPCELL|FILLER|DECAP)", master):
            extra.append(f"module {master} ();\nendmodule\n")
        else:
            check.fail(f"no simulation model for {master}")
    gates = os.path.join(work, "cells_extra.v")
    with open(gates, "w") as file:
        file.write("\n".join(extra))
    return [models, gates]
