#!/usr/bin/env python3
"""Spare cell distance check"""

import argparse
import fnmatch
import hashlib
import json
import re
import sys
import time
import traceback
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import def_file
import regions

NEAR = 25.0
FAR = 50.0
NEAR_SHARE = 0.95
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FILL = re.compile(r"^(FILLER|DECAP)")
FLOP = re.compile(r"^((ASYNC_)?S?DFF|SDF)")
THRESHOLDS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
SEQUENTIAL = re.compile(r"^(ASYNC_DFF|S?DFF|SDF|DHL|DLL|ICG)")
CONTROL_PINS = {"CLK", "SE", "SI", "RESET", "SET"}
ROLES = dict(regions.GROUP)
TURNED = {"E", "W", "FE", "FW"}


class Unreadable(Exception):
    pass


def say(message):
    print(f"spare distance: {message}", flush=True)


def clean(name):
    return name.replace("\\", "")


def threshold(master):
    suffix = master.rsplit("_", 1)[-1]
    return THRESHOLDS.get(suffix, "-")


def need(path, what):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Unreadable(f"missing or empty {what} {path}")
    return path


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


class Library:
    """Sizes, classes and pin directions of the LEF macros."""

    def __init__(self, paths):
        self.sizes = {}
        self.classes = {}
        self.directions = {}
        for path in paths:
            macro = pin = None
            for line in need(path, "LEF").read_text().splitlines():
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro, pin = words[1], None
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None and macro not in self.classes:
                    self.classes[macro] = words[1]
                elif words[0] == "SIZE" and pin is None:
                    self.sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    self.directions[(macro, pin)] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
        if not self.sizes:
            raise Unreadable("the LEFs give no macro sizes")

    def box(self, cell):
        if cell.master not in self.sizes:
            raise Unreadable(f"no LEF gives the size of {cell.master} ({clean(cell.name)})")
        width, height = self.sizes[cell.master]
        if cell.orient in TURNED:
            width, height = height, width
        return (cell.x, cell.y, cell.x + width, cell.y + height)

    def centre(self, cell):
        x0, y0, x1, y1 = self.box(cell)
        return (x0 + x1) / 2, (y0 + y1) / 2

    def is_macro(self, master):
        return self.classes.get(master) == "BLOCK"

    def is_output(self, master, pin):
        return self.directions.get((master, pin)) == "OUTPUT"


class Cell:
    __slots__ = ("name", "master", "x", "y", "orient")

    def __init__(self, name, master, x, y, orient):
        self.name, self.master, self.x, self.y, self.orient = name, master, x, y, orient


class Design:
    """Components and, where asked for, the connections of every net of a DEF, in um."""

    def __init__(self, path, nets=False):
        self.path = need(path, "DEF")
        self.units, self.die = def_file.header(self.path)
        self.components = [self.cell(component) for component in def_file.components(self.path)]
        self.nets = def_file.connections(self.path) if nets else {}

    def cell(self, component):
        if component.x is None:
            return Cell(component.name, component.master, None, None, None)
        return Cell(component.name, component.master, component.x / self.units, component.y / self.units,
                    component.orient)


