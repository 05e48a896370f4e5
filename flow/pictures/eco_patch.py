#!/usr/bin/env python3
"""Galax-HARQ ECO patch picture"""

import argparse
import re

import draw

PATCH_CELLS = ("eco_erase_read", "eco_erase_select")
NET_COLOURS = ("#d62728", "#1f77b4", "#2ca02c", "#9467bd", "#ff7f0e", "#8c564b", "#17becf", "#e377c2", "#bcbd22")


def routed_nets(path, names):
    """The pins and wire segments of the named nets of a DEF, in um."""
    with open(draw.need(path)) as stream:
        text = stream.read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        draw.fail(f"{path} has no NETS section")
    nets = {}
    for statement in text[start:end].split(";"):
        head = statement.strip()
        if not head.startswith("- "):
            continue
        name = head.split()[1].replace("\\", "")
        if name not in names:
            continue
        connections = head.split("+", 1)[0]
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", connections)]
        segments = draw.route_segments(statement.split("+ ROUTED", 1)[1]) if "+ ROUTED" in statement else []
        nets[name] = {"pins": pins, "segments": segments}
    missing = sorted(set(names) - set(nets))
    if missing:
        draw.fail(f"{path} has no net {', '.join(missing)}")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the ECO")
    parser.add_argument("--base", required=True, help="DEF of the layout that the ECO starts from")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--nets", nargs="+", required=True, help="the nets whose pins the patch changed")
    parser.add_argument("--run", required=True, help="the sign-off run's folder")
    parser.add_argument("--name", help="the run's name in the records, where its folder has another")
    parser.add_argument("--cells", nargs="+", default=list(PATCH_CELLS), help="the patch cells, drawn in red")
    parser.add_argument("--base-name", default="release 1.1", help="the base layout's release, for the legend")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    run = draw.run_name(args.run, args.name)

    # Read both layouts
    sizes = draw.read_lef_sizes(args.lef)
    design = draw.read_def(args.def_file)
    base = draw.read_def(args.base)
    masters = {name: master for name, master, *_ in base["components"]}
    cells = {name: (master, draw.footprint(master, x, y, orient, sizes))
             for name, master, x, y, orient in design["components"]}
    missing = [name for name in args.cells if name not in cells]
    if missing:
        draw.fail(f"{args.def_file} has no patch cell {', '.join(missing)}")
    nets = routed_nets(args.def_file, args.nets)
    old_nets = routed_nets(args.base, [name for name in args.nets if not name.startswith("eco_")])
    swapped = [name for name, (master, _) in cells.items() if name in masters and masters[name] != master]
    added = [name for name in cells if name not in masters]
    print(f"eco patch: {len(added)} cells added, {len(swapped)} taken to another threshold voltage, "
          f"{len(nets)} nets drawn")

    # Frame the changed nets' pins
    xs, ys = [], []
    for net in nets.values():
        for inst, _ in net["pins"]:
            if inst in cells:
                box = cells[inst][1]
                xs += [box[0], box[2]]
                ys += [box[1], box[3]]
    area = [min(xs) - 2.5, min(ys) - 2.5 - 1.0 * (2 + (len(nets) + 3) // 4), max(xs) + 2.5, max(ys) + 2.5]
    spare = (area[3] - area[1]) - (area[2] - area[0])
    if spare > 0:
        area = [area[0] - spare / 2, area[1], area[2] + spare / 2, area[3]]
    canvas = draw.Canvas(area, 1400)

    # Draw the cells, the release 1.1 wires faintly, then the ECO's wires and the patch cells
    filler = canvas.layer(fill="#f4f4f4", frame="#d0d0d0")
    logic = canvas.layer(fill="#d9dde6", frame="#a0a8b8")
    repaired = canvas.layer(fill="#ffd8a8", frame="#e07b1f")
    old_wire = canvas.layer(fill="#b0b0b0")
    wires = [canvas.layer(fill=colour) for colour in NET_COLOURS]
    patch = canvas.layer(fill="#ff4d4d", frame="#000000")
    text = canvas.layer(frame="#101010")
    for name, (master, box) in cells.items():
        if box[2] < area[0] or box[0] > area[2] or box[3] < area[1] or box[1] > area[3]:
            continue
        if name in args.cells:
            continue
        layer = repaired if name in swapped else filler if master.startswith(("FILLER", "DECAP", "TAP")) else logic
        canvas.box(layer, box)
    for net in old_nets.values():
        for _, start, end in net["segments"]:
            canvas.line(old_wire, [start, end], 0.05)
    entries = []
    for index, (name, net) in enumerate(sorted(nets.items())):
        layer = wires[index % len(wires)]
        for _, start, end in net["segments"]:
            canvas.line(layer, [start, end], 0.03)
        entries.append((layer, name))
    for name in args.cells:
        canvas.box(patch, cells[name][1])
        box = cells[name][1]
        canvas.text(text, (box[0] + box[2]) / 2, box[3] + 0.1, name, 0.35, align="center")

    # Legend and source
    size = 0.5
    rows = [entries[index:index + 4] for index in range(0, len(entries), 4)]
    for number, row in enumerate(rows):
        draw.legend(canvas, area[0] + 0.3, area[1] + 1.6 + (len(rows) - number) * 1.0, row, size * 0.8, text)
    keys = [(patch, "patch cells")] + ([(repaired, f"{len(swapped)} cells taken to SLVT")] if swapped else [])
    draw.legend(canvas, area[0] + 0.3, area[1] + 1.6, keys + [(old_wire, f"{args.base_name} wires")], size * 0.8, text)
    canvas.text(text, area[0] + 0.3, area[1] + 0.4,
                f"run {run}, commit {draw.commit()}, {args.def_file} (md5 {draw.digest(args.def_file)})", size * 0.7)
    canvas.save(args.out)


if __name__ == "__main__":
    main()
