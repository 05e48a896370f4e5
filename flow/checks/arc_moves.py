#!/usr/bin/env python3
# Timing model moves between two releases

import argparse
import json
import math
import re
import sys
from pathlib import Path

from views_diff import ViewError, braced, interpolate, numbers, templates

CORNERS = ("slow", "typical", "fast")
TOP = "galax_harq"
TIE_NETS = re.compile(r"^spare_\w+_low$")
SPARE_CELLS = re.compile(r"^spare_\w+$")

# Path report rows: cap (driver rows only), slew, delay, time, edge, pin, cell or direction
ROW = re.compile(r"^\s*(?:(-?\d+\.\d+)\s+)?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\((.+)\)$")
NET = re.compile(r"^\s+(\S+) \(net\)$")
TERM = re.compile(r"^\s*(?:(-?\d+\.\d+)\s+)?(-?\d+\.\d+)\s+(clock \S+ \((?:rise|fall) edge\)|clock source latency|"
                  r"clock network delay \(\w+\)|data arrival time|data required time|clock uncertainty|"
                  r"clock reconvergence pessimism|(?:input|output) external delay|library (?:setup|hold) time|"
                  r"slack \((?:MET|VIOLATED)\))$")
HEADER = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type|Corner): |"
                    r"^\s+\((rising|falling|input port|output port)|"
                    r"^\s+Cap\s+Slew\s+Delay\s+Time\s+Description$|^-+$|^\s*$")


class MoveError(Exception):
    pass


def say(text):
    print(f"arc moves: {text}", flush=True)