class Targets:
    """Distance limits by class of logic cell, from a targets file."""

    def __init__(self, path):
        self.path = need(path, "targets file")
        try:
            data = json.loads(self.path.read_text())
        except json.JSONDecodeError as error:
            raise Unreadable(f"{path} is no JSON: {error}")
        if not isinstance(data, dict) or not isinstance(data.get("classes"), list) or not data["classes"]:
            raise Unreadable(f"{path} gives no list of classes")
        self.near_share = data.get("near_share")
        if not isinstance(self.near_share, (int, float)) or not 0 < self.near_share <= 1:
            raise Unreadable(f"{path}: near_share must be a number above 0 and at most 1")
        self.plan_margin = data.get("plan_margin_um", 0.0)
        self.classes = {}
        self.default = None
        for entry in data["classes"]:
            name = entry.get("name") if isinstance(entry, dict) else None
            if not isinstance(name, str) or not re.fullmatch(r"[a-z][a-z0-9_]*", name) or name in self.classes:
                raise Unreadable(f"{path}: class {entry!r} needs a lower-case name of its own")
            near, far = entry.get("near_um"), entry.get("far_um")
            if not all(isinstance(value, (int, float)) for value in (near, far)) or not 0 < near <= far:
                raise Unreadable(f"{path}: class {name} needs near_um and far_um with 0 < near_um <= far_um")
            patterns = entry.get("patterns")
            if patterns is None:
                if self.default:
                    raise Unreadable(f"{path}: classes {self.default} and {name} both have no patterns")
                self.default = name
            elif not isinstance(patterns, list) or not patterns or not all(
                    isinstance(pattern, str) and pattern for pattern in patterns):
                raise Unreadable(f"{path}: class {name} needs a list of name patterns")
            self.classes[name] = {"near_um": float(near), "far_um": float(far), "patterns": patterns}
        if self.default is None:
            raise Unreadable(f"{path}: no class without patterns takes the remaining cells")
        if not isinstance(self.plan_margin, (int, float)) or not 0 <= self.plan_margin < min(
                entry["near_um"] for entry in self.classes.values()):
            raise Unreadable(f"{path}: plan_margin_um must be at least 0 and below every near_um")

    def limits(self, name):
        entry = self.classes[name]
        return entry["near_um"], entry["far_um"]

    def describe(self):
        return ", ".join(f"{name} {entry['near_um']:g}/{entry['far_um']:g} um" for name, entry in self.classes.items())

    def classify(self, cells, nets, library):
        """Class of each logic cell: the first class whose patterns its name matches, else the first class whose
        named cells its output reaches through logic alone (their fan-in cone), else the class without patterns.
        Also the number of cells that each class took by name and by cone."""
        masters = {cell.name: cell.master for cell in cells}
        result = {}
        by_name = Counter()
        for cell in cells:
            for name, entry in self.classes.items():
                if entry["patterns"] and any(fnmatch.fnmatchcase(clean(cell.name), pattern)
                                             for pattern in entry["patterns"]):
                    result[cell.name] = name
                    by_name[name] += 1
                    break
        unmatched = [name for name, entry in self.classes.items() if entry["patterns"] and not by_name[name]]
        if unmatched:
            raise Unreadable(f"no cell name matches the patterns of {', '.join(unmatched)}")

        # Link each logic cell to the drivers of its data inputs; clock, scan and reset pins lead nowhere
        driver = {}
        inputs = defaultdict(list)
        for net, pins in nets.items():
            for instance, pin in pins:
                master = masters.get(instance)
                if master is None:
                    continue
                if library.is_output(master, pin):
                    driver[net] = instance
                elif pin not in CONTROL_PINS:
                    inputs[instance].append(net)

        # Walk each class's fan-in cone back to registers, ports and cells that are already classed
        by_cone = Counter()
        for name in self.classes:
            frontier = [cell for cell, found in result.items() if found == name]
            while frontier:
                for net in inputs[frontier.pop()]:
                    source = driver.get(net)
                    if source is None or source in result or SEQUENTIAL.match(masters[source]):
                        continue
                    result[source] = name
                    by_cone[name] += 1
                    frontier.append(source)
        for cell in cells:
            result.setdefault(cell.name, self.default)
        return result, by_name, by_cone


def group_region(group):
    for region in regions.GRID_REGIONS:
        if group.startswith(region + "_"):
            return region
    return group.split("_")[0]


class Group:
    def __init__(self, name):
        self.name = name
        self.region = group_region(name)
        self.cells = {}
        self.box = None
        self.place = None
        self.reasons = []

    @property
    def complete(self):
        return not self.reasons


