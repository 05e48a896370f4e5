#!/usr/bin/env python3
"""Spare distance by class from the placed slack in sign-off's timer"""

import argparse
import fnmatch
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "checks"))
import grade_timing  # noqa: E402  the judge's table reader


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tsv", required=True, help="the judge's sign-off table of the placement repair")
    parser.add_argument("--targets", required=True, type=Path, help="targets file whose classes and figures to check")
    args = parser.parse_args()

    targets = json.loads(args.targets.read_text())
    classes = targets["classes"]
    rate = targets["ps_per_um"]
    rows = grade_timing.read(args.tsv)

    # Worst clk setup path ending at each class's registers or ports; a cell takes the first class that names it
    def class_of(end):
        instance = end.rsplit("/", 1)[0]
        for entry in classes:
            if any(fnmatch.fnmatchcase(instance, pattern) for pattern in entry.get("patterns", [])):
                return entry["name"]
        return classes[-1]["name"]

    worst = {}
    for reading, check, group, start, end, slack in rows:
        if check == "max" and group == "clk":
            name = class_of(end)
            if name not in worst or slack < worst[name][0]:
                worst[name] = (slack, start, end)
    failed = 0
    for entry in classes:
        name = entry["name"]
        if name not in worst:
            print(f"class slack: FAIL no clk path ends in class {name}")
            failed += 1
            continue
        slack, start, end = worst[name]
        near = int(slack / 2 / rate * 10) / 10
        same = abs(near - entry["near_um"]) < 0.05 and abs(2 * near - entry["far_um"]) < 0.05
        print(f"class slack: {'PASS' if same else 'FAIL'} {name}: {slack:+.2f} ps ({start} to {end}), half of it at "
              f"{rate} ps/um is {near:.1f} um near and {2 * near:.1f} um far; targets {entry['near_um']} and "
              f"{entry['far_um']} um")
        failed += not same
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    try:
        main()
    except (OSError, KeyError, ValueError) as error:
        print(f"class slack: FAIL cannot run: {error}")
        sys.exit(2)
