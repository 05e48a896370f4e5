#!/usr/bin/env python3
"""Bench runs with own checks, on the RTL or a netlist"""

import argparse
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from reset_xcheck import FLAVOR, CannotRun, cell_models, modules_of  # noqa: E402  the kit's models as the reset check finds them

ROOT = Path(__file__).resolve().parent.parent
CLOSING = re.compile(r"^BENCH (PASS|FAIL \d+ failures)$")
RUN_ERROR = re.compile(r"^(ERROR|FATAL)\b")
COMPILE_ERROR = re.compile(r"^(ERROR|FATAL)\b|\berror:", re.I)
SHOWN = 3


def say(message):
    print(f"bench check: {message}", flush=True)


def project_path(name):
    path = Path(name)
    return path if path.is_absolute() else ROOT / path


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in shlex.split(plusargs))


def folder_name(name):
    return re.sub(r"[^\w=,.-]+", "_", name).strip("_")


def package_only(path):
    text = path.read_text()
    return re.search(r"^\s*package\b", text, re.M) and not re.search(r"^\s*module\b", text, re.M)


def file_list(args, design):
    """Option lines of the simulator: cell models, design or netlist, bench, extra files."""
    bench = design["bench"]
    rtl = [project_path(name) for name in design["files"]]
    bench_files = [project_path(name) for name in bench["files"]]
    extras = [project_path(name) for name in args.extra]
    for path in rtl + bench_files + extras:
        if not path.is_file():
            raise CannotRun(f"{path} is missing")

    lines = [f"--timescale {bench.get('timescale') or '1ns/1ps'}"]
    lines += [f"+incdir+{project_path(name)}" for name in design.get("inc", []) + bench.get("inc", [])]
    for name, value in {**(design.get("defines") or {}), **(bench.get("defines") or {})}.items():
        lines.append(f"-D {name}" if value is None else f"-D {name}={value}")

    if args.netlist:
        netlist = netlist_copy(args, design["top"])
        packages = [path for path in rtl if package_only(path)]
        lines += ["-nospecify"] + [f"-v {path}" for path in cell_models()]
        design_files = packages + [netlist]
        say(f"netlist {args.netlist}, with {', '.join(path.name for path in packages)} from the design")
    else:
        # Leave out an RTL stub where the bench brings a model of every module it holds
        modeled = set().union(*(modules_of(path) for path in bench_files))
        design_files = [path for path in rtl if not (modules_of(path) and modules_of(path) <= modeled)]
        for path in rtl:
            if path not in design_files:
                say(f"{path.relative_to(ROOT)} is replaced by the bench's model")
        lines += [f"-v {path}" for path in cell_models()]
        say(f"RTL, {len(design_files)} design files")

    hold = hold_file(args, bench["top"]) if args.hold else []
    return lines + [str(path) for path in design_files + bench_files + extras + hold]


def netlist_copy(args, top):
    """The netlist with its LVT and SLVT cells renamed onto the kit's RVT models."""
    source = project_path(args.netlist)
    if not source.is_file():
        raise CannotRun(f"netlist {source} is missing")
    text = source.read_text()
    found = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if found != [top]:
        raise CannotRun(f"{source} holds modules {found[:3]}, expected {top} alone")
    path = args.out / "netlist.v"
    path.write_text(FLAVOR.sub(r"\g<1>R\3", text))
    return path


def hold_file(args, bench_top):
    """A module bound into the bench top that forces inputs of the design to constants."""
    lines = ["module bench_check_hold;", "  initial begin"]
    for item in args.hold:
        port, _, value = item.partition("=")
        if not re.fullmatch(r"[A-Za-z_]\w*", port) or value not in ("0", "1"):
            raise CannotRun(f"--hold {item}: give PORT=0 or PORT=1")
        lines.append(f"    force {bench_top}.dut.{port} = '{value};")
        say(f"{port} held at {value}")
    lines += ["  end", "endmodule", "", f"bind {bench_top} bench_check_hold u_bench_check_hold ();"]
    path = args.out / "hold.sv"
    path.write_text("\n".join(lines) + "\n")
    return [path]


