#!/usr/bin/env python3
"""Galax-HARQ static IR drop map"""

import argparse
import csv
import re
from pathlib import Path

import numpy as np

import draw

LEVELS = 32
BIN = 2.0
WIDTH = 1600
METAL = {"M5": "#f4eef8", "M6": "#e6e6e6", "M7": "#d8dde8", "M8": "#e8dccb", "M9": "#d5e5d5"}


def supply_volts(log):
    match = re.search(r"Supply voltage\s*:\s*(\S+) V", draw.need(log).read_text())
    if not match:
        draw.fail(f"{log} gives no supply voltage")
    return float(match.group(1))


def read_voltages(path, net):
    names, points, volts = [], [], []
    with open(draw.need(path)) as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            draw.fail(f"{path}: unexpected header {header}")
        for row in rows:
            if len(row) != 6 or row[1] != net:
                draw.fail(f"{path}: unparsed line {row}")
            names.append(row[0].replace("\\", ""))
            points.append((float(row[3]), float(row[4])))
            volts.append(float(row[5]))
    if not volts:
        draw.fail(f"{path} holds no node")
    return names, np.array(points), np.array(volts)


def read_currents(path):
    segments = []
    with open(draw.need(path)) as stream:
        rows = csv.reader(stream)
        next(rows, None)
        for row in rows:
            if len(row) != 7:
                draw.fail(f"{path}: unparsed line {row}")
            segments.append((row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]),
                             abs(float(row[6]))))
    if not segments:
        draw.fail(f"{path} holds no segment")
    return segments


