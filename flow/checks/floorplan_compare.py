#!/usr/bin/env python3
"""Floorplan of two layouts side by side"""

import argparse
import collections
import fnmatch
import sys
from pathlib import Path

SECTIONS = {"VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "PROPERTYDEFINITIONS", "NONDEFAULTRULES",
            "REGIONS", "GROUPS", "FILLS", "SCANCHAINS", "STYLES", "SLOTS", "PINPROPERTIES", "BEGINEXT"}
READ = {"VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS"}
WIRING = {"ROUTED", "FIXED", "COVER", "SHIELD"}
WIRE_OPTIONS = {"SHAPE", "STYLE", "MASK"}
PLACEMENTS = {"PLACED", "FIXED", "COVER", "UNPLACED"}


class CannotRun(Exception):
    pass


def say(text):
    print(f"floorplan compare: {text}", flush=True)


def options(tokens):
    """A statement's '+' options, each as a list of tokens"""
    found = []
    for token in tokens:
        if token == "+":
            found.append([])
        elif found:
            found[-1].append(token)
    return [option for option in found if option]


def placement(option):
    if len(option) >= 5 and option[1] == "(":
        return (option[0], int(option[2]), int(option[3]), option[5] if len(option) > 5 else "")
    return (option[0],)


def component(tokens):
    record = {"master": tokens[2], "placement": (("UNPLACED",),), "other": []}
    for option in options(tokens):
        if option[0] in PLACEMENTS:
            record["placement"] = (placement(option),)
        else:
            record["other"].append(" ".join(option))
    record["other"] = tuple(sorted(record["other"]))
    return record


def pin(tokens):
    record = {"net": "", "direction": "", "use": "", "special": False, "other": []}
    ports = []
    for option in options(tokens):
        key = option[0]
        if key == "PORT" or (not ports and key in {"LAYER", "POLYGON", "VIA"} | PLACEMENTS):
            ports.append({"shapes": [], "placement": ()})
        if key == "NET":
            record["net"] = option[1]
        elif key == "DIRECTION":
            record["direction"] = option[1]
        elif key == "USE":
            record["use"] = option[1]
        elif key == "SPECIAL":
            record["special"] = True
        elif key in ("LAYER", "POLYGON", "VIA"):
            ports[-1]["shapes"].append(" ".join(option))
        elif key in PLACEMENTS:
            ports[-1]["placement"] = placement(option)
        elif key != "PORT":
            record["other"].append(" ".join(option))
    record["layer"] = tuple(sorted({shape.split()[1] for port in ports for shape in port["shapes"]}))
    record["shape"] = tuple(tuple(sorted(port["shapes"])) for port in ports)
    record["placement"] = tuple(port["placement"] for port in ports)
    record["other"] = tuple(sorted(record["other"]))
    return record


def resolve_points(element):
    """Write out each '*' of a repeated coordinate, so that equal wires compare equal"""
    resolved = []
    previous = ["*", "*"]
    index = 0
    while index < len(element):
        if element[index] == "(" and ")" in element[index:]:
            close = element.index(")", index)
            point = list(element[index + 1:close])
            for axis in range(min(2, len(point))):
                if point[axis] == "*":
                    point[axis] = previous[axis]
            previous = point[:2]
            resolved += ["("] + point + [")"]
            index = close + 1
        else:
            resolved.append(element[index])
            index += 1
    return " ".join(resolved)


def special_net(tokens):
    """Connections and attributes of a special net, and its wires and vias as a multiset"""
    position = 2
    while position < len(tokens) and tokens[position] != "+":
        position += 1
    attributes = [tokens[2:position]]
    elements = []
    status = ""
    current = attributes[0]
    wiring = False
    while position < len(tokens):
        token = tokens[position]
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if token == "+" and following in WIRING:
            status = following
            current = [status]
            elements.append(current)
            wiring = True
            position += 2
        elif token == "NEW" and wiring:
            current = [status]
            elements.append(current)
            position += 1
        elif token == "+" and following in WIRE_OPTIONS and wiring:
            current += [token, following]
            position += 2
        elif token == "+" and following in ("RECT", "POLYGON", "VIA"):
            current = [following]
            elements.append(current)
            wiring = True
            position += 2
        elif token == "+":
            current = [following]
            attributes.append(current)
            wiring = False
            position += 2
        else:
            current.append(token)
            position += 1
    return {"attributes": tuple(" ".join(attribute) for attribute in attributes),
            "wires": collections.Counter(resolve_points(element) for element in elements)}


def is_via(element):
    """A wire element that ends in a via rather than a point"""
    words = element.split()
    return ")" in words and words[-1] != ")" and not words[-1].lstrip("-").isdigit() or "DO" in words


