#!/usr/bin/env python3
"""Four-state reset check of the RTL"""

import argparse
import json
import os
import re
import subprocess
import sys
import threading
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = "tests/xcheck/reset_xcheck_tb.sv"
TOP = "reset_xcheck_tb"
CLOCK_GATE_MODEL = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"


class CannotRun(Exception):
    pass


def say(message):
    print(f"reset xcheck: {message}", flush=True)


def modules_of(path):
    return set(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))


def file_list(root):
    """The RTL and the bench's macro models, each model in place of an RTL module of its name."""
    design_path = root / "design.json"
    if not design_path.is_file():
        raise CannotRun(f"{design_path} is missing")
    design = json.loads(design_path.read_text())
    rtl = [root / name for name in design["files"]]
    bench = [root / name for name in design["bench"]["files"] if name.startswith("tb/models/") or name.endswith("_pkg.sv")]
    for path in rtl + bench + [root / BENCH]:
        if not path.is_file():
            raise CannotRun(f"{path} is missing")
    modeled = set().union(*(modules_of(path) for path in bench))
    replaced = [path for path in rtl if modules_of(path) and modules_of(path) <= modeled]
    for path in replaced:
        say(f"{path.relative_to(root)} is replaced by the bench's model")
    return [path for path in rtl if path not in replaced] + bench + [root / BENCH]


def run(args, files, seed):
    out = args.out / f"seed{seed}"
    out.mkdir(parents=True, exist_ok=True)
    list_path = out / "files.f"
    lines = ["--timescale 1ns/1ps", f"-v {Path(os.environ.get('FLOW_HOME', '/opt/orfs/flow')) / CLOCK_GATE_MODEL}"]
    list_path.write_text("\n".join(lines + [str(path) for path in files]) + "\n")
    command = [args.simulator, "sim", "-f", str(list_path), "--top", TOP, "--seed", str(seed),
               "--threads", str(args.threads), f"+seed={seed}"]
    (out / "sim.cmd").write_text(" ".join(command) + "\n")
    say(f"seed {seed}: simulating, log in {out / 'sim.log'}")

    summary = None
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=out)
    except OSError as error:
        raise CannotRun(f"cannot start {args.simulator}: {error}")

    # End the simulation from a timer, because a hung run prints nothing that the loop below could wait for
    watchdog = threading.Timer(args.timeout, process.kill)
    watchdog.daemon = True
    watchdog.start()
    with open(out / "sim.log", "w") as log:
        for line in process.stdout:
            log.write(line)
            if line.startswith(("xcheck:", "XCHECK", "BENCH")) or re.search(r"\b(error|assert\w*|fatal)\b", line, re.I):
                print(line.rstrip(), flush=True)
            if line.startswith(("XCHECK PASS", "XCHECK FAIL")):
                summary = line.strip()
    code = process.wait()
    timed_out = not watchdog.is_alive()
    watchdog.cancel()
    if timed_out:
        raise CannotRun(f"seed {seed}: the simulation ran past {args.timeout} s")
    if summary is None:
        raise CannotRun(f"seed {seed}: the simulation ended with exit code {code} and no result line; see {out / 'sim.log'}")
    if code != 0 or not summary.startswith("XCHECK PASS"):
        return f"seed {seed}: {summary}, exit code {code}"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", type=Path, default=ROOT, help="project tree whose design.json, RTL and models are simulated")
    parser.add_argument("--out", type=Path, default=ROOT / "build/checks/xcheck")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--simulator", default=os.environ.get("SIM", "poppy"))
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each simulation")
    args = parser.parse_args()
    args.root = args.root.resolve()
    args.out = args.out.resolve()

    say(f"design from {args.root / 'design.json'}")
    files = file_list(args.root)
    say(f"{len(files)} files, seeds {' '.join(map(str, args.seeds))}")
    failures = [failure for seed in args.seeds if (failure := run(args, files, seed))]

    for failure in failures:
        say(f"FAIL {failure}")
    if failures:
        say(f"{len(failures)} of {len(args.seeds)} runs failed")
        return 1
    say(f"PASS no control output unknown after reset in {len(args.seeds)} runs")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CannotRun, OSError, ValueError, KeyError) as error:
        say(f"ERROR {error}")
        sys.exit(2)
