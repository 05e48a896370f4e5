#!/usr/bin/env python3
"""Spare cell placement plan"""

import argparse
import hashlib
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import def_file
import regions

CLOCK_CELL = re.compile(r"^(clkbuf|clock_|memory_clock|cts)")
CLOCK_CLEARANCE = 2.0
MAX_SHIFT = 20.0
SEARCH_RADIUS = {"band": 6, "sensor": 6, "chan": 1}
USAGE_BIN = 2.0
M2_TRACKS = (45, 81, 117, 153, 189, 225)
M2_LANDING = 14 + 18
M2_SHAPE = re.compile(r"M2 \( (\S+) (\S+) \) ?(.*)")
M1_VIA = re.compile(r"M1 \( (\S+) (\S+) \) VIA12")
ROUTE = re.compile(r"(M2|M3) (.*)")
POINT = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")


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
    try:
        for cell in def_file.components(path):
            if cell.status not in ("PLACED", "FIXED"):
                fail(f"component {cell.name} is not placed")
            cells.append((cell.name.replace("\\", ""), cell.master, cell.x / units, cell.y / units, cell.orient))
    except def_file.DefError as error:
        fail(str(error))
    if not cells:
        fail(f"{path} has no components")
    return cells


def net_wiring(path):
    try:
        yield from def_file.net_wiring(path)
    except def_file.DefError as error:
        fail(str(error))


