#!/usr/bin/env python3
"""Static drop on the sensor rail"""

import argparse
import csv
import json
import math
import re
import sys
from pathlib import Path

LIMITS_PERCENT = {"VDDS": 2.0, "VDD": 3.0, "VSS": 3.0}
JUDGED = "VDDS"
SENSOR = "u_sensor"
GROUND = "VSS"
COLUMNS = ("Instance", "Voltage", "X location", "Y location")


class CannotRun(Exception):
    pass


def say(message):
    print(f"vdds drop: {message}", flush=True)


def read_voltages(path):
    """Node voltage of every instance pin on the net, as the sign-off run wrote it."""
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    rows = []
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        missing = [column for column in COLUMNS if column not in (reader.fieldnames or [])]
        if missing:
            raise CannotRun(f"{path}: no column {missing}")
        for number, row in enumerate(reader, start=2):
            if not row["Instance"]:
                continue
            try:
                values = [float(row[column]) for column in COLUMNS[1:]]
            except (TypeError, ValueError):
                raise CannotRun(f"{path} line {number}: cannot read {row}")
            if not all(map(math.isfinite, values)):
                raise CannotRun(f"{path} line {number}: {row}")
            rows.append((row["Instance"].replace("\\", ""), *values))
    if not rows:
        raise CannotRun(f"{path} lists no instance")
    return rows


def supply_of(report):
    """Supply voltage of the run, from its worst drop in millivolts and in percent."""
    figures = report.get("figures", {})
    millivolts = figures.get("ir_drop_mv")
    percent = figures.get("ir_drop_pct")
    if isinstance(millivolts, dict):
        millivolts = millivolts.get("value")
    if isinstance(percent, dict):
        percent = percent.get("value")
    if not all(isinstance(value, (int, float)) for value in (millivolts, percent)) or percent <= 0:
        raise CannotRun("report.json gives no ir_drop_mv and ir_drop_pct, so the supply voltage is not known")
    return millivolts / 1000.0 / (percent / 100.0), millivolts


def report_items(report):
    check = report.get("checks", {}).get("ir")
    if not check:
        raise CannotRun("report.json has no ir check")
    if check.get("status") not in ("pass", "fail"):
        raise CannotRun(f"the run's ir check ended as {check.get('status')!r}")
    return {item["name"]: item.get("text", "") for item in check.get("items", [])}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="output folder of a sign-off run, holding report.json and ir/")
    args = parser.parse_args()

    # Read the run
    say(f"run {args.run}")
    report_path = args.run / "report.json"
    if not report_path.is_file():
        raise CannotRun(f"{report_path} is missing")
    report = json.loads(report_path.read_text())
    items = report_items(report)
    supply, worst = supply_of(report)
    say(f"supply {supply:.4f} V, from the run's worst drop of {worst:.4g} mV")
    if not 0.3 <= supply <= 1.2:
        raise CannotRun(f"a supply of {supply:.4f} V is not a core voltage of the kit")

    # Find the worst drop on each rail
    results = {}
    for net in LIMITS_PERCENT:
        rows = read_voltages(args.run / "ir" / f"{net}.voltage.csv")
        say(f"{net}: {len(rows)} instance pins")
        if net == JUDGED:
            others = sorted({row[0] for row in rows} - {SENSOR})
            spares = [name for name in others if name.startswith("spare_")]
            say(f"{net}: {len(others)} instances other than {SENSOR}, {len(spares)} of them spares")
            if others:
                say(f"FAIL {net} feeds {len(others)} instances other than the sensor, such as {others[0]}")
                return 1
        if net == GROUND:
            instance, volts, x, y = max(rows, key=lambda row: row[1])
            drop = volts
        else:
            instance, volts, x, y = min(rows, key=lambda row: row[1])
            drop = supply - volts
            high = max(row[1] for row in rows)
            if high > supply * 1.0001:
                raise CannotRun(f"{net} reaches {high:.4f} V, above the supply of {supply:.4f} V")
        results[net] = (instance, volts, x, y, drop, 100.0 * drop / supply)

        # Hold the file to the drop that the run reported for the net
        seen = re.search(r"([-\d.eE+]+) mV at (\S+)", items.get(f"drop/{net}", ""))
        if seen and abs(float(seen.group(1)) - 1000.0 * drop) > 0.01 + 0.01 * abs(1000.0 * drop):
            raise CannotRun(f"{net}: the file gives {1000.0 * drop:.4g} mV, the report {seen.group(1)} mV")

    # Print the table
    print(f"{'net':6} {'worst V':>9} {'drop mV':>9} {'drop %':>8} {'limit %':>8}  {'result':7} at")
    failed = False
    for net, (instance, volts, x, y, drop, percent) in results.items():
        over = percent > LIMITS_PERCENT[net]
        verdict = ("FAIL" if net == JUDGED else "over") if over else "pass"
        failed |= over and net == JUDGED
        print(f"{net:6} {volts:9.4f} {1000.0 * drop:9.3f} {percent:8.3f} {LIMITS_PERCENT[net]:8.1f}  {verdict:7} "
              f"{instance} ({x:g}, {y:g})")

    say(f"VDD and VSS are shown against {LIMITS_PERCENT['VDD']:g}% and judged by the sign-off ir check")
    if failed:
        say(f"FAIL VDDS drop {results[JUDGED][5]:.3f}% is above {LIMITS_PERCENT[JUDGED]:g}%")
        return 1
    say(f"PASS VDDS drop {results[JUDGED][5]:.3f}% is within {LIMITS_PERCENT[JUDGED]:g}%")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CannotRun, OSError, ValueError, KeyError) as error:
        say(f"ERROR {error}")
        sys.exit(2)