def stop(process):
    try:
        os.killpg(process.pid, signal.SIGKILL)
    except ProcessLookupError:
        pass


def limited(process, seconds, log_path):
    """Run to the end or to the time limit; returns the exit code and whether the limit ended it."""
    timer = threading.Timer(seconds, stop, (process,))
    timer.daemon = True
    timer.start()
    with open(log_path, "w") as log:
        for line in process.stdout:
            log.write(line)
    code = process.wait()
    timed_out = not timer.is_alive()
    timer.cancel()
    return code, timed_out


def start(args, command, log_path):
    # The simulator starts more threads than --threads asks for while it builds, so hold it to as many CPUs
    cpus = sorted(os.sched_getaffinity(0))[:max(1, args.threads)]
    (log_path.with_suffix(".cmd")).write_text(f"cd {ROOT} && " + " ".join(shlex.quote(word) for word in command) + "\n")
    try:
        return subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=ROOT,
                                start_new_session=True, preexec_fn=lambda: os.sched_setaffinity(0, cpus))
    except OSError as error:
        raise CannotRun(f"cannot start {args.simulator}: {error}")


def compile_bench(args, top):
    log_path = args.out / "compile.log"
    say(f"compiling {top}, log in {log_path}")
    command = [args.simulator, "elab", "-f", str(args.out / "files.f"), "--top", top]
    began = time.monotonic()
    code, timed_out = limited(start(args, command, log_path), args.timeout, log_path)
    errors = [line.rstrip() for line in open(log_path) if COMPILE_ERROR.search(line)]
    for line in errors[:SHOWN]:
        print(f"  {line}", flush=True)
    if timed_out:
        raise CannotRun(f"the compile ran past {args.timeout} s")
    if code != 0 or errors:
        raise CannotRun(f"compile error (exit code {code}), see {log_path}")
    say(f"compiled in {time.monotonic() - began:.1f} s")


def shown_lines(lines, patterns):
    """Of each pattern, the first matches and the last one, in the log's order."""
    picked = set()
    for pattern in patterns:
        found = [index for index, line in enumerate(lines) if re.search(pattern, line)]
        picked.update(found[:SHOWN] + found[-1:])
    return [lines[index].strip() for index in sorted(picked)]


