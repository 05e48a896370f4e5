#!/usr/bin/env python3
"""Refused allocation check of a copy's RTL"""

import argparse
import json
import os
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from bench_check import limited, package_only, project_path, start  # noqa: E402  the bench runner's process control
from reset_xcheck import CannotRun, cell_models, modules_of  # noqa: E402  the kit's models, as the reset check

ROOT = Path(__file__).resolve().parent.parent
BENCH = "tests/refusal/refusal_tb.sv"
TOP = "refusal_tb"
SUMMARY = re.compile(r"^refusal check: (PASS|FAIL)\b.*")
OFFSET = re.compile(r"^refusal check: offset (\d+):")
ASSERTION = re.compile(r"^ERROR: (\S+?):(\d+): \[ProcAssertFail\]")
ERROR = re.compile(r"^(ERROR|FATAL)\b|\berror:", re.I)
SHOWN = 12


def say(message):
    print(f"refusal check: {message}", flush=True)


def file_list(args, design):
    """Option lines of the simulator: the kit's cell models, the copy's RTL, its macro models and the bench."""
    rtl = [project_path(name) for name in design["files"]]
    macros = set(design.get("macros") or [])
    bench_files = [project_path(name) for name in design["bench"]["files"]]
    bench = project_path(args.bench)
    for path in rtl + bench_files + [bench]:
        if not path.is_file():
            raise CannotRun(f"{path} is missing")

    # Take the bench's macro models and the packages they import, not its top
    models = [path for path in bench_files if modules_of(path) and modules_of(path) <= macros]
    packages = [path for path in bench_files if package_only(path)]
    if {module for path in models for module in modules_of(path)} != macros:
        raise CannotRun(f"the bench files model {sorted(set().union(*map(modules_of, models)))}, "
                        f"the design names macros {sorted(macros)}")
    modeled = set().union(*(modules_of(path) for path in models))
    design_files = [path for path in rtl if not (modules_of(path) and modules_of(path) <= modeled)]

    lines = [f"--timescale {design['bench'].get('timescale') or '1ns/1ps'}"]
    lines += [f"+incdir+{project_path(name)}" for name in design.get("inc", [])]
    for name, value in (design.get("defines") or {}).items():
        lines.append(f"-D {name}" if value is None else f"-D {name}={value}")
    lines += [f"-v {path}" for path in cell_models()]
    say(f"{len(design_files)} RTL files, models {', '.join(path.name for path in models)}")
    return lines + [str(path) for path in design_files + packages + models + [bench]]


def assertion_text(path, line):
    """The assertion's source line and the label comment of its group."""
    try:
        lines = project_path(path).read_text().splitlines()
    except OSError:
        return "", ""
    if not 0 < line <= len(lines):
        return "", ""
    label = ""
    for index in range(line - 1, -1, -1):
        text = lines[index].strip()
        if text.startswith("//"):
            label = text.lstrip("/ ").strip()
            break
        if not text:
            break
    return lines[line - 1].strip(), label


def shown_path(path):
    try:
        return str(Path(path).relative_to(ROOT))
    except ValueError:
        return path


