# Tool sessions run side by side for the own checks

import os
import subprocess
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def run_sessions(name, jobs, threads=4, timeout=3600):
    """Run (tag, command, env, log) jobs, at most `threads` at once; return {tag: (status, result lines)}."""

    def one(job):
        tag, command, env, log_path = job
        print(f"{name}: starting {tag}", flush=True)
        with open(log_path, "w") as log:
            try:
                status = subprocess.run(command, cwd=ROOT, env=dict(os.environ, **env), stdout=log,
                                        stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                        timeout=timeout).returncode
            except subprocess.TimeoutExpired:
                status = "time-out"
        with open(log_path) as log:
            lines = [line.rstrip() for line in log if line.startswith(f"{name}:")]
        for line in lines:
            if " result " not in line:
                print(f"{line} [{tag}]", flush=True)
        print(f"{name}: {tag} finished (exit {status})", flush=True)
        return tag, (status, lines)

    with ThreadPoolExecutor(max_workers=threads) as pool:
        return dict(pool.map(one, jobs))


def results(lines):
    """The words after 'result' on a session's result lines."""
    return [line.split(" result ", 1)[1].split() for line in lines if " result " in line]


def failures(lines):
    return [line.split(": FAIL ", 1)[1] for line in lines if ": FAIL " in line]
