#!/usr/bin/env python3
"""Spare cell placement plan"""

import argparse
import hashlib
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import regions

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;")
CLOCK_CELL = re.compile(r"^(clkbuf|clock_|memory_clock|cts)")
CLOCK_CLEARANCE = 2.0
MAX_SHIFT = 20.0


def fail(text):
    print(f"spare plan: FAIL {text}")
    sys.exit(1)


def lef_sizes(paths):
    sizes = {}
    site = None
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
                macro = None
            elif words[:1] == ["SITE"] and site is None and len(words) == 2:
                site = words[1]
    return sizes


def read_components(path, units):
    cells = []
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside or not line.strip().startswith("- "):
                continue
            match = COMPONENT.match(line)
            if not match:
                fail(f"unparsed component line: {line.strip()}")
            name, master, x, y, orient = match.groups()
            cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    if not cells:
        fail(f"{path} has no components")
    return cells


class Rows:
    """Free spans made of filler and decap cells, by row."""

    def __init__(self, fillers, sizes, forbidden):
        self.spans = defaultdict(list)
        by_row = defaultdict(list)
        for name, master, x, y, orient in fillers:
            width = sizes[master][0]
            by_row[y].append((x, x + width, name, master, orient))
        for y, items in by_row.items():
            items.sort()
            run = []
            for item in items + [None]:
                if item and run and abs(item[0] - run[-1][1]) < 1e-6:
                    run.append(item)
                    continue
                if run:
                    self.add_run(y, run, forbidden)
                run = [item] if item else []

    def add_run(self, y, run, forbidden):
        # Split a run around fillers that a spare may not take
        kept = []
        for item in run + [None]:
            if item and not forbidden(item[0], item[1], y):
                kept.append(item)
                continue
            if kept:
                self.spans[y].append([kept[0][0], kept[-1][1], kept[0][4], kept])
            kept = []

    def near(self, x0, x1, y0, y1):
        for y, spans in self.spans.items():
            if y0 <= y <= y1:
                for span in spans:
                    if span[1] > x0 and span[0] < x1:
                        yield y, span


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--md5", required=True, help="md5 that the base DEF must have")
    parser.add_argument("--out", required=True, help="plan in Tcl, with a .json and a .txt beside it")
    args = parser.parse_args()

    # Check the base
    digest = hashlib.md5(Path(args.def_path).read_bytes()).hexdigest()
    if digest != args.md5:
        fail(f"{args.def_path} has md5 {digest}, not {args.md5}")
    print(f"spare plan: base {args.def_path} md5 {digest}")

    plan = regions.load(args.layout)
    sizes = lef_sizes(args.lef)
    units = 1000
    cells = read_components(args.def_path, units)
    missing = sorted({master for _, master, *_ in cells if master not in sizes and not master.startswith(("fakeram", "pvt"))})
    if missing:
        fail(f"no LEF size for {missing[:5]}")
    for role, master in regions.GROUP:
        if master not in sizes:
            fail(f"no LEF size for the spare master {master}")
    row_height = sizes[regions.GROUP[0][1]][1]
    site = 0.054

    # Keep spares out of halos, the sensor clearance and the clock buffers' surroundings
    blocked = regions.blocked(plan)
    clock_cells = defaultdict(list)
    for name, master, x, y, orient in cells:
        if CLOCK_CELL.match(name) or master.startswith("ICG"):
            clock_cells[round(y / row_height)].append((x, x + sizes[master][0]))

    def forbidden(x0, x1, y):
        for box in blocked:
            if x1 > box[0] and x0 < box[2] and y + row_height > box[1] and y < box[3]:
                return True
        row = round(y / row_height)
        for near_row in (row - 1, row, row + 1):
            for start, end in clock_cells.get(near_row, []):
                if x1 > start - CLOCK_CLEARANCE and x0 < end + CLOCK_CLEARANCE:
                    return True
        return False

    fillers = [cell for cell in cells if cell[0].startswith("FILLER_")]
    rows = Rows(fillers, sizes, forbidden)
    print(f"spare plan: {len(cells)} components, {len(fillers)} fillers and decaps, "
          f"{sum(len(spans) for spans in rows.spans.values())} free spans")

    # Place each group in the window around its target, or the nearest window that holds it
    half = regions.GROUP_SPAN / 2
    placed = []
    removed = {}
    groups = []
    for group, region, target_x, target_y in regions.targets(plan):
        offsets = []
        steps = int(MAX_SHIFT)
        for distance in range(steps + 1):
            for dx in range(-distance, distance + 1):
                dy = distance - abs(dx)
                for offset in {(dx, dy), (dx, -dy)}:
                    if region.startswith("chan") and offset[0] != 0:
                        continue
                    offsets.append(offset)
        for dx, dy in offsets:
            centre_x, centre_y = target_x + dx, target_y + dy
            trial = try_group(rows, sizes, group, centre_x, centre_y, half, row_height, site)
            if trial:
                break
        else:
            fail(f"group {group} finds no window within {MAX_SHIFT} um of ({target_x:.1f}, {target_y:.1f})")
        members, taken = trial
        for name, master, x, y, orient in members:
            placed.append((name, master, x, y, orient, group, region))
        for filler in taken:
            removed[filler[2]] = filler
        xs = [x for _, _, x, _, _ in members] + [x + sizes[m][0] for _, m, x, _, _ in members]
        ys = [y for _, _, _, y, _ in members]
        groups.append({"group": group, "region": region, "target": [round(target_x, 3), round(target_y, 3)],
                       "shift": [dx, dy], "span": [round(max(xs) - min(xs), 3), round(max(ys) - min(ys) + row_height, 3)]})

    # Summarise
    per_region = Counter(group["region"] for group in groups)
    slvt = sum(1 for cell in placed if cell[1].endswith("_SL"))
    removed_area = Counter()
    for _, _, name, master, _ in removed.values():
        kind = "decap" if master.startswith("DECAP") else "filler"
        removed_area[kind] += sizes[master][0] * sizes[master][1]
    shifted = [group for group in groups if group["shift"] != [0, 0]]
    lines = [f"base {args.def_path} md5 {digest}",
             f"groups {len(groups)}, spare cells {len(placed)} ({slvt} SLVT), tie nets {len(groups)}"]
    for region in sorted(per_region, key=lambda name: (name != "band", name)):
        lines.append(f"region {region}: {per_region[region]} groups, {per_region[region] * len(regions.GROUP)} cells")
    lines.append(f"fillers and decaps taken out: {len(removed)}, decap area {removed_area['decap']:.3f} um2, "
                 f"filler area {removed_area['filler']:.3f} um2")
    lines.append(f"groups moved off their target: {len(shifted)}")
    for group in shifted:
        lines.append(f"  {group['group']} by {group['shift'][0]} {group['shift'][1]} um")
    for line in lines:
        print(f"spare plan: {line}")

    # Write the plan
    out = Path(args.out)
    with open(out, "w") as stream:
        stream.write("# Generated by flow/spares/plan.py from the base DEF; do not edit\n")
        stream.write(f"set spare_base_md5 {digest}\n")
        stream.write("set spare_cells {\n")
        for name, master, x, y, orient, group, region in placed:
            stream.write(f"  {{{name} {master} {round(x * units)} {round(y * units)} {orient} {group}}}\n")
        stream.write("}\nset spare_fillers {\n")
        for x, _, name, master, _ in sorted(removed.values(), key=lambda item: item[2]):
            stream.write(f"  {{{name} {master}}}\n")
        stream.write("}\nset spare_tie_nets {\n")
        for group in groups:
            stream.write(f"  {regions.tie_net(group['group'])}\n")
        stream.write("}\n")
    out.with_suffix(".json").write_text(json.dumps({"base_md5": digest, "groups": groups, "summary": lines}, indent=1) + "\n")
    out.with_suffix(".txt").write_text("\n".join(lines) + "\n")
    print(f"spare plan: wrote {out}")


