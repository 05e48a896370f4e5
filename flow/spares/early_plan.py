#!/usr/bin/env python3
"""Early spare group plan"""

import argparse
import hashlib
import heapq
import json
import math
import re
import sys
import time
import traceback
from bisect import bisect_left
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import distance
import regions

GRID = 2.0
GROUP_ROWS = 4
GROUP_GAP = 1.0
BIN = 2.0
AREA_GRID = 4.0
ROW = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;")


class Failure(Exception):
    pass


def say(text):
    print(f"spare plan: {text}", flush=True)


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def read_rows(path):
    """Placement rows by height, each as its spans (x0, x1, orientation, site step), in database units."""
    rows = defaultdict(list)
    with open(path) as stream:
        for line in stream:
            if line.startswith(("COMPONENTS", "PINS", "NETS", "SPECIALNETS")):
                break
            match = ROW.match(line)
            if match:
                x, y, orient, count, step = match.groups()
                x, count, step = int(x), int(count), int(step)
                rows[int(y)].append((x, x + count * step, orient, step))
            elif line.startswith("ROW "):
                raise Failure(f"{path}: unparsed row: {line.strip()[:80]}")
    if not rows:
        raise Failure(f"{path} has no placement rows")
    return rows


class Packer:
    """Places the 13 cells of a group on rows around a centre, without overlap among them."""

    def __init__(self, library, rows, units):
        self.rows = rows
        self.heights = sorted(rows)
        pitches = {upper - lower for lower, upper in zip(self.heights, self.heights[1:])}
        self.pitch = min(pitches)
        self.units = units
        widths = {}
        for role, master in regions.GROUP:
            if master not in library.sizes:
                raise Failure(f"no LEF gives the size of the spare master {master}")
            widths[role] = round(library.sizes[master][0] * units)

        # Widest cells first, each on the emptiest row, then every row in the group's order
        load = [0] * GROUP_ROWS
        chosen = {}
        for role, _ in sorted(regions.GROUP, key=lambda item: -widths[item[0]]):
            row = load.index(min(load))
            chosen[role] = row
            load[row] += widths[role]
        self.lines = [[(role, master, widths[role]) for role, master in regions.GROUP if chosen[role] == row]
                      for row in range(GROUP_ROWS)]

    def place(self, group, centre_x, centre_y):
        """Cells of the group around a centre in um, and their box in um, or None where the rows do not hold them."""
        x = round(centre_x * self.units)
        bottom = round(centre_y * self.units) - GROUP_ROWS * self.pitch // 2
        index = bisect_left(self.heights, bottom - self.pitch // 2)
        if index + GROUP_ROWS > len(self.heights):
            return None
        heights = self.heights[index:index + GROUP_ROWS]
        if heights[-1] - heights[0] != (GROUP_ROWS - 1) * self.pitch:
            return None
        members = []
        left, right = math.inf, -math.inf
        for y, line in zip(heights, self.lines):
            width = sum(item[2] for item in line)
            start = x - width // 2
            span = next((span for span in self.rows[y] if span[0] <= start and start + width <= span[1]), None)
            if span is None:
                return None
            start = span[0] + round((start - span[0]) / span[3]) * span[3]
            if start + width > span[1]:
                start -= span[3]
            left, right = min(left, start), max(right, start + width)
            for role, master, cell_width in line:
                members.append((f"spare_{group}_{role}", master, start, y, span[2]))
                start += cell_width
        box = [left / self.units, heights[0] / self.units, right / self.units,
               (heights[-1] + self.pitch) / self.units]
        return members, box


def overlaps(first, second, gap=0.0):
    return (first[0] < second[2] + gap and second[0] < first[2] + gap
            and first[1] < second[3] + gap and second[1] < first[3] + gap)


def candidate_sites(plan, packer):
    """Every place on the grid where a group fits inside its region, clear of the halos and the sensor."""
    core = plan["core"]
    blocked = regions.blocked(plan)
    region_list = regions.regions(plan)
    sites = []
    for region, box in region_list:
        if region.startswith("chan"):
            points = [(f"{region}_{row}", (box[0] + box[2]) / 2, y)
                      for row, _, _, y in regions.grid([box[0], box[1], box[0] + GRID, box[3]], GRID)]
        elif region == "band":
            points = [(f"band_r{row}c{column:02d}", x, y) for row, column, x, y in regions.grid(box, GRID)]
        else:
            points = [(f"{region}_r{row}c{column}", x, y) for row, column, x, y in regions.grid(box, GRID)]
        for group, x, y in points:
            if not regions.owns(region_list, region, x, y):
                continue
            placed = packer.place(group, x, y)
            if placed is None:
                continue
            members, outline = placed
            inside = all(regions.inside(area, outline[0], outline[1]) and regions.inside(area, outline[2], outline[3])
                         for area in (box, core))
            centre = ((outline[0] + outline[2]) / 2, (outline[1] + outline[3]) / 2)
            if not inside or not regions.owns(region_list, region, *centre):
                continue
            if not any(overlaps(outline, area) for area in blocked):
                sites.append({"group": group, "region": region, "centre": centre, "box": outline, "members": members})
    return sites


def coverage(sites, places, reach):
    """Logic cells within reach of each site's centre, by cell index."""
    bins = defaultdict(list)
    for index, (x, y) in enumerate(places):
        bins[int(x // BIN), int(y // BIN)].append(index)
    longest = max(reach)
    result = []
    for site in sites:
        centre_x, centre_y = site["centre"]
        found = []
        low_x, high_x = int((centre_x - longest) // BIN), int((centre_x + longest) // BIN)
        low_y, high_y = int((centre_y - longest) // BIN), int((centre_y + longest) // BIN)
        for column in range(low_x, high_x + 1):
            gap_x = max(0.0, column * BIN - centre_x, centre_x - (column + 1) * BIN)
            for row in range(low_y, high_y + 1):
                gap_y = max(0.0, row * BIN - centre_y, centre_y - (row + 1) * BIN)
                if gap_x + gap_y > longest:
                    continue
                for index in bins.get((column, row), ()):
                    x, y = places[index]
                    if abs(x - centre_x) + abs(y - centre_y) <= reach[index]:
                        found.append(index)
        result.append(found)
    return result


def cover(sites, covers, kinds):
    """Greedy cover: the site that reaches the most uncovered cells first, until none reaches another. A site whose
    group would touch a chosen group drops out."""
    covered = bytearray(len(kinds))
    heap = [(-len(found), index) for index, found in enumerate(covers) if found]
    heapq.heapify(heap)
    dropped = set()
    chosen = []
    while heap:
        _, index = heapq.heappop(heap)
        if index in dropped:
            continue
        fresh = [cell for cell in covers[index] if not covered[cell]]
        if not fresh:
            continue
        if heap and len(fresh) < -heap[0][0]:
            heapq.heappush(heap, (-len(fresh), index))
            continue
        for cell in fresh:
            covered[cell] = 1
        chosen.append((index, Counter(kinds[cell] for cell in fresh)))
        outline = sites[index]["box"]
        dropped.update(other for other, site in enumerate(sites) if overlaps(outline, site["box"], GROUP_GAP))
    return chosen, covered


def open_area(plan, sites, chosen, reach):
    """Grid points of the regions, clear of the halos and the sensor's clearance, that no chosen group reaches."""
    blocked = regions.blocked(plan)
    centres = [sites[index]["centre"] for index, _ in chosen]
    points = []
    region_list = regions.regions(plan)
    for region, box in region_list:
        for _, _, x, y in regions.grid(box, AREA_GRID):
            if any(regions.inside(area, x, y) for area in blocked) or not regions.owns(region_list, region, x, y):
                continue
            if all(abs(x - centre_x) + abs(y - centre_y) > reach for centre_x, centre_y in centres):
                points.append((x, y))
    return points


def cover_area(sites, chosen, points, reach):
    """Greedy cover of the open points by sites clear of the chosen groups."""
    taken = [sites[index]["box"] for index, _ in chosen]
    free = [index for index, site in enumerate(sites) if not any(overlaps(site["box"], box, GROUP_GAP) for box in taken)]
    reaches = coverage([sites[index] for index in free], points, [reach] * len(points))
    picked, covered = cover([sites[index] for index in free], reaches, ["area"] * len(points))
    return [(free[index], fresh) for index, fresh in picked], covered


def predict(plan, targets, cells, places, kinds, cell_regions, centres):
    """The distance check's verdict by class and region on the planned group centres, before legalisation."""
    result = {}
    for name in targets.classes:
        near, far = targets.limits(name)
        rows = {}
        for index, cell in enumerate(cells):
            if kinds[index] != name:
                continue
            distance_um, group = distance.nearest(centres, *places[index])
            row = rows.setdefault(cell_regions[index], {"logic_cells": 0, "within_near": 0, "worst_um": -1.0})
            row["logic_cells"] += 1
            row["within_near"] += distance_um <= near
            if distance_um > row["worst_um"]:
                row.update(worst_um=distance_um, worst_cell=distance.clean(cell.name), nearest_group=group)
        for row in rows.values():
            row["share_near"] = round(row["within_near"] / row["logic_cells"], 5)
            row["worst_um"] = round(row["worst_um"], 3)
            row["pass"] = row["share_near"] >= targets.near_share and row["worst_um"] <= far
        order = [region for region, _ in regions.regions(plan)] + ["outside"]
        result[name] = {region: rows[region] for region in order if region in rows}
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, type=Path, help="placed DEF")
    parser.add_argument("--layout", required=True, type=Path, help="folder with floorplan.json and floorplan.tcl")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--targets", required=True, type=Path, help="near_um and far_um by class of logic cell")
    parser.add_argument("--out", required=True, type=Path, help="plan in Tcl, with a .json and a .txt beside it")
    args = parser.parse_args()
    started = time.time()

    # Drop the old plan, so that a failed run leaves none behind for the stage
    args.out.unlink(missing_ok=True)

    # Read the inputs
    plan = regions.load(args.layout)
    library = distance.Library(args.lef)
    targets = distance.Targets(args.targets)
    say(f"targets {args.targets}: {targets.describe()}, {targets.near_share:.0%} within near, "
        f"planned {targets.plan_margin:g} um inside near")
    say(f"reading {args.def_file}")
    digest = md5(distance.need(args.def_file, "DEF"))
    design = distance.Design(args.def_file, nets=True)
    rows = read_rows(args.def_file)
    cells = [cell for cell in design.components if distance.is_logic(cell, library)]
    unplaced = [cell for cell in cells if cell.x is None]
    if unplaced:
        raise Failure(f"{len(unplaced)} logic cells are not placed, the first {distance.clean(unplaced[0].name)}")
    if not cells:
        raise Failure(f"{args.def_file} has no logic cell")
    say(f"{len(design.components)} components, {len(cells)} logic cells, {len(rows)} row heights, "
        f"read in {time.time() - started:.1f} s")

    # Class the logic cells
    classes, by_name, by_cone = targets.classify(cells, design.nets, library)
    kinds = [classes[cell.name] for cell in cells]
    places = [library.centre(cell) for cell in cells]
    region_list = regions.regions(plan)
    cell_regions = [regions.region_of(region_list, x, y) or "outside" for x, y in places]
    counts = Counter(kinds)
    found = {name: f"{by_name[name]} by name, {by_cone[name]} in the fan-in cone" for name in targets.classes}
    found[targets.default] = "the rest"
    for name in targets.classes:
        say(f"class {name}: {counts[name]} logic cells, {found[name]}")

    # Find the sites and what each reaches
    packer = Packer(library, rows, design.units)
    sites = candidate_sites(plan, packer)
    if not sites:
        raise Failure("no grid site holds a group")
    say(f"{len(sites)} sites on the {GRID:g} um grid: "
        + ", ".join(f"{region} {count}" for region, count in Counter(site["region"] for site in sites).items()))

    # Reach each cell from plan_margin_um inside its near distance, because the detailed placement still moves the
    # groups
    reach = [targets.limits(kind)[0] - targets.plan_margin for kind in kinds]
    covers = coverage(sites, places, reach)
    say(f"site reach measured in {time.time() - started:.1f} s")

    # Choose the groups
    chosen, covered = cover(sites, covers, kinds)

    # Reach every open point of the regions within the least far distance as well, twice the margin inside it,
    # because the clock tree and the repairs put cells of any class where none stood at placement
    area_reach = min(targets.limits(name)[1] for name in targets.classes) - 2 * targets.plan_margin
    points = open_area(plan, sites, chosen, area_reach)
    extra, area_covered = cover_area(sites, chosen, points, area_reach)
    chosen += extra
    say(f"{len(points)} open points on the {AREA_GRID:g} um grid beyond {area_reach:g} um of a group, "
        f"{len(extra)} groups added for them, {len(points) - sum(area_covered)} left open")
    groups = []
    for index, fresh in chosen:
        site = sites[index]
        groups.append({"group": site["group"], "region": site["region"], "class": fresh.most_common(1)[0][0],
                       "centre": [round(value, 3) for value in site["centre"]], "covers": sum(fresh.values()),
                       "members": site["members"]})
    groups.sort(key=lambda group: (group["region"] != "band", group["region"], group["group"]))
    missed = Counter(kind for kind, done in zip(kinds, covered) if not done)
    say(f"{len(groups)} groups chosen in {time.time() - started:.1f} s, "
        f"{sum(missed.values())} logic cells left uncovered")

    # Predict the distance check
    centres = [(group["centre"][0], group["centre"][1], group["group"]) for group in groups]
    predicted = predict(plan, targets, cells, places, kinds, cell_regions, centres)

    # Summarise
    spares = len(groups) * len(regions.GROUP)
    slvt = len(groups) * sum(1 for _, master in regions.GROUP if distance.threshold(master) == "SLVT")
    lines = [f"placed DEF {args.def_file} md5 {digest}",
             f"targets {args.targets}: {targets.describe()}, {targets.near_share:.0%} within near, "
             f"planned {targets.plan_margin:g} um inside near",
             f"groups {len(groups)}, spare cells {spares} ({slvt} SLVT), tie nets {len(groups)}"]
    by_region = defaultdict(Counter)
    for group in groups:
        by_region[group["region"]][group["class"]] += 1
    for region, _ in region_list:
        count = sum(by_region[region].values())
        split = ", ".join(f"{name} {by_region[region][name]}" for name in list(targets.classes) + ["area"]
                          if by_region[region][name])
        lines.append(f"region {region}: {count} groups, {count * len(regions.GROUP)} cells ({split or 'none'})")
    failed = []
    for name in targets.classes:
        near, far = targets.limits(name)
        rows_of = predicted[name]
        within = sum(row["within_near"] for row in rows_of.values())
        worst = max((row["worst_um"] for row in rows_of.values()), default=0.0)
        groups_of = sum(1 for group in groups if group["class"] == name)
        lines.append(f"class {name}: {groups_of} groups, {counts[name]} logic cells ({found[name]}), "
                     f"{within / max(counts[name], 1):.1%} within {near:g} um, worst {worst:.2f} um, "
                     f"{missed[name]} left uncovered")
        for region, row in rows_of.items():
            lines.append(f"  {region}: {row['logic_cells']} logic cells, {row['share_near']:.1%} within {near:g} um, "
                         f"worst {row['worst_um']:.2f} um at {row['worst_cell']} ({row['nearest_group']})")
            if not row["pass"]:
                failed.append(f"{name} in {region}")
    for line in lines:
        say(line)
    summary = {"def": str(args.def_file), "def_md5": digest, "targets": str(args.targets),
               "limits": {name: dict(zip(("near_um", "far_um"), targets.limits(name))) for name in targets.classes},
               "near_share": targets.near_share, "plan_margin_um": targets.plan_margin, "grid_um": GRID,
               "sites": len(sites), "logic_cells": dict(counts), "classed_by_name": dict(by_name),
               "classed_by_cone": dict(by_cone), "left_uncovered": dict(missed), "predicted": predicted,
               "groups": [{key: value for key, value in group.items() if key != "members"} for group in groups],
               "summary": lines}
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.with_suffix(".json").write_text(json.dumps(summary, indent=1) + "\n")
    args.out.with_suffix(".txt").write_text("\n".join(lines) + "\n")
    if failed:
        raise Failure(f"the groups leave {', '.join(failed)} short of the targets, so no plan is written")

    # Write the plan
    with open(args.out, "w") as stream:
        stream.write("# Generated by flow/spares/early_plan.py from the placed DEF; do not edit\n")
        stream.write(f"set spare_base_md5 {digest}\n")
        stream.write("set spare_cells {\n")
        for group in groups:
            for name, master, x, y, orient in group["members"]:
                stream.write(f"  {{{name} {master} {x} {y} {orient} {group['group']}}}\n")
        stream.write("}\nset spare_tie_nets {\n")
        for group in groups:
            stream.write(f"  {regions.tie_net(group['group'])}\n")
        stream.write("}\n")
    say(f"wrote {args.out} in {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    # A crash or an unreadable input leaves no plan
    try:
        sys.exit(main())
    except (Failure, distance.Unreadable, OSError, ValueError, KeyError) as error:
        say(f"FAIL {error}")
        sys.exit(1)
    except Exception:
        traceback.print_exc()
        say("FAIL the plan crashed")
        sys.exit(1)
