#!/usr/bin/env python3
"""Galax-HARQ placement density map"""

import argparse
import json

import numpy as np

import draw

LEVELS = 20
BIN = 5.4
FREE_SHARE = 0.25
PALE_RAMP = ("#f4f4f4", "#c6dbef", "#6baed6", "#2c7bb6", "#41ab5d", "#f0d43a", "#f28e1c", "#b71c1c")


def overlap(box, x0, y0, x1, y1):
    return max(0.0, min(box[2], x1) - max(box[0], x0)) * max(0.0, min(box[3], y1) - max(box[1], y0))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--plan", required=True, help="floorplan.json, for the core")
    parser.add_argument("--run", required=True, help="the sign-off run's folder")
    parser.add_argument("--name", help="the run's name in the records, where its folder has another")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    run = draw.run_name(args.run, args.name)

    # Read the layout
    plan = json.loads(draw.need(args.plan).read_text())
    sizes = draw.read_lef_sizes(args.lef)
    design = draw.read_def(args.def_file)
    groups = draw.classify(design, sizes)
    core = plan["core"]
    die = design["die"]
    columns = int(np.ceil((core[2] - core[0]) / BIN))
    rows = int(np.ceil((core[3] - core[1]) / BIN))

    # Sum the cell area of every bin, fill and taps left out, a cell split where it crosses a bin edge
    area = np.zeros((rows, columns))
    placed = 0.0
    for name in ("logic", "flop", "clock", "hold"):
        for _, _, box in groups[name]:
            placed += (box[2] - box[0]) * (box[3] - box[1])
            first = max(0, int((box[0] - core[0]) / BIN))
            last = min(columns - 1, int((box[2] - core[0]) / BIN))
            row = min(rows - 1, max(0, int(((box[1] + box[3]) / 2 - core[1]) / BIN)))
            for column in range(first, last + 1):
                x0 = core[0] + column * BIN
                area[row, column] += overlap(box, x0, box[1], x0 + BIN, box[3])

    # Take the free area of every bin from the core, less macros and the placement blockage
    free = np.zeros((rows, columns))
    obstacles = [box for _, _, box in groups["macro"]] + design["blockages"]
    for row in range(rows):
        for column in range(columns):
            x0, y0 = core[0] + column * BIN, core[1] + row * BIN
            x1, y1 = min(x0 + BIN, core[2]), min(y0 + BIN, core[3])
            blocked = sum(overlap(box, x0, y0, x1, y1) for box in obstacles)
            free[row, column] = max(0.0, (x1 - x0) * (y1 - y0) - blocked)
    used = free >= FREE_SHARE * BIN * BIN
    density = np.where(used, area / np.maximum(free, 1e-9), 0.0)
    peak = float(density[used].max())
    average = float(area[used].sum() / free[used].sum())
    print(f"density: {columns} x {rows} bins of {BIN} um, cell area {placed:.1f} um2, "
          f"{average:.1%} of the free area, peak bin {peak:.1%}")

    # Draw the bins, the macros and the blockage
    canvas = draw.Canvas([die[0] - 6, die[1] - 40, die[2] + 6, die[3] + 6], 1600)
    high = max(1.0, np.ceil(peak * 10) / 10)
    levels = [canvas.layer(fill=draw.ramp(i / (LEVELS - 1), PALE_RAMP)) for i in range(LEVELS)]
    macro = canvas.layer(fill="#d0d0d0", frame="#505050", dither=0)
    blockage = canvas.layer(fill="#e8b0b0", frame="#b03030", dither=6)
    outline = canvas.layer(frame="#303030", dither=1)
    text = canvas.layer(frame="#101010")
    canvas.box(outline, die)
    for row in range(rows):
        for column in range(columns):
            x0, y0 = core[0] + column * BIN, core[1] + row * BIN
            box = [x0, y0, min(x0 + BIN, core[2]), min(y0 + BIN, core[3])]
            if not used[row, column]:
                continue
            canvas.box(levels[min(LEVELS - 1, int(LEVELS * density[row, column] / high))], box)
    for _, master, box in groups["macro"]:
        canvas.box(macro, box)
    for box in design["blockages"]:
        canvas.box(blockage, box)

    # Scale and source
    bar = [die[0] + 4, die[1] - 12, die[0] + 190, die[1] - 7]
    labels = [(high * i / 4, f"{100 * high * i / 4:.0f}%") for i in range(5)]
    draw.colour_bar(canvas, bar, levels, 0.0, high, labels, 4.0, text)
    canvas.text(text, bar[2] + 4, (bar[1] + bar[3]) / 2,
                f"standard-cell area over free area, {BIN} um bins; mean {average:.1%}, peak {peak:.1%}", 4.0,
                vertical="center")
    canvas.text(text, die[0] + 4, die[1] - 30,
                f"run {run}, commit {draw.commit()}, {args.def_file} (md5 {draw.digest(args.def_file)}); "
                "fill, decaps and taps left out, grey bins are macros, red the sensor keep-out", 3.6)
    canvas.save(args.out)


if __name__ == "__main__":
    main()