def try_group(rows, sizes, group, centre_x, centre_y, half, row_height, site):
    """Place one group's cells in free spans of the window, nearest the centre first."""
    window = (centre_x - half, centre_x + half, centre_y - half, centre_y + half - row_height)
    saved = {}
    members = []
    taken = []
    for role, master in regions.GROUP:
        width = sizes[master][0]
        best = None
        for y, span in rows.near(window[0], window[1], window[2], window[3]):
            low = max(span[0], window[0])
            high = min(span[1], window[1]) - width
            if high < low - 1e-9:
                continue
            x = min(max(centre_x - width / 2, low), high)
            x = span[0] + round((x - span[0]) / site) * site
            if x < low - 1e-9:
                x += site
            if x > high + 1e-9 or x + width > span[1] + 1e-9:
                continue
            distance = abs(x + width / 2 - centre_x) + abs(y + row_height / 2 - centre_y)
            if best is None or distance < best[0]:
                best = (distance, x, y, span)
        if best is None:
            for y, spans in saved.items():
                rows.spans[y] = spans
            return None
        _, x, y, span = best
        if y not in saved:
            saved[y] = [list(item) for item in rows.spans[y]]
        for filler in span[3]:
            if filler[1] > x + 1e-9 and filler[0] < x + width - 1e-9:
                taken.append(filler)
        rows.spans[y].remove(span)
        if x - span[0] > 1e-9:
            rows.spans[y].append([span[0], x, span[2], [f for f in span[3] if f[0] < x - 1e-9]])
        if span[1] - (x + width) > 1e-9:
            rows.spans[y].append([x + width, span[1], span[2], [f for f in span[3] if f[1] > x + width + 1e-9]])
        members.append((f"spare_{group}_{role}", master, x, y, span[2]))
    return members, taken


if __name__ == "__main__":
    main()
