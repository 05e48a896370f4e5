#!/usr/bin/env python3
"""Worst paths of a sign-off run"""

import argparse
import math
import re
import sys
from pathlib import Path

# record kinds that the timer writes into sta.tsv
TABLE_KINDS = {
    "call", "cell", "cell_arc", "clock", "derived", "diode", "end", "included", "loaded", "macro_pin",
    "nearest", "no_view", "pad", "pin_latency", "port", "reference", "register", "sdc", "sink", "slack",
    "unannotated", "warning", "width", "worst",
}
FIELD_COUNTS = {"slack": 7, "worst": 3, "sink": 4, "register": 8, "end": 1}
NEEDED_KINDS = ("slack", "worst", "sink", "register", "port")
PORT_DIRECTIONS = ("input", "output", "bidirect")

# The report prints slacks to 0.1 ps, the table to 1 fs.
REPORT_TOLERANCE_NS = 0.00005
TABLE_TOLERANCE_NS = 0.0000015


def paths_of(report):
    text = report.read_text()
    blocks = text.split("Startpoint: ")[1:]
    if not blocks:
        raise ValueError(f"{report}: no paths")
    paths = []
    for block in blocks:
        start = block.split()[0]
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        group = re.search(r"^Path Group: (\S+.*)$", block, re.M)
        if not (end and slack and group):
            raise ValueError(f"{report}: a path without endpoint, group or slack after {start}")
        paths.append((float(slack.group(1)), start, end.group(1), group.group(1).strip()))
    return sorted(paths)


def number_of(table, line, text):
    try:
        value = float(text)
    except ValueError:
        raise ValueError(f"{table} line {line}: {text!r} is not a number")
    if not math.isfinite(value):
        raise ValueError(f"{table} line {line}: {text!r} is not a finite number")
    return value


def flag_of(table, line, text):
    if text not in ("0", "1"):
        raise ValueError(f"{table} line {line}: {text!r} is not a 0 or 1 flag")
    return text == "1"


def records_of(table):
    lines = table.read_text().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[-1] != "end":
        raise ValueError(f"{table} does not close with its end record, so it may be cut short")
    records = {}
    for line, text in enumerate(lines, start=1):
        fields = text.split("\t")
        kind = fields[0]
        if kind not in TABLE_KINDS:
            raise ValueError(f"{table} line {line}: unknown record {kind!r}")
        wanted = FIELD_COUNTS.get(kind)
        if wanted and len(fields) != wanted:
            raise ValueError(f"{table} line {line}: {kind} has {len(fields)} fields, not {wanted}")
        if kind == "port" and (len(fields) < 3 or fields[2] not in PORT_DIRECTIONS):
            raise ValueError(f"{table} line {line}: a port without a known direction")
        if kind == "end" and line != len(lines):
            raise ValueError(f"{table} line {line}: end record before the last line")
        records.setdefault(kind, []).append((line, fields[1:]))
    for kind in NEEDED_KINDS:
        if kind not in records:
            raise ValueError(f"{table} has no {kind} records")
    return records


def instance_of(pin):
    return pin.rsplit("/", 1)[0]


def port_group(port):
    base = port.split("[")[0]
    return f"{base.split('_')[0]}_*" if "_" in base else base


