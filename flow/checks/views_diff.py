#!/usr/bin/env python3
# Hand-off views of two releases side by side

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
TOP = "galax_harq"


class ViewError(Exception):
    pass


def say(text):
    print(f"views diff: {text}", flush=True)


def read(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise ViewError(f"missing or empty view {path}")
    return path.read_text()


def md5(path):
    return hashlib.md5(path.read_bytes()).hexdigest()


def lef_pins(path):
    """Pin name to its sorted port shapes, the macro size and the obstruction shapes."""
    text = read(path)
    size = re.search(r"^\s*SIZE\s+(.*?)\s*;", text, re.M)
    if not size:
        raise ViewError(f"{path}: no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        pins[match.group(1)] = sorted(re.findall(r"(?:LAYER\s+\S+|RECT\s+[^;]+);", match.group(2)))
    if not pins:
        raise ViewError(f"{path}: no PIN")
    obstruction = re.search(r"^\s*OBS(.*?)^\s*END\s*$", text, re.M | re.S)
    shapes = sorted(re.findall(r"(?:LAYER\s+\S+|RECT\s+[^;]+);", obstruction.group(1))) if obstruction else []
    return size.group(1), pins, shapes


def braced(text, start):
    """The text from just past an opening brace to its matching closing brace."""
    depth = 1
    position = start
    while depth and position < len(text):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
        position += 1
    if depth:
        raise ViewError("unbalanced braces")
    return text[start:position - 1]


def numbers(text):
    return [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", text)]


def templates(text):
    """Index vectors of each lookup table template."""
    found = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{", text):
        body = braced(text, match.end())
        first = re.search(r"index_1\s*\((.*?)\)", body, re.S)
        second = re.search(r"index_2\s*\((.*?)\)", body, re.S)
        found[match.group(1)] = (numbers(first.group(1)) if first else [0.0], numbers(second.group(1)) if second else None)
    return found


def interpolate(index_1, index_2, values, x, y):
    """Bilinear interpolation in a table, one- or two-dimensional."""
    def locate(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        for position in range(len(axis) - 1):
            if value <= axis[position + 1] or position == len(axis) - 2:
                span = axis[position + 1] - axis[position]
                return position, position + 1, (value - axis[position]) / span if span else 0.0
    columns = len(index_2) if index_2 else 1
    row_low, row_high, row_weight = locate(index_1, x)
    if not index_2:
        return values[row_low] + (values[row_high] - values[row_low]) * row_weight
    column_low, column_high, column_weight = locate(index_2, y)
    def at(row, column):
        return values[row * columns + column]
    low = at(row_low, column_low) + (at(row_low, column_high) - at(row_low, column_low)) * column_weight
    high = at(row_high, column_low) + (at(row_high, column_high) - at(row_high, column_low)) * column_weight
    return low + (high - low) * row_weight


def table_delta(old, new):
    """Largest difference between two tables, on the union of their breakpoints inside both ranges."""
    (old_1, old_2, old_values), (new_1, new_2, new_values) = old, new
    if (old_2 is None) != (new_2 is None):
        return None
    if old_1 == new_1 and old_2 == new_2:
        return max((abs(a - b) for a, b in zip(old_values, new_values)), default=0.0)
    def union(first, second):
        low, high = max(first[0], second[0]), min(first[-1], second[-1])
        return sorted(value for value in set(first) | set(second) if low <= value <= high)
    points_1 = union(old_1, new_1)
    points_2 = union(old_2, new_2) if old_2 else [0.0]
    return max(abs(interpolate(old_1, old_2, old_values, x, y) - interpolate(new_1, new_2, new_values, x, y))
               for x in points_1 for y in points_2)


def liberty_arcs(path):
    """Pin directions and capacitances, and each timing arc's tables with their breakpoints."""
    text = read(path)
    shapes = templates(text)
    pins = {}
    arcs = {}
    for pin_match in re.finditer(r"\n\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text):
        name = pin_match.group(1)
        body = braced(text, pin_match.end())
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        capacitance = re.search(r"\n\s*capacitance\s*:\s*([-\d.e]+)", body)
        pins[name] = (direction.group(1) if direction else "", float(capacitance.group(1)) if capacitance else None)
        for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", body):
            group = braced(body, timing.end())
            related = re.search(r"related_pin\s*:\s*\"?([^\";]+)\"?", group)
            kind = re.search(r"timing_type\s*:\s*\"?(\w+)", group)
            sense = re.search(r"timing_sense\s*:\s*\"?(\w+)", group)
            key = (name, related.group(1) if related else "", kind.group(1) if kind else "combinational",
                   sense.group(1) if sense else "")
            tables = []
            for table in re.finditer(r"(\w+)\s*\(\s*(\w*)\s*\)\s*\{", group):
                table_body = braced(group, table.end())
                values = re.search(r"values\s*\((.*?)\)\s*;", table_body, re.S)
                if not values:
                    continue
                index_1, index_2 = shapes.get(table.group(2), ([0.0], None))
                inline_1 = re.search(r"index_1\s*\((.*?)\)", table_body, re.S)
                inline_2 = re.search(r"index_2\s*\((.*?)\)", table_body, re.S)
                index_1 = numbers(inline_1.group(1)) if inline_1 else index_1
                index_2 = numbers(inline_2.group(1)) if inline_2 else index_2
                flat = numbers(values.group(1))
                if len(flat) != len(index_1) * (len(index_2) if index_2 else 1):
                    raise ViewError(f"{path}: table {table.group(1)} of {key} has {len(flat)} values for its breakpoints")
                tables.append((table.group(1), (index_1, index_2, flat)))
            arcs.setdefault(key, []).extend(tables)
    if not pins:
        raise ViewError(f"{path}: no pin groups")
    return pins, arcs


def netlist(path):
    """Top ports and the instances by name with their cells."""
    text = read(path)
    header = re.search(rf"module\s+{TOP}\s*\((.*?)\);", text, re.S)
    if not header:
        raise ViewError(f"{path}: no module {TOP}")
    ports = sorted(port.strip() for port in header.group(1).split(","))
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M):
        cell, name = match.groups()
        if cell not in ("module", "input", "output", "inout", "wire", "assign"):
            instances[name.lstrip("\\")] = cell
    return ports, instances


def spef_nets(path):
    """Each net's total capacitance."""
    text = read(path)
    nets = dict((name, float(cap)) for name, cap in re.findall(r"^\*D_NET\s+(\S+)\s+([-\d.e]+)", text, re.M))
    if not nets:
        raise ViewError(f"{path}: no *D_NET")
    names = dict(re.findall(r"^\*(\d+)\s+(\S+)", text[:text.find("*PORTS")] if "*PORTS" in text else text, re.M))
    return {names.get(key.lstrip("*"), key): cap for key, cap in nets.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", type=Path, required=True, help="views of the earlier release")
    parser.add_argument("--new", type=Path, required=True, help="views of the new release")
    parser.add_argument("--json", type=Path, required=True)
    args = parser.parse_args()
    faults = []
    result = {}

    try:
        # abstract: size, pins and obstructions
        base_size, base_pins, base_shapes = lef_pins(args.base / f"{TOP}.lef")
        new_size, new_pins, new_shapes = lef_pins(args.new / f"{TOP}.lef")
        if base_size != new_size:
            faults.append(f"LEF size {base_size} against {new_size}")
        moved = sorted(pin for pin in set(base_pins) | set(new_pins) if base_pins.get(pin) != new_pins.get(pin))
        if moved:
            faults.append(f"LEF pins differ: {', '.join(moved[:10])}")
        result["lef"] = {"size": new_size, "pins": len(new_pins), "pins_changed": moved,
                         "obstructions_equal": base_shapes == new_shapes}
        say(f"LEF: size {new_size}, {len(new_pins)} pins, {len(moved)} changed, obstructions "
            f"{'equal' if base_shapes == new_shapes else 'differ'}")

        # timing models: pins and arcs must be the same, their values may move
        result["liberty"] = {}
        for corner in CORNERS:
            base_lib_pins, base_arcs = liberty_arcs(args.base / f"{TOP}_{corner}.lib")
            new_lib_pins, new_arcs = liberty_arcs(args.new / f"{TOP}_{corner}.lib")
            if set(base_lib_pins) != set(new_lib_pins):
                faults.append(f"{corner} Liberty pins differ")
            if set(base_arcs) != set(new_arcs):
                gained = sorted(set(new_arcs) - set(base_arcs))
                lost = sorted(set(base_arcs) - set(new_arcs))
                faults.append(f"{corner} Liberty arcs differ: {len(gained)} gained, {len(lost)} lost, e.g. {(gained + lost)[:3]}")
            changed = []
            resampled = []
            for key in sorted(set(base_arcs) & set(new_arcs)):
                old, new = base_arcs[key], new_arcs[key]
                if [kind for kind, _ in old] != [kind for kind, _ in new]:
                    faults.append(f"{corner} Liberty arc {key} has other tables")
                    continue
                deltas = [table_delta(first, second) for (_, first), (_, second) in zip(old, new)]
                if None in deltas:
                    faults.append(f"{corner} Liberty arc {key} has a table of another dimension")
                    continue
                if any(first[0] != second[0] or first[1] != second[1] for (_, first), (_, second) in zip(old, new)):
                    resampled.append(key)
                delta = max(deltas, default=0.0)
                if delta > 0:
                    changed.append((delta, key))
            capacitance = sorted(pin for pin in base_lib_pins if base_lib_pins[pin] != new_lib_pins.get(pin))
            changed.sort(reverse=True)
            result["liberty"][corner] = {"pins": len(new_lib_pins), "arcs": len(new_arcs), "arcs_changed": len(changed),
                                         "largest": [[round(delta, 3), *key] for delta, key in changed[:5]],
                                         "capacitance_changed": capacitance,
                                         "resampled": [list(key) for key in resampled]}
            largest = ", ".join(f"{key[0]} from {key[1]} ({key[2]}) {delta:.3f} ps" for delta, key in changed[:3])
            say(f"{corner} Liberty: {len(new_lib_pins)} pins, {len(new_arcs)} arcs, {len(changed)} with other values"
                f"{'; largest ' + largest if changed else ''}; {len(capacitance)} pin capacitances changed; "
                f"{len(resampled)} with other breakpoints, compared on the union of both")

        # constraints as the router resolves them, and the committed ones
        result["sdc"] = {}
        for name in [f"{TOP}_{mode}.sdc" for mode in MODES] + [f"constraints/{TOP}_{part}.sdc" for part in ("common", "func", "shift")]:
            equal = read(args.base / name) == read(args.new / name)
            result["sdc"][name] = equal
            if not equal:
                faults.append(f"{name} differs")
        say(f"constraints: {sum(result['sdc'].values())} of {len(result['sdc'])} files equal")

        # netlists: ports equal, instances listed
        for name in (f"{TOP}.v", f"{TOP}_pg.v"):
            base_ports, base_instances = netlist(args.base / name)
            new_ports, new_instances = netlist(args.new / name)
            if base_ports != new_ports:
                faults.append(f"{name} ports differ")
            added = sorted(f"{inst} {new_instances[inst]}" for inst in set(new_instances) - set(base_instances))
            removed = sorted(f"{inst} {base_instances[inst]}" for inst in set(base_instances) - set(new_instances))
            resized = sorted(f"{inst} {base_instances[inst]} {new_instances[inst]}"
                             for inst in set(base_instances) & set(new_instances) if base_instances[inst] != new_instances[inst])
            result[name] = {"instances": len(new_instances), "added": added, "removed": removed, "resized": resized}
            say(f"{name}: {len(new_instances)} instances, {len(added)} added, {len(removed)} removed, {len(resized)} resized")
            for line in added + removed + resized:
                say(f"  {name}: {line}")

        # parasitics: nets added or removed, and the largest change of a net's capacitance
        result["spef"] = {}
        for corner in CORNERS:
            base_nets = spef_nets(args.base / f"{TOP}_{corner}.spef")
            new_nets = spef_nets(args.new / f"{TOP}_{corner}.spef")
            changed = sorted(((abs(new_nets[net] - base_nets[net]), net) for net in set(base_nets) & set(new_nets)
                              if new_nets[net] != base_nets[net]), reverse=True)
            result["spef"][corner] = {"nets": len(new_nets), "added": sorted(set(new_nets) - set(base_nets)),
                                      "removed": sorted(set(base_nets) - set(new_nets)),
                                      "changed": [[net, round(delta, 6)] for delta, net in changed[:10]]}
            say(f"{corner} SPEF: {len(new_nets)} nets, added {sorted(set(new_nets) - set(base_nets))}, removed "
                f"{sorted(set(base_nets) - set(new_nets))}, {len(changed)} with another capacitance"
                f"{': ' + ', '.join(f'{net} {delta:.4g}' for delta, net in changed[:6]) if changed else ''}")

        # layout: only its checksum is compared here
        result["gds"] = {"base_md5": md5(args.base / f"{TOP}.gds"), "new_md5": md5(args.new / f"{TOP}.gds")}
        say(f"GDS: md5 {result['gds']['base_md5']} against {result['gds']['new_md5']}")
    except ViewError as error:
        say(f"FAIL {error}")
        sys.exit(1)

    result["faults"] = faults
    args.json.parent.mkdir(parents=True, exist_ok=True)
    args.json.write_text(json.dumps(result, indent=1) + "\n")
    for fault in faults:
        say(f"FAIL {fault}")
    say(f"{'FAIL' if faults else 'PASS'}: ports, pins, outline, arcs and constraints "
        f"{'differ' if faults else 'are the same'}; wrote {args.json}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
