#!/usr/bin/env python3
"""Galax-HARQ layout view"""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

# DEF orientations as KLayout transformations
ORIENTATIONS = {"N": "r0", "S": "r180", "W": "r90", "E": "r270", "FN": "m90", "FS": "m0", "FW": "m45", "FE": "m135"}


def fail(message):
    sys.exit(f"views_gds: {message}")


def kit_layers(lyp):
    """Every layer and datatype that the kit's layer properties name."""
    layers = set()
    for source in ElementTree.parse(lyp).getroot().iter("source"):
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (source.text or "").strip())
        if match:
            layers.add((int(match.group(1)), int(match.group(2))))
    if not layers:
        fail(f"{lyp} names no layer")
    return layers


def def_placements(def_file, pattern):
    """Die box and the placement of each instance whose master matches pattern, from the DEF."""
    die, units, placements = None, None, {}
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif pattern.fullmatch(line.split()[2] if line.lstrip().startswith("- ") and len(line.split()) > 2 else ""):
                match = component.match(line)
                if not match:
                    fail(f"{def_file}: unread placement '{line.strip()}'")
                name, master, x, y, orient = match.groups()
                placements[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
            elif line.startswith("END COMPONENTS"):
                break
    if die is None or units is None:
        fail(f"{def_file} has no DIEAREA or UNITS")
    return db.DBox(*(value / units for value in die)), placements


def placement_key(transformation):
    return (round(transformation.angle), transformation.is_mirror(),
            round(transformation.disp.x * 1000), round(transformation.disp.y * 1000))


def lef_sizes(lefs, names):
    sizes = {}
    for lef in lefs:
        macro = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro in names:
                sizes[macro] = (float(words[1]), float(words[3]))
    missing = set(names) - set(sizes)
    if missing:
        fail(f"no LEF gives the size of {', '.join(sorted(missing))}")
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="the merged layout")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF, for die and macro places")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyp", required=True, help="the kit's layer properties")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the black boxes")
    parser.add_argument("--black-boxes", required=True, help="black-box masters, as a regular expression")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        fail(f"{args.gds} has the top cells {tops}, not {args.top} alone")
    top = layout.cell(args.top)
    die, placements = def_placements(args.def_file, re.compile(args.black_boxes))
    if top.dbbox() != die:
        fail(f"top cell box {top.dbbox()} is not the die {die}")
    print(f"views_gds: {args.top} {top.dbbox()}, {layout.cells()} cells")

    # Every black box must be a named, empty cell, placed where the DEF places its macro
    masters = sorted({master for master, *_ in placements.values()})
    sizes = lef_sizes(args.lef, masters)
    for master in masters:
        cell = layout.cell(master)
        if cell is None:
            fail(f"no cell {master}")
        if not cell.is_empty():
            fail(f"black box {master} is not empty")
        expected = {name: place for name, place in placements.items() if place[0] == master}
        found = [instance for instance in top.each_inst() if instance.cell.name == master]
        if len(found) != len(expected):
            fail(f"{len(found)} instances of {master}, the DEF places {len(expected)}")
        width, height = sizes[master]
        wanted = set()
        for _, x, y, orient in expected.values():
            turn = db.DCplxTrans(db.DTrans.from_s(ORIENTATIONS[orient]))
            box = turn * db.DBox(0, 0, width, height)
            wanted.add(placement_key(db.DCplxTrans(x - box.left, y - box.bottom) * turn))
        placed = {placement_key(instance.dcplx_trans) for instance in found}
        if placed != wanted:
            fail(f"{master} is placed at {sorted(placed - wanted)[:3]}, not as the DEF has it")
        print(f"views_gds: {master}, empty cell, {len(found)} instances placed as in the DEF")

        # List the top cell's own shapes over the first instance
        area = (found[0].dcplx_trans * db.DBox(0, 0, width, height)).to_itype(layout.dbu)
        over = []
        for index in layout.layer_indexes():
            shapes = top.begin_shapes_rec_overlapping(index, area)
            shapes.max_depth = 0
            count = sum(1 for _ in shapes.each())
            if count:
                info = layout.get_info(index)
                over.append(f"{info.layer}/{info.datatype} {count}")
        print(f"views_gds: top-cell shapes over one {master}: {', '.join(over) or 'none'}")

    # Drop layers outside the kit, such as the DEF reader's placement blockages
    allowed = kit_layers(args.lyp)
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if (info.layer, info.datatype) not in allowed:
            shapes = sum(cell.shapes(index).size() for cell in layout.each_cell())
            print(f"views_gds: dropped layer {info.layer}/{info.datatype} ({info.name or 'unnamed'}), "
                  f"{shapes} shapes, which the kit does not name")
            layout.delete_layer(index)

    save_options = db.SaveLayoutOptions()
    save_options.format = "GDS2"
    layout.write(args.out, save_options)
    print(f"views_gds: wrote {args.out}")


if __name__ == "__main__":
    main()
