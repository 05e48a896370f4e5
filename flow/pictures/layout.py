#!/usr/bin/env python3
"""Galax-HARQ placement picture"""

import argparse
import re

import draw

COLOURS = {"logic": "#7f93b8", "flop": "#3f9d5a", "clock": "#e07b1f", "hold": "#a45cc4"}
PIN_GROUPS = (
    ("ingress", re.compile(r"^in_"), "#1f77b4"),
    ("egress", re.compile(r"^out_"), "#d62728"),
    ("ring", re.compile(r"^(ring_|clk_ring|rst_ring_n|scan_(in|out)\[16\])"), "#2ca02c"),
    ("sensor", re.compile(r"^(clk_sns|rst_sns_n|sns_alarm|scan_(in|out)\[17\])"), "#9467bd"),
    ("clock, reset, test", re.compile(r"^(clk|rst_n|scan_)"), "#444444"),
)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--run", required=True, help="the sign-off run's folder")
    parser.add_argument("--name", help="the run's name in the records, where its folder has another")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    run = draw.run_name(args.run, args.name)

    # Read the layout
    sizes = draw.read_lef_sizes(args.lef)
    design = draw.read_def(args.def_file)
    groups = draw.classify(design, sizes)
    print(f"layout: {sum(len(cells) for cells in groups.values())} cells read, "
          + ", ".join(f"{len(cells)} {name}" for name, cells in groups.items()))
    if len(groups["macro"]) != 18 or len(design["blockages"]) != 1:
        draw.fail(f"expected 18 macros and one placement blockage, found {len(groups['macro'])} and "
                  f"{len(design['blockages'])}")
    die = design["die"]

    # Set the styles, painted in this order
    canvas = draw.Canvas([die[0] - 14, die[1] - 34, die[2] + 14, die[3] + 16], 1600)
    outline = canvas.layer(frame="#202020", dither=1)
    blockage = canvas.layer(fill="#e8b0b0", frame="#b03030", dither=6, width=2)
    cells = {name: canvas.layer(fill=colour) for name, colour in COLOURS.items()}
    macro = canvas.layer(fill="#d9d9d9", frame="#202020", dither=0, width=1)
    sensor = canvas.layer(fill="#f3e1a8", frame="#202020", dither=0, width=2)
    pins = {name: canvas.layer(fill=colour) for name, _, colour in PIN_GROUPS}
    text = canvas.layer(frame="#101010")
    keep_text = canvas.layer(frame="#b03030")

    # Draw the die and the keep-out as built
    canvas.box(outline, die)
    keepout = design["blockages"][0]
    canvas.box(blockage, keepout)

    # Draw the standard cells by group, fill and taps left out
    for name in COLOURS:
        for _, _, box in groups[name]:
            canvas.box(cells[name], box)

    # Outline and name the macros
    banks = sorted((box for name, master, box in groups["macro"] if draw.MACROS[master] == "bank"),
                   key=lambda box: box[0])
    for index, box in enumerate(banks):
        canvas.box(macro, box)
        canvas.text(text, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, f"bank {index}", 5.5,
                    align="center", vertical="center", turn=True)
    gap = None
    for name, master, box in groups["macro"]:
        if draw.MACROS[master] == "table":
            canvas.box(macro, box)
            canvas.text(text, box[2] + 1.5, (box[1] + box[3]) / 2, "table", 4.5, vertical="center")
        elif draw.MACROS[master] == "sensor":
            canvas.box(sensor, box)
            canvas.text(text, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, "sensor", 5,
                        align="center", vertical="center")
            gap = box[0] - keepout[0]
    if gap is None:
        draw.fail("the layout has no sensor")
    canvas.text(keep_text, (keepout[0] + keepout[2]) / 2, keepout[3] + 1.5, f"keep-out {gap:g} um", 4.5,
                align="center")

    # Mark the signal pins, enlarged so that they show
    counts = {name: 0 for name, _, _ in PIN_GROUPS}
    for pin in design["pins"]:
        if pin["use"] != "SIGNAL":
            continue
        group = next((name for name, pattern, _ in PIN_GROUPS if pattern.match(pin["name"])), None)
        if group is None:
            draw.fail(f"pin {pin['name']} fits no group")
        counts[group] += 1
        layer, (x0, y0, x1, y1) = pin["shapes"][0]
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        if x <= die[0] + 0.5:
            mark = [die[0] - 3, y - 0.3, die[0], y + 0.3]
        elif x >= die[2] - 0.5:
            mark = [die[2], y - 0.3, die[2] + 3, y + 0.3]
        else:
            mark = [x - 0.3, die[3], x + 0.3, die[3] + 3]
        canvas.box(pins[group], mark)
    canvas.text(text, die[0] - 8, 212, "ingress pins, M4", 4.5, align="center", vertical="center", turn=True)
    canvas.text(text, die[2] + 9, 212, "egress pins, M4", 4.5, align="center", vertical="center", turn=True)
    canvas.text(text, (die[0] + die[2]) / 2, die[3] + 4.5, "clock, ring, reset, scan and alarm pins, M5", 4.5,
                align="center")

    # Legend and source
    entries = [(cells[name], f"{label} ({len(groups[name]):,})") for name, label in
               (("logic", "logic"), ("flop", "flip-flops"), ("clock", "clock buffers and gates"),
                ("hold", "hold buffers"))]
    entries += [(pins[name], f"{name} pins ({counts[name]})") for name, _, _ in PIN_GROUPS]
    draw.legend(canvas, die[0], die[1] - 12, entries[:4], 4.5, text)
    draw.legend(canvas, die[0], die[1] - 20, entries[4:], 4.5, text)
    canvas.text(text, die[0], die[1] - 30,
                f"run {run}, commit {draw.commit()}, {args.def_file} (md5 {draw.digest(args.def_file)}); "
                "supply mesh, rails, routing, fill and taps not drawn", 4)
    canvas.save(args.out)


if __name__ == "__main__":
    main()