def read_bumps(path):
    bumps = []
    for line in draw.need(path).read_text().splitlines():
        if line.strip():
            x, y, size, _ = (float(v) for v in line.split(","))
            bumps.append((x, y, size))
    return bumps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--net", required=True)
    parser.add_argument("--ir", required=True, help="the sign-off run's ir folder")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--limit", type=float, required=True, help="the specification's limit in percent")
    parser.add_argument("--run", required=True, help="the sign-off run's folder")
    parser.add_argument("--name", help="the run's name in the records, where its folder has another")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    run = draw.run_name(args.run, args.name)

    # Read the analysis and the layout
    ir = Path(args.ir)
    nominal = supply_volts(ir / f"{args.net}.log")
    names, points, volts = read_voltages(ir / f"{args.net}.voltage.csv", args.net)
    ground = nominal == 0.0
    if ground:
        nominal = supply_volts(ir / "VDD.log")
    drops = (volts if ground else nominal - volts) * 1000.0
    worst = int(np.argmax(drops))
    print(f"ir_map: {args.net}, {len(volts)} nodes, worst {drops[worst]:.2f} mV "
          f"({100 * drops[worst] / 1000 / nominal:.3f}%) at {names[worst]}")
    sizes = draw.read_lef_sizes(args.lef)
    design = draw.read_def(args.def_file, supply=args.net if len(volts) == 1 else None)
    macros = [(name, master, draw.footprint(master, x, y, orient, sizes))
              for name, master, x, y, orient in design["components"] if master in draw.MACROS]
    bumps = read_bumps(args.bumps)
    die = design["die"]

    # Zoom on the sensor for its own rail, and leave room for the scale below the map
    if len(volts) == 1:
        segments = read_currents(ir / f"{args.net}.current.csv")
        sensor = next(box for _, master, box in macros if draw.MACROS[master] == "sensor")
        view = [sensor[0] - 5, sensor[1] - 5, sensor[2] + 5, sensor[3] + 5]
    else:
        segments = []
        view = [die[0] - 6, die[1] - 6, die[2] + 6, die[3] + 6]
    pixel = (view[2] - view[0]) / WIDTH
    area = [view[0], view[1] - 112 * pixel, view[2], view[3]]
    canvas = draw.Canvas(area, WIDTH)
    high = max(drops[worst], 1e-6) if not segments else max(s[6] for s in segments) * 1e6
    metal = {name: canvas.layer(fill=colour, frame="#b0b0b0") for name, colour in METAL.items()}
    levels = [canvas.layer(fill=draw.ramp(i / (LEVELS - 1))) for i in range(LEVELS)]
    outline = canvas.layer(frame="#303030", dither=1)
    bump_layer = canvas.layer(frame="#000000", dither=1, width=2)
    macro_layer = canvas.layer(frame="#505050", dither=1)
    worst_layer = canvas.layer(frame="#000000", dither=1, width=3)
    text = canvas.layer(frame="#101010")

    def level(value):
        return levels[min(LEVELS - 1, int(LEVELS * value / high))]

    canvas.box(outline, die)
    if not segments:
        # Draw the worst drop of every bin
        columns = int(np.ceil((die[2] - die[0]) / BIN))
        rows = int(np.ceil((die[3] - die[1]) / BIN))
        column = np.clip(((points[:, 0] - die[0]) / BIN).astype(int), 0, columns - 1)
        row = np.clip(((points[:, 1] - die[1]) / BIN).astype(int), 0, rows - 1)
        binned = np.full((rows, columns), -1.0)
        np.maximum.at(binned, (row, column), drops)
        for r, c in zip(*np.nonzero(binned >= 0)):
            x, y = die[0] + c * BIN, die[1] + r * BIN
            canvas.box(level(binned[r, c]), [x, y, x + BIN, y + BIN])
        # The analysis gives each macro one node, drawn as a square at that node
        for name, (x, y), drop in zip(names, points, drops):
            if any(name == macro_name for macro_name, _, _ in macros):
                canvas.box(level(drop), [x - 3, y - 3, x + 3, y + 3])
                canvas.box(worst_layer if name == names[worst] else macro_layer, [x - 3, y - 3, x + 3, y + 3])
    else:
        # Draw the rail's wires under the analysis's resistors, vias left out
        for layer, width, path in design["supply"]:
            if layer not in METAL:
                draw.fail(f"{args.net} has a wire on {layer}, which has no colour")
            canvas.line(metal[layer], path, width)
        for pin in design["pins"]:
            if pin["net"] == args.net:
                for layer, box in pin["shapes"]:
                    canvas.box(metal[layer], box)
        for layer, x0, y0, other, x1, y1, amps in sorted(segments, key=lambda s: s[6]):
            if layer == other and (x0, y0) != (x1, y1):
                canvas.line(level(amps * 1e6), [(x0, y0), (x1, y1)], 0.25)
        x, y = points[worst]
        canvas.box(worst_layer, [x - 0.8, y - 0.8, x + 0.8, y + 0.8])
        canvas.text(text, sensor[0] + 0.5, sensor[3] + 0.5, "sensor", 1.0)
        canvas.text(text, x + 1.2, y + 0.3, f"sensor pin, {drops[worst]:.2f} mV", 0.8)

    # Outline the macros and the bumps
    for name, master, box in macros:
        canvas.box(macro_layer, box)
    for x, y, size in bumps:
        canvas.box(bump_layer, [x - size / 2, y - size / 2, x + size / 2, y + size / 2])
        if segments:
            canvas.text(text, x + size / 2 - 0.5, y + size / 2 - 0.5, f"{args.net} bump", 0.8, align="right",
                        vertical="top")
    x, y = points[worst]
    if not segments:
        canvas.box(worst_layer, [x - 5, y - 5, x + 5, y + 5])

    # Scale, figures and source
    bottom = view[1]
    bar = [view[0] + 30 * pixel, bottom - 30 * pixel, view[0] + 620 * pixel, bottom - 14 * pixel]
    marks = [high * i / 4 for i in range(5)]
    labels = [(value, f"{value:.0f}" if segments else f"{value:.1f}") for value in marks]
    draw.colour_bar(canvas, bar, levels, 0.0, high, labels, 13 * pixel, text)
    canvas.text(text, bar[2] + 12 * pixel, (bar[1] + bar[3]) / 2,
                "current in the resistor, uA" if segments else
                f"{'rise above 0 V' if ground else 'drop'}, mV (against {nominal:g} V)", 13 * pixel,
                vertical="center")
    if segments:
        used = sorted({layer for layer, _, _ in design["supply"]})
        draw.legend(canvas, view[0] + 1000 * pixel, bottom - 30 * pixel, [(metal[name], name) for name in used],
                    13 * pixel, text)
    percent = 100 * drops[worst] / 1000 / nominal
    summary = (f"{args.net} static IR drop, worst {drops[worst]:.2f} mV ({percent:.2f}%) at {names[worst]} "
               f"({x:.1f}, {y:.1f}); the specification allows {args.limit:g}%")
    if segments:
        summary = (f"{args.net}: the voltage file holds one node, {drops[worst]:.2f} mV ({percent:.2f}%) at the "
                   f"sensor pin; the specification allows {args.limit:g}%")
    canvas.text(text, view[0] + 10 * pixel, bottom - 80 * pixel, summary, 14 * pixel)
    canvas.text(text, view[0] + 10 * pixel, bottom - 104 * pixel,
                f"run {run}, commit {draw.commit()}, {args.ir}/{args.net}.voltage.csv"
                + (" and .current.csv" if segments else ""), 12 * pixel)
    canvas.save(args.out)


if __name__ == "__main__":
    main()
