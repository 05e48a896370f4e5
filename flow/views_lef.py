#!/usr/bin/env python3
"""Galax-HARQ abstract with bump pins"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

UNITS = 1000
SUPPLY_USES = ("POWER", "GROUND")
BUMP_LAYER = "M9"
NUMBER = r"-?\d+(?:\.\d+)?"


def fail(message):
    sys.exit(f"views_lef: {message}")


def to_units(value):
    return round(float(value) * UNITS)


def box_text(box):
    return " ".join(f"{value / UNITS:.3f}".rstrip("0").rstrip(".") for value in (box.left, box.bottom, box.right, box.top))


def read_pitches(tech_lef):
    pitches = {}
    layer = None
    routing = False
    for line in Path(tech_lef).read_text().splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer, routing = words[1], False
        elif words[:2] == ["TYPE", "ROUTING"]:
            routing = True
        elif words[:1] == ["PITCH"] and layer and routing and layer not in pitches:
            pitches[layer] = to_units(words[1])
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
            layer = None
    if not pitches:
        fail(f"{tech_lef} names no routing layer with a pitch")
    return pitches


def read_abstract(path):
    """Splits the router's abstract into header, macro lines, pins and the layers of its obstructions."""
    lines = Path(path).read_text().splitlines()
    header, macro, pins, obstructed = [], [], [], []
    name, size = None, None
    index = 0
    while index < len(lines) and not lines[index].startswith("MACRO "):
        header.append(lines[index])
        index += 1
    if index == len(lines):
        fail(f"{path} holds no MACRO")
    name = lines[index].split()[1]
    index += 1
    while index < len(lines):
        words = lines[index].split()
        if not words:
            index += 1
            continue
        if words[0] == "PIN":
            pin = {"name": words[1], "text": [], "use": "SIGNAL", "shapes": []}
            layer = None
            while True:
                line = lines[index]
                pin["text"].append(line)
                words = line.split()
                if words[:1] == ["USE"]:
                    pin["use"] = words[1]
                elif words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    values = re.findall(NUMBER, line)
                    if len(values) != 4 or layer is None:
                        fail(f"{path}:{index + 1}: unread shape of pin {pin['name']}")
                    pin["shapes"].append((layer, db.Box(*map(to_units, values))))
                elif words[:1] in (["POLYGON"], ["VIA"]):
                    fail(f"{path}:{index + 1}: pin {pin['name']} has a {words[0]}, which this script does not carry")
                elif words == ["END", pin["name"]]:
                    break
                index += 1
                if index == len(lines):
                    fail(f"{path}: pin {pin['name']} has no END")
            pins.append(pin)
        elif words[0] == "OBS":
            index += 1
            while lines[index].split() != ["END"]:
                words = lines[index].split()
                if words[:1] == ["LAYER"]:
                    obstructed.append(words[1])
                index += 1
        elif words == ["END", name]:
            break
        else:
            if words[0] == "SIZE":
                size = (to_units(words[1]), to_units(words[3]))
            macro.append(lines[index])
        index += 1
    if size is None:
        fail(f"{path}: macro {name} has no SIZE")
    return header, name, macro, size, pins, obstructed