def spare_groups(design, library, region_names):
    """Spare cells by group, each group judged complete or not, and the spare cells that fit no group."""
    groups = {}
    misnamed = []
    for cell in design.components:
        if not fnmatch.fnmatchcase(cell.name, regions.SPARE_PATTERN):
            continue
        match = regions.NAME.match(cell.name)
        if not match or match["role"] not in ROLES or group_region(match["group"]) not in region_names:
            misnamed.append(cell)
            continue
        group = groups.setdefault(match["group"], Group(match["group"]))
        group.cells[match["role"]] = cell

    # A spare whose pins are on any net but its group's tie net is in use, and its group is no longer complete
    in_use = spares_in_use(design)
    for group in groups.values():
        used = sorted(role for role, cell in group.cells.items() if cell.name in in_use)
        if used:
            group.reasons.append("in use " + " ".join(used))
        placed = {role: cell for role, cell in group.cells.items() if cell.x is not None}
        missing = [role for role, _ in regions.GROUP if role not in group.cells]
        unplaced = [role for role in group.cells if role not in placed]
        if missing:
            group.reasons.append("missing " + " ".join(missing))
        if unplaced:
            group.reasons.append("not placed " + " ".join(unplaced))
        wrong = [f"{role} {cell.master}" for role, cell in placed.items() if cell.master != ROLES[role]]
        if wrong:
            group.reasons.append("wrong master " + ", ".join(wrong))
        if placed:
            boxes = [library.box(cell) for cell in placed.values()]
            group.box = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                         max(b[2] for b in boxes), max(b[3] for b in boxes))
            group.place = ((group.box[0] + group.box[2]) / 2, (group.box[1] + group.box[3]) / 2)
            span_x, span_y = group.box[2] - group.box[0], group.box[3] - group.box[1]
            if span_x > regions.GROUP_SPAN + 1e-6 or span_y > regions.GROUP_SPAN + 1e-6:
                group.reasons.append(f"span {span_x:.2f} x {span_y:.2f} um over {regions.GROUP_SPAN:g} um")
    return groups, misnamed


def spares_in_use(design):
    """Spare cells with a pin on a net other than their group's tie net, with those nets."""
    if not design.nets:
        raise Unreadable(f"the nets of {design.path} were not read, so spares in use cannot be told apart")
    used = defaultdict(set)
    for net, pins in design.nets.items():
        for instance, _ in pins:
            match = regions.NAME.match(instance)
            if match and net != regions.tie_net(match["group"]):
                used[instance].add(net)
    return used


def nearest(places, x, y):
    best, where = float("inf"), None
    for place_x, place_y, name in places:
        distance = abs(place_x - x) + abs(place_y - y)
        if distance < best:
            best, where = distance, name
    return best, where


def fill_area(design, library, region_list):
    area = Counter()
    for cell in design.components:
        if cell.x is None or not FILL.match(cell.master):
            continue
        x0, y0, x1, y1 = library.box(cell)
        area[regions.region_of(region_list, (x0 + x1) / 2, (y0 + y1) / 2) or "outside"] += (x1 - x0) * (y1 - y0)
    return area


def region_spares(design, region):
    dropped = set()
    for cell in design.components:
        match = regions.NAME.match(cell.name)
        if match and group_region(match["group"]) == region:
            dropped.add(cell.name)
    if not dropped:
        raise Unreadable(f"{design.path} has no spare cell in {region}")
    return dropped


def class_spares(design, library, plan, targets, name):
    """Spare cells of every group placed within the class's near distance of one of its logic cells."""
    if name not in targets.classes:
        raise Unreadable(f"{targets.path} has no class {name}")
    groups, _ = spare_groups(design, library, [region for region, _ in regions.regions(plan)])
    cells = [cell for cell in design.components if is_logic(cell, library)]
    classes, _, _ = targets.classify(cells, design.nets, library)
    near, _ = targets.limits(name)
    places = [library.centre(cell) for cell in cells if classes[cell.name] == name]
    near_groups = [group for group in groups.values() if group.place and
                   any(abs(group.place[0] - x) + abs(group.place[1] - y) <= near for x, y in places)]
    if not near_groups:
        raise Unreadable(f"{design.path} has no spare group within {near:g} um of a {name} cell")
    return {cell.name for group in near_groups for cell in group.cells.values()}, len(near_groups)


def is_logic(cell, library):
    return not (library.is_macro(cell.master) or PHYSICAL.match(cell.master)
                or fnmatch.fnmatchcase(cell.name, regions.SPARE_PATTERN))


