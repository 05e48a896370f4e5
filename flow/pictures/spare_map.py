#!/usr/bin/env python3
"""Galax-HARQ spare cell map"""

import argparse
import sys
from pathlib import Path

import draw

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "spares"))
import distance
import regions

REGION_COLOURS = ("#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#8c564b", "#e377c2", "#17becf", "#bcbd22", "#7f7f7f",
                  "#9467bd")
MARK = 6.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layout", required=True, help="folder with floorplan.json and floorplan.tcl")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--name", required=True, help="the run that made the DEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the layout and judge the groups
    try:
        plan = regions.load(draw.need(args.layout + "/floorplan.json").parent)
        library = distance.Library(args.lef)
        design = distance.Design(args.def_file, nets=True)
        region_list = regions.regions(plan)
        groups, misnamed = distance.spare_groups(design, library, [name for name, _ in region_list])
    except (distance.Unreadable, OSError, ValueError) as error:
        draw.fail(str(error))
    if not groups:
        draw.fail(f"{args.def_file} holds no spare group")
    complete = [group for group in groups.values() if group.complete]
    incomplete = [group for group in groups.values() if not group.complete]
    places = [(group.place[0], group.place[1], group.name) for group in complete]

    # Sort the cells and measure the logic cells against the complete groups
    logic, far, macros = [], [], []
    for cell in design.components:
        if cell.x is None:
            continue
        if library.is_macro(cell.master):
            macros.append(library.box(cell))
            continue
        if distance.PHYSICAL.match(cell.master) or cell.name.startswith("spare_"):
            continue
        box = library.box(cell)
        gap, _ = distance.nearest(places, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        (far if gap > distance.NEAR else logic).append(box)
    print(f"spare map: {len(groups)} groups, {len(complete)} complete, {len(incomplete)} incomplete, "
          f"{len(misnamed)} misnamed spares, {len(far)} of {len(far) + len(logic)} logic cells beyond "
          f"{distance.NEAR:g} um")
    die = [value / design.units for value in design.die]

    # Set the styles, painted in this order
    canvas = draw.Canvas([die[0] - 8, die[1] - 34, die[2] + 8, die[3] + 18], 1600)
    outline = canvas.layer(frame="#202020", dither=1)
    logic_layer = canvas.layer(fill="#dfe3ea")
    far_layer = canvas.layer(fill="#e05a5a")
    macro_layer = canvas.layer(fill="#efefef", frame="#808080", dither=0)
    region_frames = {name: canvas.layer(frame=REGION_COLOURS[index % len(REGION_COLOURS)], dither=1, width=2)
                     for index, (name, _) in enumerate(region_list)}
    region_marks = {name: canvas.layer(fill=REGION_COLOURS[index % len(REGION_COLOURS)], frame="#202020", dither=0)
                    for index, (name, _) in enumerate(region_list)}
    broken = canvas.layer(fill="#ff2020", frame="#ff2020")
    text = canvas.layer(frame="#101010")

    # Draw the cells, macros and region boxes
    canvas.box(outline, die)
    for box in logic:
        canvas.box(logic_layer, box)
    for box in far:
        canvas.box(far_layer, box)
    for box in macros:
        canvas.box(macro_layer, box)
    for name, box in region_list:
        canvas.box(region_frames[name], box)
        if name.startswith("chan"):
            canvas.text(text, (box[0] + box[2]) / 2, box[3] - 1.5, name, 3.5, align="right", vertical="center", turn=True)
        else:
            canvas.text(text, box[0] + 1, box[1] + 1, name, 3.5)

    # Mark the groups, complete ones by region, incomplete ones with a cross where their cells are
    for group in complete:
        x, y = group.place
        canvas.box(region_marks[group.region], [x - MARK / 2, y - MARK / 2, x + MARK / 2, y + MARK / 2])
    for group in incomplete:
        if group.place is None:
            continue
        x, y = group.place
        half = MARK / 2
        canvas.line(broken, [(x - half, y - half), (x + half, y + half)], 0.8)
        canvas.line(broken, [(x - half, y + half), (x + half, y - half)], 0.8)
        canvas.text(text, x + half + 0.5, y, group.name, 2.5, vertical="center")

    # Title, legend and source
    canvas.text(text, die[0], die[3] + 6, f"Spare cell groups by region, run {args.name}", 7)
    entries = [(logic_layer, f"logic cells within {distance.NEAR:g} um of a group ({len(logic):,})"),
               (far_layer, f"beyond {distance.NEAR:g} um ({len(far):,})"),
               (region_marks["band"], f"complete group, coloured by region ({len(complete)})"),
               (broken, f"incomplete group ({len(incomplete)})")]
    draw.legend(canvas, die[0], die[1] - 10, entries[:2], 4.5, text)
    draw.legend(canvas, die[0], die[1] - 18, entries[2:], 4.5, text)
    canvas.text(text, die[0], die[1] - 28,
                f"run {args.name}, commit {draw.commit()}, {args.def_file} (md5 {draw.digest(args.def_file)}); "
                "fill, taps, supply and routing not drawn", 3.5)
    canvas.save(args.out)


if __name__ == "__main__":
    main()