def read_bumps(path):
    bumps = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = re.fullmatch(rf"\s*({NUMBER}),\s*({NUMBER}),\s*({NUMBER}),\s*({NUMBER})\s*", line)
        if not match:
            fail(f"{path}:{number}: unread bump line '{line}'")
        x, y, size = (to_units(value) for value in match.groups()[:3])
        bumps.append(db.Box(x - size // 2, y - size // 2, x + size // 2, y + size // 2))
    if not bumps:
        fail(f"{path} lists no bump")
    return bumps


def bump_pins(net, pads, straps, others):
    """The part of each of the net's straps under each of its bumps; a pad over another net's metal is a short."""
    pins = []
    for pad in pads:
        center = pad.center()
        under = [strap for strap in straps if strap.contains(center)]
        if not under:
            fail(f"{net} bump at {box_text(pad)} stands on none of the net's {BUMP_LAYER} straps")
        pin = under[0] & pad
        if pin.height() < pad.height() and pin.width() < pad.width():
            print(f"views_lef: note: {net} bump at {box_text(pad)} meets only {box_text(pin)} of its strap")
        shorted = [other for other, shapes in others.items() if any(shape.overlaps(pad) for shape in shapes)]
        if shorted:
            fail(f"{net} bump at {box_text(pad)} covers {BUMP_LAYER} metal of {', '.join(shorted)}")
        pins.append(pin)
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--abstract", required=True, help="the router's abstract, with obstructions over each used layer")
    parser.add_argument("--tech", required=True, help="technology LEF, for the layers and their pitches")
    parser.add_argument("--bumps", nargs="+", required=True, help="bumps_NET.vsrc files of the floorplan")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    pitches = read_pitches(args.tech)
    header, name, macro, size, pins, obstructed = read_abstract(args.abstract)
    die = db.Box(0, 0, *size)
    signals = [pin for pin in pins if pin["use"] not in SUPPLY_USES]
    supplies = {pin["name"]: pin for pin in pins if pin["use"] in SUPPLY_USES}
    print(f"views_lef: {name} {box_text(die)}, {len(signals)} signal pins, supplies {' '.join(supplies)}")

    # Supply pins at the bumps
    bump_files = {}
    for path in args.bumps:
        match = re.fullmatch(r"bumps_(\w+)\.vsrc", Path(path).name)
        if not match:
            fail(f"{path} is not named bumps_NET.vsrc")
        bump_files[match.group(1)] = path
    if set(bump_files) != set(supplies):
        fail(f"bump files for {sorted(bump_files)} but supply pins {sorted(supplies)}")
    straps = {net: [box for layer, box in pin["shapes"] if layer == BUMP_LAYER] for net, pin in supplies.items()}
    supply_pins = {}
    for net, path in bump_files.items():
        others = {other: shapes for other, shapes in straps.items() if other != net}
        supply_pins[net] = bump_pins(net, read_bumps(path), straps[net], others)
        print(f"views_lef: {net}, {len(supply_pins[net])} pins on {BUMP_LAYER} under its bumps")

    # Obstruct every used routing layer but a little around each pin, so the top's router can reach the pins. Signal
    # pins get two pitches, because the obstruction counts as wide metal and one pitch left a pin without access.
    layers = [layer for layer in obstructed if layer in pitches]
    skipped = [layer for layer in obstructed if layer not in pitches]
    if skipped:
        print(f"views_lef: no obstruction on {' '.join(skipped)}, which carry no routing")
    cutouts = {layer: db.Region() for layer in layers}
    for pin in signals:
        for layer, box in pin["shapes"]:
            if layer in cutouts:
                cutouts[layer].insert(box.enlarged(2 * pitches[layer], 2 * pitches[layer]) & die)
    for boxes in supply_pins.values():
        for box in boxes:
            cutouts[BUMP_LAYER].insert(box.enlarged(pitches[BUMP_LAYER], pitches[BUMP_LAYER]) & die)
    obstructions = {}
    for layer in layers:
        cover = (db.Region(die) - cutouts[layer]).decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids)
        obstructions[layer] = sorted((polygon.bbox() for polygon in cover.each()), key=lambda b: (b.bottom, b.left))
        if any(not polygon.is_box() for polygon in cover.each()):
            fail(f"the obstruction of {layer} does not split into rectangles")
    print(f"views_lef: obstructions on {' '.join(layers)}, "
          f"{sum(len(boxes) for boxes in obstructions.values())} rectangles")

    # Write the abstract
    out = [f"# {name} abstract, supply pins and obstructions written by flow/views_lef.py"]
    out += header
    out.append(f"MACRO {name}")
    out += macro
    for pin in signals:
        out += pin["text"]
    for net, boxes in supply_pins.items():
        out += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {supplies[net]['use']} ;"]
        for box in boxes:
            out += ["    PORT", f"      LAYER {BUMP_LAYER} ;", f"        RECT  {box_text(box)} ;", "    END"]
        out.append(f"  END {net}")
    out.append("  OBS")
    for layer in layers:
        out.append(f"    LAYER {layer} ;")
        out += [f"     RECT  {box_text(box)} ;" for box in obstructions[layer]]
    out += ["  END", f"END {name}", "END LIBRARY", ""]
    Path(args.out).write_text("\n".join(out))
    print(f"views_lef: wrote {args.out}")


if __name__ == "__main__":
    main()