def wire_usage(path, units):
    """Length of M2 and M3 wire in each bin of the base layout, in um."""
    usage = defaultdict(float)
    size = round(USAGE_BIN * units)
    for _, elements in net_wiring(path):
        for element in elements:
            match = ROUTE.match(element)
            if not match:
                continue
            previous = None
            for x, y in POINT.findall(match.group(2)):
                if previous is None:
                    previous = (int(x), int(y))
                    continue
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                (x0, x1), (y0, y1) = sorted((previous[0], x)), sorted((previous[1], y))
                if y0 == y1:
                    for column in range(x0 // size, x1 // size + 1):
                        usage[column, y0 // size] += max(0, min(x1, (column + 1) * size) - max(x0, column * size)) / units
                else:
                    for row in range(y0 // size, y1 // size + 1):
                        usage[x0 // size, row] += max(0, min(y1, (row + 1) * size) - max(y0, row * size)) / units
                previous = (x, y)
    if not usage:
        fail(f"{path} has no M2 or M3 wiring")
    return usage


def on_track(y):
    return y % 270 in M2_TRACKS


def lef_pins(paths, masters):
    """M1 shapes of the pins that a tie net reaches, and all M2 shapes, of the spare masters, in database units from
    the cell's origin."""
    pins = defaultdict(dict)
    metal2 = defaultdict(list)
    for path in paths:
        macro = pin = layer = None
        tied = False
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1] if words[1] in masters else None
                pin = None
            elif not macro:
                continue
            elif words[:1] in (["PIN"], ["OBS"]):
                pin = words[1] if words[0] == "PIN" else "OBS"
                tied = False
            elif words[:1] == ["DIRECTION"]:
                tied = words[1] == "INPUT" or macro.startswith("TIELO")
            elif words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
                pin = None
            elif words[:1] == ["LAYER"]:
                layer = words[1]
            elif pin and words[:1] == ["RECT"]:
                box = [round(float(value) * 1000) for value in words[1:5]]
                if layer == "M2":
                    metal2[macro].append(box)
                elif layer == "M1" and tied and pin != "OBS":
                    pins[macro].setdefault(pin, []).append(box)
            elif words == ["END", macro]:
                macro = None
    return pins, metal2


def m2_tracks(path, windows, units):
    """Held M2 metal, by track, inside the windows where spares may go."""
    tracks = defaultdict(list)

    def keep(x0, x1, y):
        return any(box[0] <= x1 and x0 <= box[2] and box[1] <= y <= box[3] for box in windows)

    for _, elements in net_wiring(path):
        for text in elements:
            match = M2_SHAPE.match(text)
            if match:
                x, y = int(match.group(1)), int(match.group(2))
                rest = match.group(3)
                end = POINT.match(rest)
                rect = re.match(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", rest)
                if end:
                    x2 = x if end.group(1) == "*" else int(end.group(1))
                    y2 = y if end.group(2) == "*" else int(end.group(2))
                    if y2 == y:
                        spans = [(min(x, x2) - 9, max(x, x2) + 9, y)]
                    else:
                        spans = [(x - 9, x + 9, track) for track in range(min(y, y2) - 27, max(y, y2) + 28) if on_track(track)]
                elif rect:
                    dx1, dy1, dx2, dy2 = map(int, rect.groups())
                    spans = [(x + dx1, x + dx2, track) for track in range(y + dy1 - 18, y + dy2 + 19) if on_track(track)]
                    spans = spans or [(x + dx1, x + dx2, y)]
                else:
                    spans = [(x - 14, x + 14, y)]
                for x0, x1, track in spans:
                    if keep(x0 / units, x1 / units, track / units):
                        tracks[track].append((x0, x1))
                continue
            match = M1_VIA.match(text)
            if match:
                x, y = int(match.group(1)), int(match.group(2))
                if keep(x / units - 0.02, x / units + 0.02, y / units):
                    tracks[y].append((x - 14, x + 14))
    return tracks


def pins_open(tracks, pins, metal2, master, x, y, orient, height):
    """Whether a cell placed here leaves every held M2 wire clear and has a free M2 track over each tied pin."""
    for x0, y0, x1, y1 in metal2[master]:
        if orient in ("FS", "S"):
            y0, y1 = height - y1, height - y0
        for track in range(y + y0 - 18, y + y1 + 19):
            if on_track(track) and any(end >= x + x0 - 18 and start <= x + x1 + 18 for start, end in tracks.get(track, ())):
                return False
    for shapes in pins[master].values():
        reachable = False
        for x0, y0, x1, y1 in shapes:
            if x1 - x0 > 20:
                continue
            if orient in ("FS", "S"):
                y0, y1 = height - y1, height - y0
            centre = x + (x0 + x1) // 2
            for track in range(y + y0, y + y1 + 1):
                if on_track(track) and all(end < centre - M2_LANDING or start > centre + M2_LANDING for start, end in tracks.get(track, ())):
                    reachable = True
                    break
            if reachable:
                break
        if not reachable:
            return False
    return True


def crowding(usage, members, sizes):
    """Wire on M2 and M3 around a group's cells, where its tie net must find tracks."""
    total = 0.0
    for _, master, x, y, _ in members:
        column = int((x + sizes[master][0] / 2) // USAGE_BIN)
        row = int(y // USAGE_BIN)
        total += sum(usage.get((column + i, row + j), 0.0) for i in (-1, 0, 1) for j in (-1, 0, 1))
    return total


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

    # Place each group in the least crowded window near its target, or the nearest window that holds it, with a free
    # M2 track over every pin that its tie net reaches, since the router may move no held wire to make room
    usage = wire_usage(args.def_path, units)
    reach = MAX_SHIFT + regions.GROUP_SPAN
    windows = [[x - reach, y - reach, x + reach, y + reach] for _, _, x, y in regions.targets(plan)]
    tracks = m2_tracks(args.def_path, windows, units)
    pins, metal2 = lef_pins(args.lef, {master for _, master in regions.GROUP})
    for _, master in regions.GROUP:
        if not pins[master]:
            fail(f"no tied pin of {master} in the LEFs")
    height = round(row_height * units)

    def access(master, x, y, orient):
        return pins_open(tracks, pins, metal2, master, round(x * units), round(y * units), orient, height)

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
        radius = SEARCH_RADIUS["chan" if region.startswith("chan") else region]
        best = None
        for dx, dy in offsets:
            if best and abs(dx) + abs(dy) > radius:
                break
            trial = try_group(rows, sizes, group, target_x + dx, target_y + dy, half, row_height, site, False, access)
            if trial:
                cost = crowding(usage, trial[0], sizes)
                if best is None or cost < best[0] - 1e-6:
                    best = (cost, dx, dy)
        if best is None:
            fail(f"group {group} finds no window within {MAX_SHIFT} um of ({target_x:.1f}, {target_y:.1f})")
        cost, dx, dy = best
        members, taken = try_group(rows, sizes, group, target_x + dx, target_y + dy, half, row_height, site, True, access)
        for name, master, x, y, orient in members:
            placed.append((name, master, x, y, orient, group, region))
        for filler in taken:
            removed[filler[2]] = filler
        xs = [x for _, _, x, _, _ in members] + [x + sizes[m][0] for _, m, x, _, _ in members]
        ys = [y for _, _, _, y, _ in members]
        groups.append({"group": group, "region": region, "target": [round(target_x, 3), round(target_y, 3)],
                       "shift": [dx, dy], "crowding": round(cost, 1), "span": [round(max(xs) - min(xs), 3), round(max(ys) - min(ys) + row_height, 3)]})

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
    lines.append(f"groups moved off their target to less crowded M2 and M3: {len(shifted)}")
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


def try_group(rows, sizes, group, centre_x, centre_y, half, row_height, site, commit, access):
    """Place one group's cells in free spans of the window, nearest the centre first, where every pin that the tie
    net must reach has a free M2 track, and keep them on commit."""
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
            first = span[0] + math.ceil((low - span[0]) / site - 1e-9) * site
            last = span[0] + math.floor((high - span[0]) / site + 1e-9) * site
            if last < first - 1e-9:
                continue
            steps = round((last - first) / site)
            nearest = min(max(round((centre_x - width / 2 - first) / site), 0), steps)
            order = sorted(range(steps + 1), key=lambda step: abs(step - nearest))
            for step in order:
                x = first + step * site
                distance = abs(x + width / 2 - centre_x) + abs(y + row_height / 2 - centre_y)
                if best is not None and distance >= best[0]:
                    break
                if access(master, x, y, span[2]):
                    best = (distance, x, y, span)
                    break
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
    if not commit:
        for y, spans in saved.items():
            rows.spans[y] = spans
    return members, taken


if __name__ == "__main__":
    main()
