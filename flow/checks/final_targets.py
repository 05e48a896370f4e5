#!/usr/bin/env python3
"""Final layout against the outline, Vt and keep-out targets"""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import floorplan_check as plan_check

SLVT_SCRIPT = Path(__file__).resolve().parent / "slvt_share.py"
PHYSICAL = re.compile(r"^(FILLER|DECAP)\w*_ASAP7")
CLOCK_LINE = re.compile(r"^(PASS|FAIL)\s+clock cells off the sensor: (\d+) of (\d+) within ([\d.]+) um, the nearest (\S+) at ([\d.]+) um")


class CannotRun(Exception):
    pass


def say(message):
    print(f"final targets: {message}", flush=True)


def read_sites(paths):
    sites = {}
    for path in paths:
        site = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["SITE"] and len(words) == 2:
                site = words[1]
            elif site and words[:1] == ["SIZE"]:
                sites[site] = (float(words[1]), float(words[3]))
            elif site and words == ["END", site]:
                site = None
    return sites


def core_of(def_path, sites):
    """Bounding box of the placement rows."""
    text = Path(def_path).read_text()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
    if not rows:
        raise CannotRun(f"{def_path} has no ROW statements")
    boxes = []
    for site, x, y, across, up, step_x, step_y in rows:
        if site not in sites:
            raise CannotRun(f"no LEF gives the site {site}")
        width, height = sites[site]
        x0, y0 = int(x) / scale, int(y) / scale
        boxes.append((x0, y0, x0 + (int(across) - 1) * int(step_x) / scale + width, y0 + (int(up) - 1) * int(step_y) / scale + height))
    return [min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes)]


def slvt_share(def_path):
    """Run the Vt mix script on the layout and take its figure."""
    result = subprocess.run([sys.executable, str(SLVT_SCRIPT), str(def_path)], capture_output=True, text=True)
    for line in result.stdout.splitlines():
        print(f"  {line}")
    share = re.search(r"^slvt_share: (PASS|FAIL) SLVT share ([\d.]+)%", result.stdout, re.M)
    if result.returncode not in (0, 1) or not share or (share.group(1) == "PASS") != (result.returncode == 0):
        raise CannotRun(f"the Vt mix script ended with exit code {result.returncode} and no verdict: {result.stderr.strip()[:200]}")
    return float(share.group(2)), result.returncode == 0


