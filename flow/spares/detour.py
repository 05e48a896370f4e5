#!/usr/bin/env python3
"""Spare detour check"""

import argparse
import fnmatch
import json
import math
import re
import sys
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import distance  # noqa: E402
import regions  # noqa: E402

Unreadable = distance.Unreadable
clean = distance.clean
ROW_FIELDS = {"layout": 3, "endpoint": 5, "path": 6, "cell": 8, "port": 3, "macro": 4}
HIDDEN_SUFFIX = "_renamed"


def say(message):
    print(f"spare detour: {message}", flush=True)


def read_targets(path):
    """Classes from the targets file as the distance check reads them, and the detour rate in ps per um."""
    targets = distance.Targets(path)
    rate = json.loads(targets.path.read_text()).get("ps_per_um")
    if not isinstance(rate, (int, float)) or isinstance(rate, bool) or not rate > 0:
        raise Unreadable(f"{path}: ps_per_um must be a number above 0")
    return targets, float(rate)


def class_of(targets, end):
    instance = end.rsplit("/", 1)[0]
    for name, entry in targets.classes.items():
        if any(fnmatch.fnmatchcase(instance, pattern) for pattern in entry["patterns"] or []):
            return name
    return targets.default


def write_classes(targets, out):
    """The class patterns as Tcl for the timer's session."""
    lines = []
    for name, entry in targets.classes.items():
        if not entry["patterns"]:
            continue
        for pattern in entry["patterns"]:
            if re.search(r"[\s{}\\\"]", pattern):
                raise Unreadable(f"{targets.path}: pattern {pattern!r} of {name} cannot be passed to the timer")
        lines.append(f"  {name} {{{' '.join(entry['patterns'])}}}")
    out = Path(out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("set classes {\n" + "\n".join(lines) + "\n}\n" + f"set default_class {targets.default}\n")


def read_paths(path, targets):
    """The timer's table: every clk setup endpoint with its class, and each class's worst path with its cells."""
    path = distance.need(path, "path table")
    layout = None
    endpoints = []
    paths = {}
    done = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        if done:
            raise Unreadable(f"{path}:{number}: line after the end of the table")
        if kind == "done" and len(fields) == 1:
            done = True
            continue
        if ROW_FIELDS.get(kind) != len(fields):
            raise Unreadable(f"{path}:{number}: unparsed line: {line[:100]}")
        if kind == "layout":
            if number != 1:
                raise Unreadable(f"{path}:{number}: layout row after the first line")
            layout = fields[1]
            continue
        if layout is None:
            raise Unreadable(f"{path}: the first line names no layout")
        name = fields[1]
        if name not in targets.classes:
            raise Unreadable(f"{path}:{number}: class {name} is not in {targets.path}")
        try:
            if kind == "endpoint":
                endpoints.append((name, fields[2], fields[3], float(fields[4])))
            elif kind == "path":
                if name in paths:
                    raise Unreadable(f"{path}:{number}: a second path for class {name}")
                paths[name] = {"start": fields[2], "end": fields[3], "slack": float(fields[4]),
                               "points": int(fields[5]), "cells": [], "pins": []}
            elif name not in paths:
                raise Unreadable(f"{path}:{number}: {kind} row ahead of the path of class {name}")
            elif kind == "cell":
                x0, y0, x1, y1 = (float(value) for value in fields[4:8])
                paths[name]["cells"].append((fields[2], fields[3], (x0 + x1) / 2, (y0 + y1) / 2))
            else:
                paths[name]["pins"].append((kind, fields[2]))
        except ValueError:
            raise Unreadable(f"{path}:{number}: unparsed number in: {line[:100]}")
    if not done:
        raise Unreadable(f"{path} ends without its done line, so the timer's session did not finish")
    return layout, endpoints, paths


def check_paths(targets, endpoints, paths):
    """Each class needs endpoints, the timer's class of each endpoint must be the targets' class, and each class's
    path must be its worst."""
    worst = {}
    for name, start, end, slack in endpoints:
        expected = class_of(targets, end)
        if expected != name:
            raise Unreadable(f"the timer put the endpoint {end} in class {name}, the targets put it in {expected}")
        if name not in worst or slack < worst[name]:
            worst[name] = slack
    for name in targets.classes:
        if name not in worst:
            raise Unreadable(f"no clk setup path ends in class {name}")
        if name not in paths:
            raise Unreadable(f"the table gives no path for class {name}")
        found = paths[name]
        if class_of(targets, found["end"]) != name or abs(found["slack"] - worst[name]) > 0.0015:
            raise Unreadable(f"the path of {name} to {found['end']} ({found['slack']:+.3f} ps) is not the class's worst "
                             f"({worst[name]:+.3f} ps)")
        if not found["cells"]:
            raise Unreadable(f"the worst path of {name} holds no standard cell")
    return {name: sum(1 for entry in endpoints if entry[0] == name) for name in targets.classes}


def locate_cells(design, library, paths):
    """Each path cell as the DEF places it; the timer's box must agree with the DEF's."""
    components = {clean(cell.name): cell for cell in design.components}
    for name, found in paths.items():
        located = []
        for instance, master, x, y in found["cells"]:
            cell = components.get(instance)
            if cell is None or cell.x is None:
                raise Unreadable(f"{instance} of the {name} path is not placed in {design.path}")
            if cell.master != master:
                raise Unreadable(f"{instance} is a {master} in the timer and a {cell.master} in {design.path}")
            centre = library.centre(cell)
            if abs(centre[0] - x) > 0.001 or abs(centre[1] - y) > 0.001:
                raise Unreadable(f"{instance} lies at ({x:.3f}, {y:.3f}) in the timer and at "
                                 f"({centre[0]:.3f}, {centre[1]:.3f}) in {design.path}")
            located.append((instance, master, centre))
        found["cells"] = located


def judge(targets, rate, paths, places):
    rows = {}
    failed = []
    for name in targets.classes:
        found = paths[name]
        measured = []
        for instance, master, (x, y) in found["cells"]:
            far, group = distance.nearest(places, x, y)
            measured.append((far, group, instance, master, x, y))
        far, group, instance, _, _, _ = max(measured, key=lambda cell: cell[0])
        cost = rate * far
        passed = cost <= found["slack"]
        rows[name] = {"start": found["start"], "end": found["end"], "cells": len(measured), "slack_ps": found["slack"],
                      "farthest_group": group, "farthest_um": round(far, 3), "farthest_cell": instance,
                      "detour_ps": round(cost, 3), "pass": passed,
                      "skipped_pins": [f"{kind} {pin}" for kind, pin in found["pins"]],
                      "path_cells": [{"cell": cell, "master": master, "x": round(x, 3), "y": round(y, 3),
                                      "nearest_group": nearest, "distance_um": round(length, 3)}
                                     for length, nearest, cell, master, x, y in measured]}
        say(f"{'PASS' if passed else 'FAIL'} {name}: {found['start']} to {found['end']}, {len(measured)} cells, "
            f"slack {found['slack']:+.3f} ps, farthest group {group} at {far:.3f} um from {instance}, "
            f"detour {cost:.3f} ps at {rate:g} ps/um"
            + ("" if passed else f", over the slack by {cost - found['slack']:.3f} ps"))
        if found["pins"]:
            say(f"note: {name}: not measured, no standard cell: {', '.join(rows[name]['skipped_pins'])}")
        if not passed:
            failed.append(name)
    return rows, failed


def hide_near(design, paths, name, rate, complete, out):
    """Copies the DEF with every complete group that the class's detour could reach renamed out of use: the flop of
    each group within the slack's distance of a cell of the class's worst path is renamed, so that the group is no
    longer complete."""
    found = paths[name]
    reach = found["slack"] / rate
    hidden = sorted({group.name for group in complete for _, _, (x, y) in found["cells"]
                     if abs(group.place[0] - x) + abs(group.place[1] - y) <= reach})
    if not hidden:
        raise Unreadable(f"no complete group lies within {reach:.2f} um of the {name} path, so nothing was renamed")
    flops = {f"spare_{group}_flop" for group in hidden}
    pattern = re.compile(r"(?<=[\s(])(" + "|".join(re.escape(flop) for flop in sorted(flops)) + r")(?=\s)")
    out = Path(out)
    out.parent.mkdir(parents=True, exist_ok=True)
    renamed = 0
    with open(design.path) as source, open(out, "w") as target:
        for line in source:
            if "spare_" in line:
                line, count = pattern.subn(lambda match: match.group(1) + HIDDEN_SUFFIX, line)
                renamed += count
            target.write(line)
    return hidden, renamed, reach


def raise_rate(targets, rate, paths, places, name, out):
    """Copies the targets with ps_per_um raised just past the rate at which the class's detour fills its slack."""
    found = paths[name]
    far = max(distance.nearest(places, x, y)[0] for _, _, (x, y) in found["cells"])
    if far <= 0:
        raise Unreadable(f"the {name} path stands on its groups, so no rate makes its detour cost anything")
    raised = math.ceil(max(rate, found["slack"] / far) * 1000 + 1) / 1000
    data = json.loads(targets.path.read_text())
    data["ps_per_um"] = raised
    out = Path(out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(json.dumps(data, indent=1) + "\n")
    return raised, far


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--targets", required=True, type=Path)
    parser.add_argument("--classes", type=Path, help="write the class patterns for the timer's session, then stop")
    parser.add_argument("--paths", type=Path, help="the timer's table of worst paths by class")
    parser.add_argument("--def", dest="def_file", type=Path, help="the layout whose spare groups count")
    parser.add_argument("--timed-def", type=Path, help="the layout the paths were timed on, if not --def")
    parser.add_argument("--layout", type=Path, help="folder with floorplan.json and floorplan.tcl")
    parser.add_argument("--lef", nargs="+")
    parser.add_argument("--json", type=Path)
    parser.add_argument("--hide-near", metavar="CLASS",
                        help="write a copy with the groups within reach of the class's worst path renamed, then stop")
    parser.add_argument("--raise-rate", metavar="CLASS",
                        help="write a copy of the targets whose rate just makes the class's detour miss, then stop")
    parser.add_argument("--copy", type=Path, help="the copy that --hide-near or --raise-rate writes")
    args = parser.parse_args()
    if bool(args.hide_near or args.raise_rate) != bool(args.copy) or (args.hide_near and args.raise_rate):
        parser.error("--copy goes with exactly one of --hide-near and --raise-rate")
    if not args.classes and not all((args.paths, args.def_file, args.layout, args.lef)):
        parser.error("--paths, --def, --layout and --lef are needed to judge the paths")

    try:
        targets, rate = read_targets(args.targets)
        if args.classes:
            write_classes(targets, args.classes)
            say(f"wrote the patterns of {', '.join(targets.classes)} to {args.classes}")
            return 0

        # Read the timer's paths
        layout, endpoints, paths = read_paths(args.paths, targets)
        timed = args.timed_def or args.def_file
        if Path(layout).resolve() != timed.resolve():
            raise Unreadable(f"{args.paths} was timed on {layout}, not on {timed}")
        counts = check_paths(targets, endpoints, paths)
        say(f"paths timed on {layout}, {len(endpoints)} clk setup endpoints: "
            + ", ".join(f"{name} {count}" for name, count in counts.items()))

        # Read the layout and its complete groups
        plan = regions.load(args.layout)
        library = distance.Library(args.lef)
        say(f"reading {args.def_file}")
        design = distance.Design(args.def_file, nets=True)
        groups, misnamed = distance.spare_groups(design, library, [name for name, _ in regions.regions(plan)])
        complete = [group for group in groups.values() if group.complete]
        say(f"{len(groups)} spare groups, {len(complete)} complete")
        if misnamed:
            say(f"note: {len(misnamed)} spare cells fit no group name, the first {clean(misnamed[0].name)}")
        if not complete:
            raise Unreadable(f"{args.def_file} holds no complete spare group")
        locate_cells(design, library, paths)

        places = [(group.place[0], group.place[1], group.name) for group in complete]

        # Write a bad copy of the layout or the targets
        chosen = args.hide_near or args.raise_rate
        if chosen and chosen not in targets.classes:
            raise Unreadable(f"{targets.path} has no class {chosen}")
        if args.hide_near:
            hidden, renamed, reach = hide_near(design, paths, chosen, rate, complete, args.copy)
            say(f"wrote {args.copy} with {len(hidden)} groups within {reach:.2f} um of the {chosen} path "
                f"renamed out of use ({renamed} names changed): {' '.join(hidden)}")
            return 0
        if args.raise_rate:
            raised, far = raise_rate(targets, rate, paths, places, chosen, args.copy)
            say(f"wrote {args.copy} with ps_per_um {raised:g} instead of {rate:g}, which puts a detour of {far:.2f} um "
                f"on the {chosen} path over its {paths[chosen]['slack']:+.2f} ps")
            return 0

        # Judge each class's worst path
        rows, failed = judge(targets, rate, paths, places)
    except (Unreadable, OSError, ValueError, KeyError) as error:
        say(f"FAIL cannot run: {error}")
        if args.json:
            args.json.parent.mkdir(parents=True, exist_ok=True)
            args.json.write_text(json.dumps({"status": "ERROR", "error": str(error)}) + "\n")
        return 2

    if failed:
        say(f"FAIL {len(failed)} of {len(rows)} classes miss: {' '.join(failed)}")
    else:
        say(f"PASS every one of the {len(rows)} classes")
    if args.json:
        result = {"status": "FAIL" if failed else "PASS", "def": str(args.def_file), "timed_def": layout,
                  "paths": str(args.paths), "targets": str(args.targets), "ps_per_um": rate,
                  "groups_complete": len(complete), "classes": rows}
        args.json.parent.mkdir(parents=True, exist_ok=True)
        args.json.write_text(json.dumps(result, indent=1) + "\n")
        say(f"wrote {args.json}")
    return 1 if failed else 0


if __name__ == "__main__":
    # A crash is a check that could not run, never a miss
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        say("FAIL cannot run: the check crashed")
        sys.exit(2)