def read_log(lines):
    """Offsets that the bench marked as failed, and each failed assertion with the offsets in which it fired."""
    offset = "setup"
    failed = set()
    fired = {}
    for line in lines:
        found = OFFSET.match(line)
        if found:
            offset = found.group(1)
        found = re.match(r"^refusal check: offset (\d+) FAIL", line)
        if found:
            failed.add(int(found.group(1)))
        found = ASSERTION.match(line)
        if found:
            key = (found.group(1), int(found.group(2)))
            fired.setdefault(key, []).append(offset)
    return failed, fired


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", type=Path, required=True,
                        help="design description of a copy, paths from the project root")
    parser.add_argument("--bench", default=BENCH)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--offsets", type=int, default=40)
    parser.add_argument("--fault", action="store_true",
                        help="the copy holds a known fault: the bench must fail and print every expected message")
    parser.add_argument("--expect", action="append", default=[], metavar="REGEX",
                        help="must appear in the log, or in the list of failed assertions")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for the compile and run")
    parser.add_argument("--simulator", default=os.environ.get("SIM", "poppy"))
    args = parser.parse_args()
    args.out = args.out.resolve()

    # Read the copy's design description and write the file list
    design_path = project_path(args.design)
    if not design_path.is_file():
        raise CannotRun(f"{design_path} is missing")
    design = json.loads(design_path.read_text())
    args.out.mkdir(parents=True, exist_ok=True)
    say(f"design {args.design}, {args.offsets} offsets, out {args.out}")
    (args.out / "files.f").write_text("\n".join(file_list(args, design)) + "\n")

    # Compile and run at once; errors past the first stay in the log, so that every failing offset shows
    period = design["clocks"][0]["period_ns"]
    log_path = args.out / "sim.log"
    command = [args.simulator, "sim", "-f", str(args.out / "files.f"), "--top", TOP, "--seed", "1",
               "--threads", str(args.threads), "--cache", str(args.out / "cache"), "--stop-after-errors", "500",
               f"+period_ns={period}", f"+offsets={args.offsets}"]
    say(f"simulating {TOP}, log in {log_path}")
    began = time.monotonic()
    code, timed_out = limited(start(args, command, log_path), args.timeout, log_path)
    seconds = time.monotonic() - began
    lines = [line.rstrip("\n") for line in open(log_path, errors="replace")]

    # Show the progress, the misses and the failed assertions
    summary = [line for line in lines if SUMMARY.match(line)]
    errors = [line for line in lines if ERROR.search(line)]
    failed, fired = read_log(lines)
    for line in [line for line in lines if line.startswith("refusal check: offset") and "FAIL" in line][:SHOWN]:
        print(f"  {line}", flush=True)
    for line in [line for line in lines if line.startswith("ERROR") or "$error" in line][:SHOWN]:
        print(f"  {line}", flush=True)
    reports = []
    fired_offsets = set()
    for (path, line), offsets in sorted(fired.items()):
        text, label = assertion_text(path, line)
        counted = sorted(set(offsets), key=lambda name: (name != "setup", int(name) if name.isdigit() else -1))
        fired_offsets.update(counted)
        times = "once" if len(offsets) == 1 else f"{len(offsets)} times"
        where = ("at offset " if len(counted) == 1 else "at offsets ") + " ".join(counted)
        reports.append(f"assertion {shown_path(path)}:{line} ({label}) failed {times}, {where}: {text}")
    for report in reports:
        say(report)
    for line in summary:
        print(f"  {line}", flush=True)

    # Judge the run
    reasons = []
    if timed_out:
        reasons.append(f"ran past {args.timeout} s")
    elif not summary:
        reasons.append(f"ended with exit code {code} and no summary line")
    missing = [pattern for pattern in args.expect
               if not any(re.search(pattern, line) for line in lines + reports)]
    if timed_out:
        pass
    elif args.fault:
        if code == 0 and summary and summary[-1].startswith("refusal check: PASS") and not errors:
            reasons.append("the known fault passed the bench")
        reasons += [f"expected message missing: {pattern}" for pattern in missing]
    else:
        if summary and not summary[-1].startswith("refusal check: PASS"):
            reasons.append(summary[-1])
        if code != 0 or errors:
            reasons.append(f"exit code {code}, {len(errors)} error lines")
        reasons += [f"expected message missing: {pattern}" for pattern in missing]
    (args.out / "results.json").write_text(json.dumps(
        {"design": str(args.design), "seconds": round(seconds, 1), "exit_code": code, "timed_out": timed_out,
         "summary": summary[-1] if summary else None, "failed_offsets": sorted(failed), "assertions": reports,
         "reasons": reasons}, indent=1) + "\n")

    if timed_out or (not summary and not args.fault):
        say(f"ERROR after {seconds:.1f} s: {'; '.join(reasons)}, see {log_path}")
        return 2
    if reasons:
        say(f"FAIL after {seconds:.1f} s: {'; '.join(reasons)}, see {log_path}")
        return 1
    if args.fault:
        say(f"PASS the known fault failed the run in {seconds:.1f} s with the expected messages: assertions failed at "
            f"{len(fired_offsets)} of {args.offsets} offsets, the bench's own checks at {len(failed)}")
    else:
        say(f"PASS {args.offsets} offsets on {args.design} in {seconds:.1f} s")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CannotRun, OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        say(f"ERROR {error}")
        sys.exit(2)