def clock_clearance(report_path):
    """Distance of the nearest clock cell from the sensor, as the clock tree report gives it."""
    if not report_path.is_file():
        raise CannotRun(f"{report_path} is missing")
    lines = report_path.read_text().splitlines()
    found = [CLOCK_LINE.match(line) for line in lines if "clock cells off the sensor" in line]
    if len(found) != 1 or found[0] is None:
        raise CannotRun(f"{report_path} has no readable line on clock cells off the sensor")
    match = found[0]
    for line in lines:
        if line.startswith("FAIL") and "clock cells off the sensor" not in line:
            say(f"note: the clock tree report also has '{line.strip()}'")
    return {"passed": match.group(1) == "PASS", "close": int(match.group(2)), "cells": int(match.group(3)),
            "limit": float(match.group(4)), "nearest": match.group(5), "gap": float(match.group(6))}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--plan", type=Path, required=True, help="floorplan.json of the floorplan script")
    parser.add_argument("--lef", type=Path, nargs="+", required=True)
    parser.add_argument("--clock-report", type=Path, required=True, help="output of flow/checks/clock_tree.tcl on the same layout")
    args = parser.parse_args()

    for path in [args.def_file, args.plan] + args.lef:
        if not path.is_file():
            raise CannotRun(f"{path} is missing")

    # Read the layout
    say(f"reading {args.def_file}")
    plan = json.loads(args.plan.read_text())
    macros = plan_check.read_lefs(args.lef)
    layout = plan_check.read_def(args.def_file)
    components = layout["components"]
    missing = sorted({c["master"] for c in components.values()} - set(macros))
    if missing:
        raise CannotRun(f"no LEF for {missing[:5]}")
    unplaced = [name for name, c in components.items() if c["x"] is None]
    if unplaced:
        raise CannotRun(f"{len(unplaced)} instances are not placed, such as {unplaced[0]}")
    say(f"{len(components)} instances")
    check = plan_check.Check()

    # Outline against the plan
    die = layout["die"]
    core = core_of(args.def_file, read_sites(args.lef))
    die_size = (die[2] - die[0], die[3] - die[1])
    core_size = (core[2] - core[0], core[3] - core[1])
    plan_die = plan["die"]
    plan_core = plan["core"]
    check.result("die as planned", all(abs(a - b) < 0.001 for a, b in zip(die, plan_die)),
                 f"{die_size[0]:.3f} x {die_size[1]:.3f} um, plan {plan_die[2] - plan_die[0]:.3f} x {plan_die[3] - plan_die[1]:.3f} um")
    check.result("core as planned", all(abs(a - b) < 0.001 for a, b in zip(core, plan_core)),
                 f"{core_size[0]:.3f} x {core_size[1]:.3f} um at ({core[0]:.3f}, {core[1]:.3f}), plan at ({plan_core[0]:.3f}, {plan_core[1]:.3f})")
    low, high = plan_check.ASPECT_LIMITS
    die_aspect = die_size[0] / die_size[1]
    core_aspect = core_size[0] / core_size[1]
    check.result("aspect", low <= die_aspect <= high and low <= core_aspect <= high,
                 f"die {die_aspect:.3f}, core {core_aspect:.3f}, limits {low} to {high}")

    # Utilization at the floorplan and now
    core_area = core_size[0] * core_size[1]
    planned = plan["area"]["utilization"]
    check.result("utilization at the floorplan", planned <= plan_check.UTILIZATION_PLAN + 0.005,
                 f"{100 * planned:.2f}%, target {100 * plan_check.UTILIZATION_PLAN:.0f}%")
    areas = {"cells": 0.0, "macros": 0.0, "physical": 0.0}
    for component in components.values():
        width, height = macros[component["master"]]["size"]
        kind = "macros" if macros[component["master"]]["class"] == "BLOCK" else \
            "physical" if PHYSICAL.match(component["master"]) else "cells"
        areas[kind] += width * height
    final = (areas["cells"] + areas["macros"]) / core_area
    check.result("utilization final", final <= plan_check.UTILIZATION_PLACED_MAX,
                 f"{100 * final:.2f}% of cells, taps and macros, at most {100 * plan_check.UTILIZATION_PLACED_MAX:.0f}%")

    # Vt mix
    say("Vt mix")
    share, share_passed = slvt_share(args.def_file)
    check.result("SLVT share", share_passed, f"{share:.2f}% of the cells")

    # Standard cells off the sensor edge
    sensors = [c for c in components.values() if c["master"] == "pvt_sensor"]
    if len(sensors) != 1:
        raise CannotRun(f"{len(sensors)} sensor instances in the layout")
    sensor_box = plan_check.cell_box(sensors[0], macros)
    gaps = []
    for name, component in components.items():
        if macros[component["master"]]["class"] == "CORE":
            gaps.append((plan_check.box_gap(plan_check.cell_box(component, macros), sensor_box), name))
    near = sorted(entry for entry in gaps if entry[0] < plan_check.CELL_KEEPOUT)
    nearest = min(gaps)
    check.result("standard cells off the sensor", not near,
                 f"{len(near)} of {len(gaps)} within {plan_check.CELL_KEEPOUT:g} um, the nearest {nearest[1]} at {nearest[0]:.2f} um")

    # Spares off the sensor, since a spare buffer can become a clock buffer
    spare_gaps = [entry for entry in gaps if entry[1].startswith("spare_")]
    if spare_gaps:
        nearest_spare = min(spare_gaps)
        check.result("spare cells off the sensor", nearest_spare[0] >= plan_check.CLOCK_KEEPOUT,
                     f"{len(spare_gaps)} spares, the nearest {nearest_spare[1]} at {nearest_spare[0]:.2f} um, "
                     f"at least {plan_check.CLOCK_KEEPOUT:g} um")

    # Clock cells off the sensor, from the clock tree report
    clock = clock_clearance(args.clock_report)
    check.result("clock cells off the sensor", clock["passed"] and clock["limit"] >= plan_check.CLOCK_KEEPOUT,
                 f"{clock['close']} of {clock['cells']} within {clock['limit']:g} um, the nearest {clock['nearest']} at {clock['gap']:.2f} um")

    # Print the figures
    print()
    print(f"{'figure':32} {'value':>16} {'target':>16}")
    rows = [
        ("die (um)", f"{die_size[0]:.2f} x {die_size[1]:.2f}", "as planned"),
        ("core (um)", f"{core_size[0]:.2f} x {core_size[1]:.2f}", "as planned"),
        ("aspect, die and core", f"{die_aspect:.3f} {core_aspect:.3f}", f"{low} to {high}"),
        ("utilization at floorplan (%)", f"{100 * planned:.2f}", f"{100 * plan_check.UTILIZATION_PLAN:.0f}"),
        ("utilization final (%)", f"{100 * final:.2f}", f"<= {100 * plan_check.UTILIZATION_PLACED_MAX:.0f}"),
        ("cell area (um2)", f"{areas['cells']:.1f}", ""),
        ("macro area (um2)", f"{areas['macros']:.1f}", ""),
        ("SLVT share (%)", f"{share:.2f}", "<= 32"),
        ("nearest cell to sensor (um)", f"{nearest[0]:.2f}", f">= {plan_check.CELL_KEEPOUT:g}"),
        ("nearest clock cell (um)", f"{clock['gap']:.2f}", f">= {plan_check.CLOCK_KEEPOUT:g}"),
    ]
    for name, value, target in rows:
        print(f"{name:32} {value:>16} {target:>16}")
    print()

    if check.failures:
        say(f"FAIL {check.failures} missed")
        return 1
    say("PASS every target met")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CannotRun, OSError, ValueError, KeyError) as error:
        say(f"ERROR {error}")
        sys.exit(2)
