#!/usr/bin/env python3
"""Galax-HARQ clock tree picture"""

import argparse
import json

import draw

DOMAINS = {"clk": ("#d9480f", "#f4a582"), "clk_ring": ("#1c5fd6", "#92b4f0"), "clk_sns": ("#1f8a3a", "#8fd19e")}
WIRE = 0.4
BUFFER = 1.8
SINK = 0.9


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--run", required=True, help="the sign-off run's folder")
    parser.add_argument("--name", help="the run's name in the records, where its folder has another")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    run = draw.run_name(args.run, args.name)

    # Read the layout and the run's clock arrivals
    figures = json.loads(draw.need(args.report).read_text()).get("figures", {})
    arrivals = {}
    for clock in DOMAINS:
        for corner in ("SS", "FF"):
            key = f"clock_arrival_{clock}_func_{corner}_ns"
            if key not in figures:
                draw.fail(f"{args.report} has no figure {key}")
            arrivals[clock, corner] = 1000 * figures[key]
    sizes = draw.read_lef_sizes(args.lef)
    design = draw.read_def(args.def_file, routes=True)
    groups = draw.classify(design, sizes)
    roots, drivers = draw.clock_roots(design)
    unrooted = [name for name, root in roots.items() if root not in DOMAINS]
    if unrooted:
        draw.fail(f"{len(unrooted)} clock nets reach no clock port, {unrooted[0]} first")
    boxes = {name: box for group in groups.values() for name, _, box in group}
    masters = {name: master for group in groups.values() for name, master, _ in group}

    # Sort tree cells and sinks by the clock that reaches them
    tree = {clock: [] for clock in DOMAINS}
    sinks = {clock: [] for clock in DOMAINS}
    for net, (inst, _) in drivers.items():
        if inst != "PIN":
            tree[roots[net]].append(inst)
    tree_cells = {inst for cells in tree.values() for inst in cells}
    for net, data in design["clock_nets"].items():
        for inst, pin in data["pins"]:
            if inst != "PIN" and inst not in tree_cells and pin.lower() == "clk":
                sinks[roots[net]].append(inst)
    wires = {clock: 0.0 for clock in DOMAINS}
    for net, data in design["clock_nets"].items():
        for _, start, end in data["segments"]:
            wires[roots[net]] += abs(end[0] - start[0]) + abs(end[1] - start[1])
    for clock in DOMAINS:
        gates = sum(masters[inst].startswith("ICG") for inst in tree[clock])
        print(f"clock_tree: {clock}, {len(tree[clock]) - gates} buffers, {gates} gates, {len(sinks[clock])} sinks, "
              f"{wires[clock]:.0f} um of wire")
        if not sinks[clock]:
            draw.fail(f"{clock} reaches no sink")

    # Draw the cells faintly, then wires, sinks and tree cells of each clock
    die = design["die"]
    canvas = draw.Canvas([die[0] - 6, die[1] - 40, die[2] + 6, die[3] + 6], 1600)
    outline = canvas.layer(frame="#303030", dither=1)
    faint = canvas.layer(fill="#e6e6e6")
    macro = canvas.layer(fill="#f2f2f2", frame="#909090")
    layers = {}
    for clock, (dark, light) in DOMAINS.items():
        layers[clock] = (canvas.layer(fill=light), canvas.layer(fill=dark), canvas.layer(fill=dark, frame="#000000"))
    gate_layer = canvas.layer(fill="#ffd43b", frame="#000000")
    text = canvas.layer(frame="#101010")
    canvas.box(outline, die)
    for name in ("logic", "flop", "hold"):
        for _, _, box in groups[name]:
            canvas.box(faint, box)
    for _, _, box in groups["macro"]:
        canvas.box(macro, box)
    for clock in DOMAINS:
        sink_layer, wire_layer, buffer_layer = layers[clock]
        for inst in sinks[clock]:
            box = boxes[inst]
            x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            canvas.box(sink_layer, [x - SINK / 2, y - SINK / 2, x + SINK / 2, y + SINK / 2])
    for clock in DOMAINS:
        sink_layer, wire_layer, buffer_layer = layers[clock]
        for net, data in design["clock_nets"].items():
            if roots[net] == clock:
                for _, start, end in data["segments"]:
                    canvas.line(wire_layer, [start, end], WIRE)
    for clock in DOMAINS:
        sink_layer, wire_layer, buffer_layer = layers[clock]
        for inst in tree[clock]:
            box = boxes[inst]
            x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            layer = gate_layer if masters[inst].startswith("ICG") else buffer_layer
            canvas.box(layer, [x - BUFFER / 2, y - BUFFER / 2, x + BUFFER / 2, y + BUFFER / 2])

    # Legend, arrivals and source
    entries = []
    for clock in DOMAINS:
        sink_layer, wire_layer, buffer_layer = layers[clock]
        buffers = sum(not masters[inst].startswith("ICG") for inst in tree[clock])
        entries.append((buffer_layer, f"{clock}: {buffers} buffers, {len(sinks[clock]):,} sinks"))
    gates = sum(masters[inst].startswith("ICG") for cells in tree.values() for inst in cells)
    entries.append((gate_layer, f"{gates} clock gates"))
    draw.legend(canvas, die[0] + 4, die[1] - 12, entries, 4.5, text)
    canvas.text(text, die[0] + 4, die[1] - 22,
                "mean arrival at the registers, func mode: " + ", ".join(
                    f"{clock} {arrivals[clock, 'SS']:.0f} ps at SS, {arrivals[clock, 'FF']:.0f} ps at FF"
                    for clock in DOMAINS), 4.0)
    canvas.text(text, die[0] + 4, die[1] - 32,
                f"run {run}, commit {draw.commit()}, {args.def_file} (md5 {draw.digest(args.def_file)}); "
                "wires widened, sinks drawn at their cell", 3.6)
    canvas.save(args.out)


if __name__ == "__main__":
    main()
