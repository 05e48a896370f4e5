#!/usr/bin/env python3
"""Worst slack by path class of a grade layout"""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

CLASSES = [
    "compress distance to index",
    "other register to register",
    "SRAM input pins",
    "SRAM gate enable",
    "ingress input",
    "ingress output (in_ready)",
    "egress input (out_credit)",
    "egress output",
    "scan_in to SI",
    "clk_ring",
    "clk_sns",
]
REGISTER_PIN = re.compile(r"/(D|SI|SE|ENA)$")
SRAM_GATE_ENABLE = re.compile(r"u_gate\.u_cell\w*/ENA$")


def fail(text):
    print(f"grade timing: FAIL {text}")
    sys.exit(1)


def path_class(group, start, end):
    if group in ("clk_ring", "clk_sns"):
        return group
    if start.startswith("scan_in["):
        return "scan_in to SI"
    if start == "out_credit":
        return "egress input (out_credit)"
    if start.startswith("in_"):
        return "ingress input"
    if end == "in_ready":
        return "ingress output (in_ready)"
    if end.startswith("out_") or end.startswith("scan_out["):
        return "egress output"
    if SRAM_GATE_ENABLE.search(end):
        return "SRAM gate enable"
    if "/" in end and not REGISTER_PIN.search(end):
        return "SRAM input pins"
    if end.startswith("u_compress."):
        return "compress distance to index"
    return "other register to register"


def read(path):
    rows = []
    text = Path(path).read_text() if Path(path).is_file() else fail(f"no {path}")
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path} line {number}: {len(fields)} fields, not 6")
        reading, check, group, start, end, slack = fields
        try:
            value = float(slack)
        except ValueError:
            fail(f"{path} line {number}: slack {slack!r} is not a number")
        rows.append((reading, check, group, start, end, value))
    if not rows:
        fail(f"{path} holds no endpoints")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--tsv", nargs="+", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    worst = defaultdict(dict)
    failing = defaultdict(lambda: defaultdict(int))
    for path in args.tsv:
        for reading, check, group, start, end, slack in read(path):
            name = path_class(group, start, end)
            key = f"{reading} {'setup' if check == 'max' else 'hold'}"
            if name not in worst[key] or slack < worst[key][name][0]:
                worst[key][name] = (slack, start, end)
            if slack < 0:
                failing[key][name] += 1

    keys = sorted(worst)
    print(f"grade timing: {args.stage}, worst slack by class in ps (failing endpoints)")
    print("  " + "class".ljust(30) + "".join(key.rjust(22) for key in keys))
    for name in CLASSES:
        cells = []
        for key in keys:
            if name in worst[key]:
                cells.append(f"{worst[key][name][0]:+.1f} ({failing[key][name]})".rjust(22))
            else:
                cells.append("-".rjust(22))
        print("  " + name.ljust(30) + "".join(cells))
    for key in keys:
        name, (slack, start, end) = min(worst[key].items(), key=lambda item: item[1][0])
        print(f"grade timing: worst {key}: {slack:+.1f} ps, {name}, {start} to {end}")
    Path(args.json).write_text(json.dumps(
        {key: {name: {"slack_ps": value[0], "start": value[1], "end": value[2], "failing": failing[key][name]}
               for name, value in worst[key].items()} for key in keys}, indent=1) + "\n")


if __name__ == "__main__":
    main()