class Floorplan:
    def __init__(self, path, macros, taps):
        if not path.is_file():
            raise CannotRun(f"{path} is missing")
        self.path = path
        self.macros = macros
        self.taps = taps
        self.header = {}
        self.rows = {}
        self.tracks = collections.Counter()
        self.vias = {}
        self.macro_cells = {}
        self.tap_cells = {}
        self.pins = {}
        self.blockages = collections.Counter()
        self.special_nets = {}
        self.unread = []
        self.read()

    def read(self):
        section = None
        statement = []
        with self.path.open() as lines:
            for line in lines:
                words = line.split()
                if section and section not in READ:
                    if words[:2] == ["END", section]:
                        section = None
                    continue
                if not words:
                    continue
                if words[:2] == ["END", section]:
                    section = None
                    continue
                if section is None and not statement:
                    if words[:2] == ["END", "DESIGN"]:
                        return
                    if words[0] in SECTIONS:
                        section = words[0]
                        if section not in READ:
                            self.unread.append(section)
                        continue
                for word in words:
                    if not word.endswith(";"):
                        statement.append(word)
                        continue
                    if word != ";":
                        statement.append(word[:-1])
                    self.take(section, statement)
                    statement = []
        raise CannotRun(f"{self.path} has no END DESIGN")

    def take(self, section, tokens):
        if not tokens:
            return
        if section is None:
            key = tokens[0]
            if key == "ROW":
                self.rows[tokens[1]] = " ".join(tokens[2:])
            elif key == "TRACKS":
                self.tracks[" ".join(tokens[1:])] += 1
            elif key in ("DIEAREA", "UNITS", "DESIGN"):
                self.header[key] = " ".join(tokens[1:])
            return
        if tokens[0] != "-" or len(tokens) < 2:
            raise CannotRun(f"{self.path}: unread statement in {section}: {' '.join(tokens[:12])}")
        if section == "COMPONENTS":
            if any(fnmatch.fnmatchcase(tokens[2], pattern) for pattern in self.macros):
                self.macro_cells[tokens[1]] = component(tokens)
            elif any(fnmatch.fnmatchcase(tokens[2], pattern) for pattern in self.taps):
                self.tap_cells[tokens[1]] = component(tokens)
        elif section == "PINS":
            self.pins[tokens[1]] = pin(tokens)
        elif section == "VIAS":
            self.vias[tokens[1]] = " ".join(tokens[2:])
        elif section == "BLOCKAGES":
            self.blockages[" ".join(tokens[1:])] += 1
        elif section == "SPECIALNETS":
            self.special_nets[tokens[1]] = special_net(tokens)


def show(value):
    if isinstance(value, tuple) and value and isinstance(value[0], tuple):
        return "; ".join(show(item) for item in value)
    if isinstance(value, tuple) and len(value) == 4 and isinstance(value[1], int):
        return f"{value[0]} ( {value[1]} {value[2]} ) {value[3]}"
    if isinstance(value, tuple):
        return " | ".join(str(item) for item in value) or "none"
    return str(value)