def setup_paths(table):
    records = records_of(table)
    ports = {fields[0]: fields[1] for _, fields in records["port"]}

    # clock of each flop
    clocks = {}
    for _, (clock, pin, _arrival) in records["sink"]:
        clocks.setdefault(instance_of(pin), set()).add(clock)
    flops = set()
    for line, (pin, on_macro, tied, clocked, *_) in records["register"]:
        if flag_of(table, line, on_macro):
            continue
        flag_of(table, line, tied)
        if flag_of(table, line, clocked) and instance_of(pin) not in clocks:
            raise ValueError(f"{table} line {line}: clocked register {pin} has no clock arrival")
        flops.add(instance_of(pin))

    # setup slack of each endpoint
    paths = []
    for line, (side, _role, at_port, slack, end, start) in records["slack"]:
        if side not in ("max", "min"):
            raise ValueError(f"{table} line {line}: slack side {side!r}")
        at_port = flag_of(table, line, at_port)
        slack = number_of(table, line, slack)
        if at_port != (end in ports) or (not at_port and "/" not in end):
            raise ValueError(f"{table} line {line}: endpoint {end} does not match its port flag")
        if start not in ports and "/" not in start:
            raise ValueError(f"{table} line {line}: startpoint {start} is neither a port nor a pin")
        if side == "max":
            paths.append((slack, start, end, at_port))
    if not paths:
        raise ValueError(f"{table} has no setup slacks")
    paths.sort()

    # hold the table to its own worst figure
    worst = [number_of(table, line, fields[1]) for line, fields in records["worst"] if fields[0] == "max"]
    if len(worst) != 1:
        raise ValueError(f"{table} gives {len(worst)} worst setup slacks, not one")
    if abs(worst[0] - paths[0][0]) > TABLE_TOLERANCE_NS:
        raise ValueError(f"{table}: worst setup slack {worst[0]} ns, but its endpoints give {paths[0][0]} ns")

    # register to register within one clock
    registered = []
    for slack, start, end, at_port in paths:
        if start in ports or at_port:
            continue
        launch = clocks.get(instance_of(start), set())
        capture = clocks.get(instance_of(end), set())
        both_flops = instance_of(start) in flops and instance_of(end) in flops
        if both_flops and len(launch) == 1 and launch == capture:
            registered.append((slack, start, end, next(iter(launch))))
    if not registered:
        raise ValueError(f"{table} has no register-to-register setup path within one clock")

    # worst input and output path of each port group
    inputs = {}
    outputs = {}
    for slack, start, end, at_port in paths:
        if start in ports and ports[start] != "output":
            inputs.setdefault(port_group(start), (slack, start, end))
        if at_port and ports[end] != "input":
            outputs.setdefault(port_group(end), (slack, start, end))
    if not inputs or not outputs:
        raise ValueError(f"{table} has no input-port or no output-port setup paths")
    return paths, registered, inputs, outputs


def print_by_kind(run, mode, corner, count, report_worst):
    table = run / "timing" / mode / corner / "sta.tsv"
    paths, registered, inputs, outputs = setup_paths(table)
    if abs(paths[0][0] - report_worst) > REPORT_TOLERANCE_NS:
        raise ValueError(f"{table}: worst setup slack {paths[0][0]} ns, but the report gives {report_worst} ns")

    print(f"{mode} setup at {corner} by kind ({table.relative_to(run)}, {len(paths)} endpoint paths):")
    slack, start, end, _ = paths[0]
    print("  overall worst")
    print(f"    {slack * 1000:+7.1f} ps  {start} -> {end}")
    print("  register to register, one clock")
    for slack, start, end, clock in registered[:count]:
        print(f"    {slack * 1000:+7.1f} ps  {start} -> {end}  [{clock}]")
    for title, groups in (("input ports", inputs), ("output ports", outputs)):
        print(f"  {title}")
        for group, (slack, start, end) in sorted(groups.items(), key=lambda item: item[1]):
            print(f"    {slack * 1000:+7.1f} ps  {start} -> {end}  [{group}]")
    print("  note: the table keeps only the worst path of each endpoint, so a register or input-port path")
    print("  behind a worse one at the same endpoint is not listed. Macro pins are not taken as registers.")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="sign-off run folder")
    parser.add_argument("--count", type=int, default=3)
    args = parser.parse_args()
    worst = {}
    for mode in ("func", "shift"):
        for corner, side in (("SS", "setup"), ("FF", "hold")):
            report = args.run / "timing" / mode / corner / f"{side}.rpt"
            print(f"{mode} {side} at {corner} ({report.relative_to(args.run)}):")
            paths = paths_of(report)
            worst[mode, side] = paths[0][0]
            for slack, start, end, group in paths[:args.count]:
                print(f"  {slack * 1000:+7.1f} ps  {start} -> {end}  [{group}]")

    # functional setup by kind of path
    print_by_kind(args.run, "func", "SS", args.count, worst["func", "setup"])
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"worst paths: ERROR {error}")
        sys.exit(2)