def write_without(design, dropped, out):
    """Copies the DEF without the given spare cells, their connections and their emptied nets."""
    emptied = {name for name, pins in design.nets.items()
               if pins and all(instance in dropped for instance, _ in pins)}

    def keep(match):
        return "" if match.group(1) in dropped else match.group(0)

    out = Path(out)
    out.parent.mkdir(parents=True, exist_ok=True)
    section = None
    skipping = False
    in_header = False
    with open(design.path) as source, open(out, "w") as target:
        for line in source:
            words = line.split()
            if section is None and words[:1] in (["COMPONENTS"], ["NETS"], ["GROUPS"]) and len(words) >= 2:
                section = words[0]
                if section == "COMPONENTS":
                    line = f"COMPONENTS {len(design.components) - len(dropped)} ;\n"
                elif section == "NETS":
                    line = f"NETS {len(design.nets) - len(emptied)} ;\n"
            elif words[:1] == ["END"] and words[1:2] == [section]:
                section = None
            elif section == "COMPONENTS":
                if words[:1] == ["-"]:
                    skipping = words[1] in dropped
                if skipping:
                    skipping = not line.rstrip().endswith(";")
                    continue
            elif section == "NETS":
                if words[:1] == ["-"]:
                    skipping = words[1] in emptied
                    in_header = True
                if skipping:
                    skipping = not line.rstrip().endswith(";")
                    continue
                if in_header:
                    head, plus, rest = line.partition("+")
                    line = def_file.CONNECTION.sub(keep, head) + plus + rest
                    in_header = not plus and not line.rstrip().endswith(";")
            elif section == "GROUPS" and dropped.intersection(words):
                line = "    " + " ".join(word for word in words if word not in dropped) + "\n"
            target.write(line)
    return dropped, emptied