class Comparison:
    def __init__(self):
        self.differences = []

    def differ(self, kind, key, text):
        self.differences.append((kind, key))
        say(f"{kind} {key}: {text}" if key else f"{kind}: {text}")

    def named(self, kind, base, new):
        """Items keyed by name: the names on each side, then each field that differs"""
        for key in sorted(base.keys() - new.keys()):
            self.differ(kind, key, "only in the base")
        for key in sorted(new.keys() - base.keys()):
            self.differ(kind, key, "only in the new layout")
        differing = 0
        for key in sorted(base.keys() & new.keys()):
            if base[key] == new[key]:
                continue
            differing += 1
            if not isinstance(base[key], dict):
                self.differ(kind, key, f"{base[key]} in the base, {new[key]} in the new layout")
                continue
            for field in base[key]:
                before, after = base[key][field], new[key][field]
                if before == after:
                    continue
                text = f"{field} {show(before)} in the base, {show(after)} in the new layout"
                if field == "placement":
                    moves = [(a[1] - b[1], a[2] - b[2]) for b, a in zip(before, after)
                             if len(b) == len(a) == 4 and (a[1], a[2]) != (b[1], b[2])]
                    text += "".join(f", moved by ( {dx:+d} {dy:+d} )" for dx, dy in moves)
                self.differ(kind, key, text)
        return differing + len(base.keys() ^ new.keys())

    def counted(self, kind, key, base, new):
        """Items compared as multisets"""
        missing = base - new
        extra = new - base
        for item, count in sorted(missing.items()):
            self.differ(kind, key, f"only in the base{f' ({count} times)' if count > 1 else ''}: {item}")
        for item, count in sorted(extra.items()):
            self.differ(kind, key, f"only in the new layout{f' ({count} times)' if count > 1 else ''}: {item}")
        return sum(missing.values()), sum(extra.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", type=Path, required=True, help="DEF of the reference floorplan")
    parser.add_argument("--new", type=Path, required=True, help="DEF of the floorplan to hold to it")
    parser.add_argument("--macros", nargs="+", default=["fakeram7_*", "pvt_sensor"],
                        help="masters of macros and sensors")
    parser.add_argument("--taps", nargs="+", default=["TAPCELL_*"], help="masters of tap and end cells")
    args = parser.parse_args()

    say(f"reading {args.base}")
    base = Floorplan(args.base, args.macros, args.taps)
    say(f"reading {args.new}")
    new = Floorplan(args.new, args.macros, args.taps)
    for plan in (base, new):
        if not plan.special_nets:
            raise CannotRun(f"{plan.path} holds no power grid (no SPECIALNETS), so give a DEF written at or after "
                            f"the grid stage")
        if plan.unread:
            say(f"{plan.path}: sections not compared: {' '.join(plan.unread)}")
    compare = Comparison()

    # Outline, rows and tracks
    compare.named("die", base.header, new.header)
    say(f"units {base.header.get('UNITS')}, die area {base.header.get('DIEAREA')} in the base")
    differing = compare.named("row", base.rows, new.rows)
    say(f"rows: {len(base.rows)} against {len(new.rows)}, {differing} differ")
    missing, extra = compare.counted("tracks", "", base.tracks, new.tracks)
    say(f"tracks: {sum(base.tracks.values())} against {sum(new.tracks.values())}, "
        f"{missing} only in the base, {extra} only in the new layout")

    # Macros, sensor, tap cells and blockages
    differing = compare.named("macro", base.macro_cells, new.macro_cells)
    say(f"macros and sensors ({' '.join(args.macros)}): {len(base.macro_cells)} against {len(new.macro_cells)}, "
        f"{differing} differ")
    differing = compare.named("tap", base.tap_cells, new.tap_cells)
    say(f"tap and end cells ({' '.join(args.taps)}): {len(base.tap_cells)} against {len(new.tap_cells)}, "
        f"{differing} differ")
    missing, extra = compare.counted("blockage", "", base.blockages, new.blockages)
    say(f"blockages: {sum(base.blockages.values())} against {sum(new.blockages.values())}, "
        f"{missing} only in the base, {extra} only in the new layout")

    # Pins
    differing = compare.named("pin", base.pins, new.pins)
    say(f"pins: {len(base.pins)} against {len(new.pins)}, {differing} differ in name, net, direction, use, layer, "
        f"shape or placement")

    # Power grid: via definitions, then each special net's wires and vias
    differing = compare.named("via", base.vias, new.vias)
    say(f"via definitions: {len(base.vias)} against {len(new.vias)}, {differing} differ")
    for net in sorted(base.special_nets.keys() - new.special_nets.keys()):
        compare.differ("special net", net, "only in the base")
    for net in sorted(new.special_nets.keys() - base.special_nets.keys()):
        compare.differ("special net", net, "only in the new layout")
    for net in sorted(base.special_nets.keys() & new.special_nets.keys()):
        before, after = base.special_nets[net], new.special_nets[net]
        if before["attributes"] != after["attributes"]:
            compare.differ("special net", net, f"connections and attributes {show(before['attributes'])} in the base, "
                                               f"{show(after['attributes'])} in the new layout")
        missing, extra = compare.counted("special net", net, before["wires"], after["wires"])
        counts = []
        for wires in (before["wires"], after["wires"]):
            vias = sum(count for element, count in wires.items() if is_via(element))
            counts.append(f"{sum(wires.values()) - vias} shapes and {vias} vias")
        say(f"special net {net}: {counts[0]} against {counts[1]}, {missing} only in the base, "
            f"{extra} only in the new layout")

    if compare.differences:
        kinds = collections.defaultdict(list)
        for kind, key in compare.differences:
            if key not in kinds[kind]:
                kinds[kind].append(key)
        listed = "; ".join(f"{kind}: {', '.join(keys[:5])}{' ...' if len(keys) > 5 else ''}" if any(keys) else kind
                           for kind, keys in kinds.items())
        count = len(compare.differences)
        say(f"FAIL {count} {'difference' if count == 1 else 'differences'} ({listed})")
        return 1
    say(f"PASS {args.new} holds the floorplan of {args.base}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CannotRun, OSError, ValueError, IndexError) as error:
        say(f"FAIL cannot run: {error}")
        sys.exit(1)