def judge(args, lines, code, timed_out):
    """PASS, FAIL or ERROR of one run, with the reasons."""
    closing = [line for line in lines if CLOSING.match(line)]
    if timed_out:
        return "ERROR", [f"ran past {args.timeout} s"]
    if code < 0 or not closing:
        return "ERROR", [f"ended with exit code {code} and no BENCH PASS or BENCH FAIL line"]

    reasons = [f"expected message missing: {pattern}" for pattern in args.expect
               if not any(re.search(pattern, line) for line in lines)]
    failed = any(line.startswith("BENCH FAIL") for line in lines)
    errors = [line for line in lines if RUN_ERROR.search(line)]
    if args.fault:
        if not failed:
            reasons.append("the planted fault passed the bench")
    else:
        last = next((line for line in reversed(lines) if line.strip()), "")
        if last != "BENCH PASS" or failed:
            reasons.append(f"last line is {last!r}, not BENCH PASS")
        if code != 0 or errors:
            reasons.append(f"exit code {code}, {len(errors)} error lines")
    return ("FAIL" if reasons else "PASS"), reasons


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", type=Path, required=True, help="design description, paths from the project root")
    parser.add_argument("--extra", action="append", default=[], help="own check file, compiled after the bench")
    parser.add_argument("--netlist", type=Path, help="netlist simulated in place of the RTL, with the kit's cell models")
    parser.add_argument("--run", action="append", dest="runs", metavar="PLUSARGS",
                        help="one run's plusargs; default every run of the design description")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--expect", action="append", default=[], metavar="REGEX", help="must appear in every run")
    parser.add_argument("--expect-some", action="append", default=[], metavar="REGEX",
                        help="must appear in one run at least")
    parser.add_argument("--show", action="append", default=[], metavar="REGEX", help="lines to print of each run")
    parser.add_argument("--fault", action="store_true",
                        help="a fault is planted: every run must fail the bench and print the expected messages")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE", help="design input held by force")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for the compile and for each run")
    parser.add_argument("--simulator", default=os.environ.get("SIM", "poppy"))
    args = parser.parse_args()
    args.out = args.out.resolve()

    # Read the design description and write the file list
    design_path = project_path(args.design)
    if not design_path.is_file():
        raise CannotRun(f"{design_path} is missing")
    design = json.loads(design_path.read_text())
    bench = design["bench"]
    runs = args.runs or bench["plusargs"]
    if not runs:
        raise CannotRun("no runs")
    period = design["clocks"][0]["period_ns"]
    args.out.mkdir(parents=True, exist_ok=True)
    say(f"design {args.design}, {len(runs)} runs, out {args.out}")
    (args.out / "files.f").write_text("\n".join(file_list(args, design)) + "\n")
    compile_bench(args, bench["top"])

    # Run the bench once for each plusargs entry, from the project root as sign-off does
    results = []
    patterns = [r"^BENCH ", RUN_ERROR.pattern] + args.expect + args.expect_some + args.show
    for index, plusargs in enumerate(runs, 1):
        name = run_name(plusargs)
        log_path = args.out / f"{folder_name(name)}.log"
        say(f"run {index} of {len(runs)}: {name}")
        command = [args.simulator, "sim", "-f", str(args.out / "files.f"), "--top", bench["top"], "--seed", "1",
                   "--threads", str(args.threads), "--cache", str(args.out / "cache")]
        command += shlex.split(plusargs) + [f"+period_ns={period}"]
        began = time.monotonic()
        code, timed_out = limited(start(args, command, log_path), args.timeout, log_path)
        seconds = time.monotonic() - began
        lines = [line.rstrip("\n") for line in open(log_path, errors="replace")]
        result, reasons = judge(args, lines, code, timed_out)

        for line in shown_lines(lines, patterns):
            print(f"  {line}", flush=True)
        say(f"run {index} {name}: {result} in {seconds:.1f} s" + "".join(f"; {reason}" for reason in reasons)
            + ("" if result == "PASS" else f", see {log_path}"))
        results.append({"run": name, "plusargs": plusargs, "result": result, "seconds": round(seconds, 1),
                        "reasons": reasons, "log": str(log_path), "lines": lines})

    # Messages that one run at least must print
    missing = [pattern for pattern in args.expect_some
               if not any(re.search(pattern, line) for result in results for line in result["lines"])]
    for pattern in missing:
        say(f"FAIL no run printed {pattern}")

    # Table of the runs
    say("results")
    for result in results:
        print(f"  {result['run']:55s} {result['result']:5s} {result['seconds']:6.1f} s", flush=True)
    (args.out / "results.json").write_text(json.dumps(
        [{key: value for key, value in result.items() if key != "lines"} for result in results], indent=1) + "\n")

    errors = [result for result in results if result["result"] == "ERROR"]
    failed = [result for result in results if result["result"] == "FAIL"]
    if errors:
        say(f"ERROR {len(errors)} of {len(results)} runs did not end, {len(failed)} failed")
        return 2
    if failed or missing:
        say(f"FAIL {len(failed)} of {len(results)} runs failed" + (f", {len(missing)} messages missing" if missing else ""))
        return 1
    design_kind = "netlist" if args.netlist else "RTL"
    if args.fault:
        say(f"PASS the planted fault failed {len(results)} runs on the {design_kind} with the expected messages")
    else:
        say(f"PASS {len(results)} runs on the {design_kind}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CannotRun, OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        say(f"ERROR {error}")
        sys.exit(2)