def judge(args, design, library, plan, targets=None):
    """Sorts the cells by region, measures the distances and writes the summary. With targets, each logic cell is
    held to its class's limits and the classes are judged instead of the regions."""
    region_list = regions.regions(plan)
    region_names = [name for name, _ in region_list]
    groups, misnamed = spare_groups(design, library, region_names)
    complete = [group for group in groups.values() if group.complete]
    places = [(group.place[0], group.place[1], group.name) for group in complete]
    say(f"{len(groups)} spare groups, {len(complete)} complete, "
        f"{sum(len(group.cells) for group in groups.values())} spare cells")

    # Sort the logic cells by region
    started = time.time()
    logic = defaultdict(list)
    outside = []
    for cell in design.components:
        if not is_logic(cell, library):
            continue
        if cell.x is None:
            raise Unreadable(f"logic cell {clean(cell.name)} is not placed")
        x, y = library.centre(cell)
        region = regions.region_of(region_list, x, y)
        if region is None:
            outside.append((cell, x, y))
        else:
            logic[region].append((cell, x, y))
    empty = [name for name in region_names if not logic[name] and name not in regions.open_regions(plan)]
    if empty:
        raise Unreadable(f"no logic cell in {', '.join(empty)}")
    for name in region_names:
        if not logic[name]:
            say(f"note: {name} holds no logic cell, an open area that the floorplan allows to stay empty")

    # Class every logic cell
    near_share = NEAR_SHARE
    if targets:
        near_share = targets.near_share
        cells = [cell for name in region_names for cell, _, _ in logic[name]]
        classes, by_name, by_cone = targets.classify(cells, design.nets, library)
        say(f"targets {targets.path}: {targets.describe()}, {near_share:.0%} within near")
        for name in targets.classes:
            count = sum(1 for found in classes.values() if found == name)
            found = ("the rest" if name == targets.default
                     else f"{by_name[name]} by name, {by_cone[name]} in the fan-in cone")
            say(f"class {name}: {count} logic cells, {found}")
        measured = []

    # Measure every logic cell against the complete groups
    summary = {}
    for name, box in region_list:
        within = 0
        worst = (-1.0, None, None)
        flops = 0
        beyond = 0
        for cell, x, y in logic[name]:
            distance, group = nearest(places, x, y)
            near, far = targets.limits(classes[cell.name]) if targets else (NEAR, FAR)
            within += distance <= near
            beyond += distance > far
            flops += bool(FLOP.match(cell.master))
            if distance > worst[0]:
                worst = (distance, cell, group)
            if targets:
                measured.append((classes[cell.name], name, cell, distance, group))
        count = len(logic[name])
        share = within / count if count else None
        members = sorted((group for group in groups.values() if group.region == name), key=lambda group: group.name)
        spares = [cell for group in members for cell in group.cells.values()]
        summary[name] = {
            "box": [round(value, 3) for value in box],
            "logic_cells": count,
            "flip_flops": flops,
            "groups_complete": [group.name for group in members if group.complete],
            "groups_incomplete": {group.name: group.reasons for group in members if not group.complete},
            "spare_cells": len(spares),
            "slvt_spares": sorted(cell.name for cell in spares if threshold(cell.master) == "SLVT"),
            "within_near": within,
            "share_near": None if share is None else round(share, 5),
            "worst_um": None if not count or worst[0] == float("inf") else round(worst[0], 3),
            "worst_cell": None if worst[2] is None else clean(worst[1].name),
            "worst_cell_master": None if worst[2] is None else worst[1].master,
            "worst_cell_nearest_group": worst[2],
            "pass": (share is None or share >= near_share) and not beyond,
        }
    say(f"distances measured in {time.time() - started:.1f} s")

    # Compare the fill with the base
    if args.base:
        say(f"reading the base {args.base}")
        base = Design(args.base)
        before, after = fill_area(base, library, region_list), fill_area(design, library, region_list)
        for name in summary:
            summary[name]["fill_removed_um2"] = round(before[name] - after[name], 3)
        fill_outside = round(before["outside"] - after["outside"], 3)
        say(f"fill and decap area removed against the base: {sum(before.values()) - sum(after.values()):.3f} um2 "
            f"({fill_outside:.3f} um2 outside the regions)")

    # Print the table
    say(f"{'region':8} {'logic':>6} {'flops':>6} {'groups':>6} {'incompl':>7} {'<=near' if targets else '<=25um':>7} "
        f"{'worst um':>8} {'fill out um2':>12}  worst cell")
    for name, row in summary.items():
        worst = "none" if row["worst_um"] is None else f"{row['worst_um']:.2f}"
        fill = f"{row['fill_removed_um2']:.3f}" if "fill_removed_um2" in row else "-"
        share = "-" if row["share_near"] is None else f"{row['share_near']:.1%}"
        cell = "-" if not row["logic_cells"] else (f"{row['worst_cell'] or '-'} "
                                                   f"({row['worst_cell_nearest_group'] or 'no complete group'})")
        say(f"{name:8} {row['logic_cells']:6d} {row['flip_flops']:6d} {len(row['groups_complete']):6d} "
            f"{len(row['groups_incomplete']):7d} {share:>7} {worst:>8} {fill:>12}  {cell}")
    for name, row in summary.items():
        slvt_roles = sorted({regions.NAME.match(cell)["role"] for cell in row["slvt_spares"]})
        say(f"{name}: {len(row['groups_complete']) + len(row['groups_incomplete'])} groups, {row['spare_cells']} spare cells, "
            f"{len(row['slvt_spares'])} SLVT ({' '.join(slvt_roles) or 'none'})")
        for group, reasons in row["groups_incomplete"].items():
            say(f"{name}: incomplete {group}: {'; '.join(reasons)}")
    for group in complete:
        where = regions.region_of(region_list, *group.place)
        if where != group.region:
            say(f"note: {group.name} is placed in {where or 'no region'} at ({group.place[0]:.1f}, {group.place[1]:.1f})")

    # Judge each class, or else each region
    if targets:
        class_rows, failed = judge_classes(targets, measured, region_names)
    else:
        failed = judge_regions(summary)
    if outside:
        cell, x, y = outside[0]
        say(f"FAIL {len(outside)} logic cells lie in no region, the first {clean(cell.name)} at ({x:.2f}, {y:.2f})")
    if misnamed:
        say(f"FAIL {len(misnamed)} spare cells fit no spare_<group>_<role> name of a region, the first "
            f"{clean(misnamed[0].name)}")
    passed = not failed and not outside and not misnamed
    judged = f"{len(targets.classes)} classes" if targets else f"{len(summary)} regions"
    if passed:
        say(f"PASS every one of the {judged}")
    elif failed:
        say(f"FAIL {len(failed)} of {judged} miss: {' '.join(failed)}")
    else:
        say(f"FAIL every {'class' if targets else 'region'} meets the distances, but cells outside the regions or "
            f"misnamed spares remain")

    limits = {"near_um": NEAR, "far_um": FAR, "near_share": NEAR_SHARE, "group_span_um": regions.GROUP_SPAN}
    if targets:
        limits = {"targets": str(targets.path), "near_share": near_share, "group_span_um": regions.GROUP_SPAN}
    result = {
        "def": str(args.def_file),
        "def_md5": md5(args.def_file),
        "base": str(args.base) if args.base else None,
        "limits": limits,
        "status": "PASS" if passed else "FAIL",
        "groups": len(groups),
        "groups_complete": len(complete),
        "regions": summary,
        "outside": [clean(cell.name) for cell, _, _ in outside],
        "misnamed": [clean(cell.name) for cell in misnamed],
    }
    if targets:
        result["classes"] = class_rows
    return result, groups