def read_text(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise MoveError(f"missing or empty file {path}")
    return path.read_text()


# Timing models

def timing_groups(path):
    """Every table of a timing model by pin, related pin, timing type, side and table name.

    The model writes each output arc twice, the early times in a group with an sdf_cond and the late ones without.
    """
    text = read_text(path)
    shapes = templates(text)
    tables = {}
    for pin_match in re.finditer(r"\n\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text):
        pin = pin_match.group(1)
        body = braced(text, pin_match.end())
        for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", body):
            group = braced(body, timing.end())
            related = re.search(r"related_pin\s*:\s*\"?([^\";]+)\"?", group)
            kind = re.search(r"timing_type\s*:\s*\"?(\w+)", group)
            side = "early" if re.search(r"\bsdf_cond\s*:", group) else "late"
            for table in re.finditer(r"(\w+)\s*\(\s*(\w*)\s*\)\s*\{", group):
                table_body = braced(group, table.end())
                values = re.search(r"values\s*\((.*?)\)\s*;", table_body, re.S)
                if not values:
                    continue
                if table.group(2) not in shapes and table.group(2) != "scalar":
                    raise MoveError(f"{path}: table {table.group(1)} of {pin} uses unknown template {table.group(2)}")
                index_1, index_2 = shapes.get(table.group(2), ([0.0], None))
                flat = numbers(values.group(1))
                if len(flat) != len(index_1) * (len(index_2) if index_2 else 1):
                    raise MoveError(f"{path}: table {table.group(1)} of {pin} has {len(flat)} values for its "
                                    f"breakpoints")
                key = (pin, related.group(1) if related else "", kind.group(1) if kind else "combinational", side,
                       table.group(1))
                if key in tables:
                    raise MoveError(f"{path}: table {key} stands twice")
                tables[key] = (index_1, index_2, flat)
    if not tables:
        raise MoveError(f"{path}: no timing tables")
    return tables


def table_moves(old, new):
    """Signed moves of a table (new less old) on the union of both tables' breakpoints inside both ranges, and the
    largest move on the breakpoints that both tables have."""
    (old_1, old_2, old_values), (new_1, new_2, new_values) = old, new
    if (old_2 is None) != (new_2 is None):
        raise MoveError("tables of different dimension")

    def union(first, second):
        low, high = max(first[0], second[0]), min(first[-1], second[-1])
        return sorted(value for value in set(first) | set(second) if low <= value <= high)

    points_1 = union(old_1, new_1)
    points_2 = union(old_2, new_2) if old_2 else [0.0]
    moves = {(x, y): interpolate(new_1, new_2, new_values, x, y) - interpolate(old_1, old_2, old_values, x, y)
             for x in points_1 for y in points_2}
    common = [move for (x, y), move in moves.items()
              if x in old_1 and x in new_1 and (old_2 is None or (y in old_2 and y in new_2))]
    return {"largest": max(moves.values(), key=abs), "low": min(moves.values()), "high": max(moves.values()),
            "common": max(common, key=abs) if common else math.nan,
            "resampled": old_1 != new_1 or old_2 != new_2}


def compare_models(base_path, new_path):
    base, new = timing_groups(base_path), timing_groups(new_path)
    if set(base) != set(new):
        difference = sorted(set(base) ^ set(new))
        raise MoveError(f"{base_path} and {new_path} have other tables, e.g. {difference[:3]}")
    return {key: table_moves(base[key], new[key]) for key in sorted(base)}


def path_query(pin, kind, side):
    """The report_checks options that find the path behind an arc."""
    if kind in ("rising_edge", "falling_edge", "combinational"):
        return "-to", "max" if side == "late" else "min"
    if kind.startswith("setup_"):
        return "-from", "max"
    if kind.startswith("hold_"):
        return "-from", "min"
    raise MoveError(f"no path is known for a {kind} arc of {pin}")


def arcs(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    rows = []
    for corner in CORNERS:
        moves = compare_models(Path(arguments.base) / f"{TOP}_{corner}.lib",
                               Path(arguments.new) / f"{TOP}_{corner}.lib")
        moved = [(key, move) for key, move in moves.items() if abs(move["largest"]) > arguments.limit]
        resampled = sum(move["resampled"] for move in moves.values())
        say(f"{corner}: {len(moved)} of {len(moves)} tables move by more than {arguments.limit} ps, "
            f"{resampled} tables have other breakpoints")
        for key, move in moved:
            rows.append((corner, key, move))

    # List the tables that move, and once each the path to time behind them
    queries = {}
    with open(out / "arcs.tsv", "w") as handle:
        handle.write("corner\tpin\trelated_pin\ttiming_type\tside\ttable\tlargest_ps\tlow_ps\thigh_ps\t"
                     "common_breakpoints_ps\tbreakpoints\n")
        for corner, (pin, related, kind, side, table), move in rows:
            handle.write(f"{corner}\t{pin}\t{related}\t{kind}\t{side}\t{table}\t{move['largest']:.3f}\t"
                         f"{move['low']:.3f}\t{move['high']:.3f}\t{move['common']:.3f}\t"
                         f"{'other' if move['resampled'] else 'same'}\n")
            queries.setdefault((pin, kind, side), path_query(pin, kind, side))
    with open(out / "paths.tsv", "w") as handle:
        for (pin, kind, side), (option, delay) in sorted(queries.items()):
            handle.write(f"{pin}\t{kind}\t{side}\t{option}\t{delay}\n")
    say(f"wrote {len(rows)} tables to {out / 'arcs.tsv'} and {len(queries)} paths to {out / 'paths.tsv'}")
    if not rows:
        raise MoveError(f"no table moves by more than {arguments.limit} ps, so there is no path to time")


# Path reports

def read_paths(path):
    """Arrival rows and nets of every path in a report, by reading and pin."""
    text = read_text(path)
    if not text.rstrip().endswith("arc moves: end"):
        raise MoveError(f"{path} stops before its end line")
    paths = {}
    current = None
    state = None
    for number, line in enumerate(text.splitlines(), 1):
        place = f"{path}, line {number}"
        heading = re.match(r"^arc moves: path (\S+) (\S+)$", line)
        if heading:
            current = paths.setdefault(heading.group(1), {}).setdefault(heading.group(2), {"rows": [], "nets": []})
            state = "arrival"
            continue
        if line == "arc moves: end":
            break
        if current is None or HEADER.match(line):
            continue
        if NET.match(line):
            if state == "arrival":
                current["nets"].append(NET.match(line).group(1))
            continue
        row = ROW.match(line)
        if row:
            if state == "arrival":
                cap, slew, delay, time, edge, pin, cell = row.groups()
                current["rows"].append({"pin": pin, "edge": edge, "cell": cell, "delay": float(delay),
                                        "time": float(time), "cap": float(cap) if cap else None, "slew": float(slew)})
            continue
        term = TERM.match(line)
        if not term:
            raise MoveError(f"{place}: unparsed line: {line.strip()}")
        if term.group(3) == "data arrival time" and state == "arrival":
            current["arrival"] = float(term.group(2))
            state = "required"
        elif term.group(3).startswith("slack"):
            current["slack"] = float(term.group(1) or term.group(2))
            state = None
    for reading, pins in paths.items():
        for pin, found in pins.items():
            if "arrival" not in found or "slack" not in found or not found["rows"]:
                raise MoveError(f"{path}: path {reading} {pin} is incomplete")
    return paths


# Parasitics

def spef_sections(path):
    """Name map and each net's section, as text, by net name."""
    text = read_text(path)
    start, end = text.find("*NAME_MAP"), text.find("*PORTS")
    if start < 0:
        raise MoveError(f"{path}: no *NAME_MAP")
    name_map = text[start:end if end > 0 else None]
    names = {f"*{key}": name.replace("\\", "") for key, name in re.findall(r"^\*(\d+)\s+(\S+)$", name_map, re.M)}
    sections = {}
    for match in re.finditer(r"^\*D_NET\s+(\S+)\s+\S+\n.*?^\*END\n", text, re.M | re.S):
        sections[names.get(match.group(1), match.group(1).replace("\\", ""))] = (match.start(), match.end())
    if not sections:
        raise MoveError(f"{path}: no *D_NET")
    return text, names, sections


def net_capacitance(text, names, span):
    """Total, ground and coupling capacitance of a net in fF, with its coupling by other net."""
    section = text[span[0]:span[1]]
    total = float(section.split(None, 3)[2]) * 1000
    caps = section[section.find("*CAP"):section.find("*RES") if "*RES" in section else None]
    ground = 0.0
    nodes = {}
    coupling = {}

    def node(token):
        base, _, rest = token.partition(":")
        return f"{names.get(base, base)}:{rest}"

    for line in caps.splitlines()[1:]:
        fields = line.split()
        if len(fields) == 3:
            ground += float(fields[2]) * 1000
            nodes[node(fields[1])] = float(fields[2]) * 1000
        elif len(fields) == 4:
            other = names.get(fields[2].split(":")[0], fields[2].split(":")[0])
            coupling[other] = coupling.get(other, 0.0) + float(fields[3]) * 1000
        elif fields:
            raise MoveError(f"unparsed capacitance line: {line.strip()}")
    return {"total": total, "ground": ground, "coupling": sum(coupling.values()), "by_net": coupling, "nodes": nodes}


def spef_subset(arguments):
    """Copy a SPEF file without other nets' couplings to the named nets, and without the named nets' own sections
    unless they are to be kept."""
    drop = set(read_text(arguments.drop).split())
    text, names, sections = spef_sections(arguments.spef)
    missing = drop - set(sections)
    if missing:
        raise MoveError(f"{arguments.spef} has no section for {len(missing)} nets to drop, e.g. {sorted(missing)[:3]}")
    dropped_ids = {key for key, name in names.items() if name in drop} | drop
    couplings = 0
    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with open(out, "w") as handle:
        position = 0
        for name, (start, end) in sorted(sections.items(), key=lambda item: item[1][0]):
            handle.write(text[position:start])
            position = end
            if name in drop and not arguments.keep_sections:
                continue
            kept = []
            removed = 0.0
            part = None
            for line in text[start:end].splitlines(keepends=True):
                fields = line.split()
                if line.startswith("*"):
                    part = fields[0]
                elif part == "*CAP" and len(fields) == 4 and fields[2].split(":")[0] in dropped_ids:
                    removed += float(fields[3])
                    couplings += 1
                    continue
                kept.append(line)
            if removed:
                header = kept[0].split()
                kept[0] = f"{header[0]} {header[1]} {float(header[2]) - removed:g}\n"
            handle.write("".join(kept))
        handle.write(text[position:])
    say(f"wrote {out} without {couplings} couplings to {len(drop)} nets"
        f"{', which keep their own parasitics' if arguments.keep_sections else ' and without their own parasitics'}")


# Wires and cells in the DEF

def routing_widths(tech_lef):
    widths = {}
    for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", read_text(tech_lef), re.M | re.S):
        if re.search(r"TYPE\s+ROUTING", match.group(2)):
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", match.group(2), re.M)
            if width:
                widths[match.group(1)] = float(width.group(1))
    if not widths:
        raise MoveError(f"{tech_lef}: no routing layers")
    return widths


def macro_sizes(lefs):
    sizes = {}
    for lef in lefs:
        for match in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1", read_text(lef), re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def def_layout(path, wanted, widths, sizes):
    """Wire rectangles of the wanted nets, by layer in um, the placed spare cells' boxes, and each wanted net's
    routing text, to compare two layouts."""
    text = read_text(path)
    unit = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    spares = {}
    components = text[text.find("\nCOMPONENTS"):text.find("\nEND COMPONENTS")]
    placed = r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    for name, master, x, y, orient in re.findall(placed, components, re.M):
        if SPARE_CELLS.match(name):
            if master not in sizes:
                raise MoveError(f"{path}: no size for {master}")
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            spares[name] = (float(x) / unit, float(y) / unit, float(x) / unit + width, float(y) / unit + height)
    nets = text[text.find("\nNETS"):text.find("\nEND NETS")]
    shapes = {}
    routing = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s(.*?);\s*$", nets, re.M | re.S):
        name = match.group(1).replace("\\", "")
        if name not in wanted and not TIE_NETS.match(name):
            continue
        body = match.group(2)
        routed = body.find("+ ROUTED")
        routing[name] = body[routed:] if routed >= 0 else ""
        rectangles = shapes.setdefault(name, [])
        for piece in re.split(r"\+ ROUTED|\bNEW\b", body[routed:] if routed >= 0 else "")[1:]:
            tokens = piece.replace("(", " ( ").replace(")", " ) ").split()
            layer = tokens[0]
            if layer not in widths:
                raise MoveError(f"{path}: net {name} is routed on {layer}, which is no routing layer")
            half = widths[layer] / 2
            points = []
            position = 1
            while position < len(tokens) and tokens[position] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                position += 1 if tokens[position] == "TAPER" else 2
            while position < len(tokens) and tokens[position] == "(":
                close = tokens.index(")", position)
                values = tokens[position + 1:close]
                x = points[-1][0] if values[0] == "*" else float(values[0]) / unit
                y = points[-1][1] if values[1] == "*" else float(values[1]) / unit
                points.append((x, y))
                position = close + 1
            rest = tokens[position:]
            via = re.fullmatch(r"VIA(\d)(\d)", rest[0]) if len(points) == 1 and len(rest) == 1 else None
            if len(points) == 1 and len(rest) == 7 and rest[0] == "RECT":
                dx1, dy1, dx2, dy2 = (float(value) / unit for value in rest[2:6])
                x, y = points[0]
                rectangles.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
            elif len(points) == 2 and not rest:
                (x1, y1), (x2, y2) = points
                rectangles.append((layer, min(x1, x2) - half, min(y1, y2) - half,
                                   max(x1, x2) + half, max(y1, y2) + half))
            elif via and all(f"M{level}" in widths for level in via.groups()):
                x, y = points[0]
                for level in via.groups():
                    width = widths[f"M{level}"]
                    rectangles.append((f"M{level}", x - width / 2, y - width / 2, x + width / 2, y + width / 2))
            else:
                raise MoveError(f"{path}: unread routing of net {name}: {' '.join(tokens)}")
    missing = set(wanted) - set(shapes)
    if missing:
        raise MoveError(f"{path}: no net {sorted(missing)[:3]}")
    return shapes, spares, routing


def gap(first, second):
    """Distance in the plane between two boxes, 0 where they touch or overlap."""
    dx = max(second[0] - first[2], first[0] - second[2], 0.0)
    dy = max(second[1] - first[3], first[1] - second[3], 0.0)
    return math.hypot(dx, dy)


def outline(rectangles):
    return (min(box[1] for box in rectangles), min(box[2] for box in rectangles),
            max(box[3] for box in rectangles), max(box[4] for box in rectangles))


def neighbours(net_shapes, tie_shapes, spares, reach):
    """Tie nets within reach of a net's wires in the plane, each with its least distance and the layers of the net
    and of the tie wire where they come closest, and the nearest tie net and spare cell at any distance."""
    if not net_shapes:
        return {}, (None, math.inf), (None, math.inf)
    net_outline = outline(net_shapes)
    ties = {}
    nearest_tie = (None, math.inf)
    for tie, rectangles in sorted(tie_shapes.items(), key=lambda item: gap(net_outline, outline(item[1]))):
        if gap(net_outline, outline(rectangles)) > max(reach, nearest_tie[1]):
            break
        for layer, *box in net_shapes:
            for tie_layer, *tie_box in rectangles:
                distance = gap(box, tie_box)
                if distance < nearest_tie[1]:
                    nearest_tie = (tie, distance)
                if distance <= reach and (tie not in ties or distance < ties[tie][0]):
                    ties[tie] = (distance, layer, tie_layer)
    nearest_cell = (None, math.inf)
    for name, cell in sorted(spares.items(), key=lambda item: gap(net_outline, item[1])):
        if gap(net_outline, cell) > nearest_cell[1]:
            break
        distance = min(gap(box, cell) for _, *box in net_shapes)
        if distance < nearest_cell[1]:
            nearest_cell = (name, distance)
    return ties, nearest_tie, nearest_cell


def nets(arguments):
    out = Path(arguments.out)
    queries = [line.split("\t") for line in read_text(arguments.paths).splitlines()]
    base_paths, new_paths = read_paths(arguments.base_report), read_paths(arguments.new_report)

    # Line the paths up stage by stage in each reading. The stages that move in the first reading name the nets
    # whose neighbours count.
    moved_nets = set()
    path_nets = {}
    lines = []
    for reading in arguments.readings:
        lines.append(f"reading {reading}")
        for pin, kind, side, _, _ in queries:
            for release, paths in (("base", base_paths), ("new", new_paths)):
                if pin not in paths.get(reading, {}):
                    raise MoveError(f"the {release} report has no path {reading} {pin}")
            base, new = base_paths[reading][pin], new_paths[reading][pin]
            if [row["pin"] for row in base["rows"]] != [row["pin"] for row in new["rows"]]:
                raise MoveError(f"path {pin} passes other pins in the two layouts in reading {reading}")
            path_nets.setdefault(pin, base["nets"])
            lines.append(f"  {pin} ({kind}, {side}): arrival {base['arrival']:.3f} and {new['arrival']:.3f} ps, "
                         f"{new['arrival'] - base['arrival']:+.3f} ps")
            drivers = [row["pin"] for row in base["rows"] if row["cap"] is not None]
            if len(drivers) != len(base["nets"]):
                raise MoveError(f"path {pin} has {len(drivers)} drivers and {len(base['nets'])} nets")
            net_after = dict(zip(drivers, base["nets"]))

            # A cell's delay goes with the net it drives, a wire's with the net of the driver before it
            net = None
            for old_row, new_row in zip(base["rows"], new["rows"]):
                driver = old_row["cap"] is not None
                if driver:
                    net = net_after[old_row["pin"]]
                change = new_row["delay"] - old_row["delay"]
                if abs(change) >= arguments.stage_limit:
                    lines.append(f"    {old_row['pin']} ({old_row['cell']}) {'cell' if driver else 'wire'} "
                                 f"{old_row['delay']:.3f} -> {new_row['delay']:.3f} ps ({change:+.3f}), net {net}")
                    if reading == arguments.readings[0]:
                        moved_nets.add(net)
    every_net = sorted({net for names in path_nets.values() for net in names})

    # Measure each net's parasitics in both releases, and find the tie nets and spare cells around it
    say(f"reading {arguments.base_spef} and {arguments.new_spef}")
    base_text, base_names, base_sections = spef_sections(arguments.base_spef)
    new_text, new_names, new_sections = spef_sections(arguments.new_spef)
    say(f"reading {arguments.base_def} and {arguments.new_def}")
    widths = routing_widths(arguments.tech_lef)
    sizes = macro_sizes(arguments.lef)
    base_shapes, _, base_routing = def_layout(arguments.base_def, set(every_net), widths, sizes)
    new_shapes, spares, new_routing = def_layout(arguments.new_def, set(every_net), widths, sizes)
    tie_shapes = {name: shapes for name, shapes in new_shapes.items() if TIE_NETS.match(name)}
    if not tie_shapes or not spares:
        raise MoveError(f"{arguments.new_def} has no tie nets or no spare cells")
    near_ties = set()
    rows = []
    for net in every_net:
        if net not in base_sections or net not in new_sections:
            raise MoveError(f"net {net} has no parasitics in one of the two SPEF files")
        old = net_capacitance(base_text, base_names, base_sections[net])
        new = net_capacitance(new_text, new_names, new_sections[net])
        nodes = sum(1 for node in set(old["nodes"]) | set(new["nodes"])
                    if abs(old["nodes"].get(node, 0.0) - new["nodes"].get(node, 0.0)) > 1e-6)
        ties, nearest_tie, nearest_cell = neighbours(new_shapes[net], tie_shapes, spares, arguments.reach)
        if net in moved_nets:
            near_ties |= set(ties)
        tie_coupling = sum(value for other, value in new["by_net"].items() if TIE_NETS.match(other))
        rows.append({
            "net": net, "pins": ",".join(pin for pin, names in path_nets.items() if net in names),
            "stage_moved": net in moved_nets, "wires_same": base_routing[net] == new_routing[net],
            "base_total_ff": old["total"], "new_total_ff": new["total"], "base_coupling_ff": old["coupling"],
            "new_coupling_ff": new["coupling"], "tie_coupling_ff": tie_coupling, "nodes_changed": nodes,
            "ties": {tie: {"distance_um": round(distance, 3), "net_layer": layer, "tie_layer": tie_layer}
                     for tie, (distance, layer, tie_layer) in sorted(ties.items())},
            "nearest_tie": nearest_tie[0], "nearest_tie_um": round(nearest_tie[1], 3),
            "nearest_spare_cell": nearest_cell[0], "nearest_spare_cell_um": round(nearest_cell[1], 3),
        })
        if not rows[-1]["wires_same"]:
            say(f"net {net} is routed otherwise in {arguments.new_def}")

    # Write the nets and the tie nets beside the stages that move
    with open(out / "nets.tsv", "w") as handle:
        handle.write("net\tpaths\tstage_moved\twires_same\tbase_total_ff\tnew_total_ff\tbase_coupling_ff\t"
                     "new_coupling_ff\ttie_coupling_ff\tnodes_changed\tnearest_tie\tnearest_spare_cell\t"
                     "tie_nets_within_reach\n")
        for row in rows:
            ties = " ".join(f"{tie}({value['distance_um']} um, {value['net_layer']}/{value['tie_layer']})"
                            for tie, value in row["ties"].items())
            handle.write(f"{row['net']}\t{row['pins']}\t{int(row['stage_moved'])}\t{int(row['wires_same'])}\t"
                         f"{row['base_total_ff']:.4f}\t{row['new_total_ff']:.4f}\t{row['base_coupling_ff']:.4f}\t"
                         f"{row['new_coupling_ff']:.4f}\t{row['tie_coupling_ff']:.4f}\t{row['nodes_changed']}\t"
                         f"{row['nearest_tie']} {row['nearest_tie_um']} um\t"
                         f"{row['nearest_spare_cell']} {row['nearest_spare_cell_um']} um\t{ties or '-'}\n")
    every_tie = sorted(tie_shapes)
    (out / "ties_near.txt").write_text("".join(f"{tie}\n" for tie in sorted(near_ties)))
    (out / "ties_far.txt").write_text("".join(f"{tie}\n" for tie in every_tie if tie not in near_ties))
    (out / "ties_all.txt").write_text("".join(f"{tie}\n" for tie in every_tie))
    (out / "stages.txt").write_text("\n".join(lines) + "\n")
    (out / "nets.json").write_text(json.dumps(rows, indent=1) + "\n")
    for line in lines:
        say(line)
    say(f"{len(every_net)} nets on {len(path_nets)} paths, {len(moved_nets)} of them on stages that move by "
        f"{arguments.stage_limit} ps or more; {len(near_ties)} of {len(every_tie)} tie nets lie within "
        f"{arguments.reach} um of those")
    if not moved_nets:
        raise MoveError(f"no stage of the paths moves by {arguments.stage_limit} ps or more in reading "
                        f"{arguments.readings[0]}")


# Moves in every session

# Each comparison takes a session of release 1.3's layout against one of release 1.2's. The sessions base and new
# extract the wires as the views do, in each reading of the router's timer. The others read SPEF files with the aim
# on: the views' own, copies of release 1.3's without the parasitics of every tie net, without other nets' couplings
# to them, without the far or the near tie nets' parasitics, and release 1.3's own with the tie nets' wires taken out
# of the layout.
READINGS = ("aim", "no_crosstalk", "no_share", "plain")
COMPARISONS = [(reading, f"base/CORNER/{reading}.lib", f"new/CORNER/{reading}.lib") for reading in READINGS] + [
    ("files", "base_file/CORNER/aim.lib", "new_file/CORNER/aim.lib"),
    ("no_ties", "base_file/CORNER/aim.lib", "no_ties/CORNER/aim.lib"),
    ("no_tie_coupling", "base_file/CORNER/aim.lib", "no_tie_coupling/CORNER/aim.lib"),
    ("near_ties", "base_file/CORNER/aim.lib", "near_ties/CORNER/aim.lib"),
    ("far_ties", "base_file/CORNER/aim.lib", "far_ties/CORNER/aim.lib"),
    ("cut_wires", "base_file/CORNER/aim.lib", "cut_wires/CORNER/aim.lib"),
]


def table(arguments):
    out = Path(arguments.out)
    runs = out / "runs"
    moved = [line.split("\t") for line in read_text(out / "arcs.tsv").splitlines()[1:]]
    result = {"reproduced": {}, "comparisons": {}}
    faults = []

    # The sessions must give the released models before any other reading counts
    for corner in CORNERS:
        for release, views in (("base", arguments.base_views), ("new", arguments.new_views)):
            moves = compare_models(Path(views) / f"{TOP}_{corner}.lib", runs / release / corner / "aim.lib")
            largest = max(abs(move["largest"]) for move in moves.values())
            result["reproduced"][f"{release}/{corner}"] = largest
            say(f"{release} {corner}: aim session against the released model, largest move {largest:.3f} ps")
            if largest > arguments.tolerance:
                faults.append(f"the {release} session at the {corner} corner does not reproduce the released model "
                              f"({largest:.3f} ps)")

    # Move of every listed table, and the whole model's count over the limit, in each comparison
    header = ["corner", "pin", "side", "table", "views"] + [name for name, _, _ in COMPARISONS]
    listing = []
    for corner in CORNERS:
        models = {}
        for name, base, new in COMPARISONS:
            models[name] = compare_models(runs / base.replace("CORNER", corner), runs / new.replace("CORNER", corner))
            largest = max(models[name].values(), key=lambda move: abs(move["largest"]))["largest"]
            over = sum(abs(move["largest"]) > arguments.limit for move in models[name].values())
            result["comparisons"][f"{name}/{corner}"] = {"largest": round(largest, 3), "over_limit": over}
            say(f"{corner} {name}: {over} tables move by more than {arguments.limit} ps, largest {largest:+.3f} ps")
        for row in moved:
            if row[0] != corner:
                continue
            key = (row[1], row[2], row[3], row[4], row[5])
            listing.append([corner, row[1], row[4], row[5], f"{float(row[6]):+.2f}"] +
                           [f"{models[name][key]['largest']:+.2f}" for name, _, _ in COMPARISONS])
    widths = [max(len(line[column]) for line in [header] + listing) for column in range(len(header))]
    text = "\n".join("  ".join(value.ljust(width) for value, width in zip(line, widths)).rstrip()
                     for line in [header] + listing)
    (out / "moves.txt").write_text(text + "\n")
    result["tables"] = [dict(zip(header, line)) for line in listing]
    (out / "moves.json").write_text(json.dumps(result, indent=1) + "\n")
    print(text, flush=True)
    for fault in faults:
        say(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    say(f"wrote {out / 'moves.txt'}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("arcs", help="tables that move between two sets of views")
    listing.add_argument("--base", required=True)
    listing.add_argument("--new", required=True)
    listing.add_argument("--limit", type=float, default=2.0, help="ps")
    listing.add_argument("--out", required=True)
    listing.set_defaults(run=arcs)
    paths = commands.add_parser("nets", help="the nets on the paths behind the moving tables")
    paths.add_argument("--paths", required=True)
    paths.add_argument("--readings", nargs="+", default=["aim", "no_crosstalk"])
    paths.add_argument("--base-report", required=True)
    paths.add_argument("--new-report", required=True)
    paths.add_argument("--base-spef", required=True)
    paths.add_argument("--new-spef", required=True)
    paths.add_argument("--base-def", required=True)
    paths.add_argument("--new-def", required=True)
    paths.add_argument("--tech-lef", required=True)
    paths.add_argument("--lef", nargs="+", required=True)
    paths.add_argument("--stage-limit", type=float, default=0.5, help="ps")
    paths.add_argument("--reach", type=float, default=1.0, help="um")
    paths.add_argument("--out", required=True)
    paths.set_defaults(run=nets)
    subset = commands.add_parser("spef", help="copy of a SPEF file without some nets")
    subset.add_argument("--spef", required=True)
    subset.add_argument("--drop", required=True, help="file of net names")
    subset.add_argument("--keep-sections", action="store_true", help="take out only the couplings to the nets")
    subset.add_argument("--out", required=True)
    subset.set_defaults(run=spef_subset)
    moves = commands.add_parser("table", help="moves of the listed tables in every session")
    moves.add_argument("--base-views", required=True)
    moves.add_argument("--new-views", required=True)
    moves.add_argument("--limit", type=float, default=2.0, help="ps")
    moves.add_argument("--tolerance", type=float, default=0.0, help="ps")
    moves.add_argument("--out", required=True)
    moves.set_defaults(run=table)
    arguments = parser.parse_args()
    try:
        arguments.run(arguments)
    except (MoveError, ViewError, OSError) as error:
        say(f"FAIL {error}")
        sys.exit(2)


if __name__ == "__main__":
    main()
