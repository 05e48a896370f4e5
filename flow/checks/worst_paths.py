#!/usr/bin/env python3
"""Worst paths of a sign-off run"""

import argparse
import re
import sys
from pathlib import Path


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="sign-off run folder")
    parser.add_argument("--count", type=int, default=3)
    args = parser.parse_args()
    for mode in ("func", "shift"):
        for corner, side in (("SS", "setup"), ("FF", "hold")):
            report = args.run / "timing" / mode / corner / f"{side}.rpt"
            print(f"{mode} {side} at {corner} ({report.relative_to(args.run)}):")
            for slack, start, end, group in paths_of(report)[:args.count]:
                print(f"  {slack * 1000:+7.1f} ps  {start} -> {end}  [{group}]")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"worst paths: ERROR {error}")
        sys.exit(2)