def judge_regions(summary):
    failed = []
    for name, row in summary.items():
        if not row["logic_cells"]:
            say(f"PASS {name}: no logic cell")
            continue
        worst = "no complete group anywhere" if row["worst_um"] is None else f"worst {row['worst_um']:.2f} um"
        text = f"{name}: {row['share_near']:.1%} of {row['logic_cells']} logic cells within {NEAR:g} um, {worst}"
        if row["pass"]:
            say(f"PASS {text}")
        else:
            failed.append(name)
            where = "" if row["worst_um"] is None else f", at {row['worst_cell']} ({row['worst_cell_master']})"
            say(f"FAIL {text} (at least {NEAR_SHARE:.0%} within {NEAR:g} um and every one within {FAR:g} um){where}")
    return failed


def judge_classes(targets, measured, region_names):
    """Holds the cells of each class, region by region, to the class's limits."""
    rows = {}
    for name, entry in targets.classes.items():
        near, far = entry["near_um"], entry["far_um"]
        rows[name] = {"near_um": near, "far_um": far, "patterns": entry["patterns"], "regions": {}}
        for region in region_names:
            found = [(distance, cell, group) for kind, where, cell, distance, group in measured
                     if kind == name and where == region]
            if not found:
                continue
            distance, cell, group = max(found, key=lambda item: item[0])
            within = sum(1 for item in found if item[0] <= near)
            rows[name]["regions"][region] = {
                "logic_cells": len(found),
                "within_near": within,
                "share_near": round(within / len(found), 5),
                "worst_um": None if distance == float("inf") else round(distance, 3),
                "worst_cell": clean(cell.name),
                "worst_cell_master": cell.master,
                "worst_cell_nearest_group": group,
                "pass": within / len(found) >= targets.near_share and distance <= far,
            }

    # Print the table
    say(f"{'class':8} {'region':8} {'logic':>6} {'near um':>7} {'far um':>6} {'<=near':>7} {'worst um':>8}  worst cell")
    for name, row in rows.items():
        for region, cells in row["regions"].items():
            worst = "none" if cells["worst_um"] is None else f"{cells['worst_um']:.2f}"
            say(f"{name:8} {region:8} {cells['logic_cells']:6d} {row['near_um']:7g} {row['far_um']:6g} "
                f"{cells['share_near']:7.1%} {worst:>8}  {cells['worst_cell']} "
                f"({cells['worst_cell_nearest_group'] or 'no complete group'})")

    # Judge each class over its regions
    failed = []
    for name, row in rows.items():
        count = sum(cells["logic_cells"] for cells in row["regions"].values())
        within = sum(cells["within_near"] for cells in row["regions"].values())
        worst = max(row["regions"].values(), key=lambda cells: float("inf") if cells["worst_um"] is None
                    else cells["worst_um"])
        missed = [region for region, cells in row["regions"].items() if not cells["pass"]]
        row["logic_cells"], row["within_near"], row["missed"], row["pass"] = count, within, missed, not missed
        distance = "no complete group anywhere" if worst["worst_um"] is None else f"worst {worst['worst_um']:.2f} um"
        text = f"{name}: {within / count:.1%} of {count} logic cells within {row['near_um']:g} um, {distance}"
        if not missed:
            say(f"PASS {text}")
            continue
        failed.append(name)
        say(f"FAIL {text} (at least {targets.near_share:.0%} within {row['near_um']:g} um and every one within "
            f"{row['far_um']:g} um in each region), missed in {' '.join(missed)}, at {worst['worst_cell']} "
            f"({worst['worst_cell_master']})")
    return rows, failed


def write_listing(path, result, groups, library):
    lines = []
    for name, row in result["regions"].items():
        members = sorted((group for group in groups.values() if group.region == name), key=lambda group: group.name)
        lines.append(f"region {name}: {len(members)} groups, {row['spare_cells']} spare cells, "
                     f"{len(row['slvt_spares'])} SLVT")
        for group in members:
            state = "complete" if group.complete else "incomplete, " + "; ".join(group.reasons)
            place = f"({group.place[0]:.3f}, {group.place[1]:.3f})" if group.place else "(not placed)"
            lines.append(f"  group {group.name} at {place}: {state}")
            for role, _ in regions.GROUP:
                cell = group.cells.get(role)
                if cell is None:
                    continue
                where = "not placed" if cell.x is None else "{:.3f} {:.3f}".format(*library.centre(cell))
                lines.append(f"    {cell.name:28} {cell.master:22} {threshold(cell.master):5} {where}")
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--layout", required=True, type=Path, help="folder with floorplan.json and floorplan.tcl")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--base", type=Path, help="DEF before the spares, for the fill and decap area removed")
    parser.add_argument("--json", type=Path)
    parser.add_argument("--listing", type=Path, help="groups and spare cells by region")
    parser.add_argument("--drop", metavar="REGION", help="write a copy without the spare cells of REGION, then stop")
    parser.add_argument("--drop-class", metavar="CLASS",
                        help="write a copy without the groups within near_um of a cell of CLASS, then stop")
    parser.add_argument("--copy", type=Path, help="the copy that --drop or --drop-class writes")
    parser.add_argument("--targets", type=Path, help="near_um, far_um and near_share by class of logic cell (JSON)")
    args = parser.parse_args()
    if bool(args.drop or args.drop_class) != bool(args.copy) or (args.drop and args.drop_class):
        parser.error("--drop and --copy go together")
    if args.drop_class and not args.targets:
        parser.error("--drop-class needs --targets")

    try:
        # Read the inputs
        plan = regions.load(args.layout)
        library = Library(args.lef)
        targets = Targets(args.targets) if args.targets else None
        started = time.time()
        say(f"reading {args.def_file}")
        design = Design(args.def_file, nets=True)
        say(f"{len(design.components)} components read in {time.time() - started:.1f} s")

        if args.drop:
            if args.drop not in [name for name, _ in regions.regions(plan)]:
                raise Unreadable(f"no region {args.drop}")
            dropped, emptied = write_without(design, region_spares(design, args.drop), args.copy)
            say(f"wrote {args.copy} without the {len(dropped)} spare cells of {args.drop} and {len(emptied)} nets "
                f"left without pins")
            return 0
        if args.drop_class:
            cells, count = class_spares(design, library, plan, targets, args.drop_class)
            dropped, emptied = write_without(design, cells, args.copy)
            say(f"wrote {args.copy} without the {len(dropped)} spare cells of the {count} groups near "
                f"{args.drop_class} cells and {len(emptied)} nets left without pins")
            return 0

        result, groups = judge(args, design, library, plan, targets)
    except (Unreadable, OSError, ValueError, KeyError) as error:
        say(f"ERROR {error}")
        if args.json:
            args.json.parent.mkdir(parents=True, exist_ok=True)
            args.json.write_text(json.dumps({"def": str(args.def_file), "status": "ERROR", "error": str(error)}) + "\n")
        return 2

    # Write the summary and the listing
    if args.json:
        args.json.parent.mkdir(parents=True, exist_ok=True)
        args.json.write_text(json.dumps(result, indent=1) + "\n")
        say(f"wrote {args.json}")
    if args.listing:
        write_listing(args.listing, result, groups, library)
        say(f"wrote {args.listing}")
    return 0 if result["status"] == "PASS" else 1


if __name__ == "__main__":
    # A crash is a check that could not run, never a miss
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        say("ERROR the check crashed")
        sys.exit(2)
