#!/usr/bin/env python3
"""Spare cell list for the hand-off views"""

import argparse
import fnmatch
import re
import statistics
import sys
import time
import traceback
from collections import Counter, defaultdict, deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import distance
import regions

CLOCK_PORT = "clk"
TREE_CELL = re.compile(r"^(BUF|INV|CKINV)")
GATE = re.compile(r"^ICG")
LEAF_FLOP = re.compile(r"^(SDF|DFF)")
COLUMNS = ("name", "master", "vt", "x_um", "y_um", "centre_x_um", "centre_y_um", "orient", "group", "region",
           "clock_leaf_net", "clock_leaf_driver", "clock_leaf_distance_um", "in_use_on")


def say(message):
    print(f"spare list: {message}", flush=True)


def clock_leaves(design, library, masters):
    """Nets of the ungated clk tree that reach a flip-flop's CLK pin, each with its driver."""
    pins_of = defaultdict(list)
    for net, pins in design.nets.items():
        for instance, pin in pins:
            pins_of[instance].append((pin, net))
    roots = [net for net, pins in design.nets.items() if ("PIN", CLOCK_PORT) in pins]
    queue = deque(roots)
    seen = set(roots)
    leaves = {}
    tree_nets = 0

    # Follow buffers and inverters from the port, and stop at clock gates and every other cell
    while queue:
        net = queue.popleft()
        tree_nets += 1
        driver = None
        leaf = False
        for instance, pin in design.nets[net]:
            if instance == "PIN":
                driver = driver or f"PIN {pin}"
                continue
            master = masters.get(instance)
            if master is None:
                raise distance.Unreadable(f"net {distance.clean(net)} names {distance.clean(instance)}, "
                                          f"which COMPONENTS does not hold")
            if master not in library.sizes:
                raise distance.Unreadable(f"no LEF gives the pins of {master} on {distance.clean(net)}")
            if library.is_output(master, pin):
                driver = distance.clean(instance)
                continue
            if pin == "CLK" and LEAF_FLOP.match(master):
                leaf = True
            if TREE_CELL.match(master) and not GATE.match(master):
                for output, next_net in pins_of[instance]:
                    if library.is_output(master, output) and next_net not in seen:
                        seen.add(next_net)
                        queue.append(next_net)
        if leaf:
            leaves[net] = driver or "-"
    return roots, tree_nets, leaves


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--layout", required=True, type=Path, help="folder with floorplan.json and floorplan.tcl")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True, type=Path, help="TSV list")
    args = parser.parse_args()

    # Read the layout with its nets
    plan = regions.load(args.layout)
    region_names = [name for name, _ in regions.regions(plan)]
    library = distance.Library(args.lef)
    started = time.time()
    say(f"reading {args.def_file}")
    design = distance.Design(args.def_file, nets=True)
    say(f"{len(design.components)} components and {len(design.nets)} nets read in {time.time() - started:.1f} s")
    masters = {cell.name: cell.master for cell in design.components}
    cells = {cell.name: cell for cell in design.components}

    # Sort out the spares
    failures = []
    spares = [cell for cell in design.components if fnmatch.fnmatchcase(cell.name, regions.SPARE_PATTERN)]
    named = []
    for cell in spares:
        match = regions.NAME.match(cell.name)
        if not match or match["role"] not in distance.ROLES or distance.group_region(match["group"]) not in region_names:
            failures.append(f"spare {distance.clean(cell.name)} fits no spare_<group>_<role> name of a region")
        elif cell.x is None:
            failures.append(f"spare {cell.name} is not placed")
        else:
            named.append((cell, match["group"], match["role"]))
    if not spares:
        failures.append(f"{args.def_file} holds no spare cell ({regions.SPARE_PATTERN})")
    say(f"{len(spares)} spare cells in {len({group for _, group, _ in named})} groups")

    # Check the ties: the tie cell drives its group's net, every other input takes it, every other output is open
    pins_on = defaultdict(dict)
    for net, pins in design.nets.items():
        for instance, pin in pins:
            pins_on[instance][pin] = net
    signal_pins = defaultdict(list)
    for (master, pin), way in library.directions.items():
        signal_pins[master, way].append(pin)
    # A spare in use is on nets of the design: it is listed with them and its other inputs stay tied
    in_use = distance.spares_in_use(design)
    for name, nets in sorted(in_use.items()):
        say(f"{name} is in use on {' '.join(sorted(distance.clean(net) for net in nets))}")
    untied = []
    for cell, group, role in named:
        if cell.name in in_use:
            floating = [pin for pin in signal_pins[cell.master, "INPUT"] if pin not in pins_on.get(cell.name, {})]
            if floating:
                untied.append(cell.name)
            continue
        way = "OUTPUT" if role == "tie" else "INPUT"
        wanted = {pin: regions.tie_net(group) for pin in signal_pins[cell.master, way]}
        if pins_on.get(cell.name, {}) != wanted:
            untied.append(cell.name)
    if untied:
        failures.append(f"{len(untied)} spares are not tied to their group's {regions.tie_net('<group>')} net alone, "
                        f"or have an input left open in use, the first {untied[0]}")
    else:
        say(f"every input of a spare not in use is on its group's tie net and every other output is open; the "
            f"{len(in_use)} spares in use have no open input")

    # Trace the ungated clock tree
    roots, tree_nets, leaves = clock_leaves(design, library, masters)
    if not roots:
        failures.append(f"no net holds the port {CLOCK_PORT}")
    if not leaves:
        failures.append(f"no ungated {CLOCK_PORT} net reaches a flip-flop's CLK pin")
    leaf_cells = {}
    for net in leaves:
        members = {instance for instance, _ in design.nets[net] if instance != "PIN"}
        leaf_cells[net] = [library.centre(cells[name]) for name in members if not library.is_macro(masters[name])]
    say(f"ungated {CLOCK_PORT} tree: {tree_nets} nets from the port, {len(leaves)} leaf nets with "
        f"{sum(len(points) for points in leaf_cells.values())} cells")

    # Measure each spare flop to the nearest leaf net
    rows = []
    flop_distances = []
    orphans = []
    for cell, group, role in named:
        x0, y0, x1, y1 = library.box(cell)
        centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
        clock = ("-", "-", "-")
        if role == "flop" and cell.name not in in_use:
            best = (float("inf"), None)
            for net, points in leaf_cells.items():
                for x, y in points:
                    gap = abs(x - centre_x) + abs(y - centre_y)
                    if gap < best[0]:
                        best = (gap, net)
            if best[1] is None:
                orphans.append(cell.name)
            else:
                clock = (distance.clean(best[1]), leaves[best[1]], f"{best[0]:.3f}")
                flop_distances.append((best[0], cell.name, distance.clean(best[1])))
        use = " ".join(sorted(distance.clean(net) for net in in_use[cell.name])) if cell.name in in_use else "-"
        rows.append((cell.name, cell.master, distance.threshold(cell.master), f"{x0:.3f}", f"{y0:.3f}",
                     f"{centre_x:.3f}", f"{centre_y:.3f}", cell.orient, group, distance.group_region(group), *clock,
                     use))

    if orphans:
        failures.append(f"{len(orphans)} spare flops find no leaf net, the first {orphans[0]}")

    # Summarise
    by_region = Counter(row[9] for row in rows)
    by_threshold = Counter(row[2] for row in rows)
    say("by region: " + ", ".join(f"{name} {by_region[name]}" for name in region_names if by_region[name]))
    say("by threshold voltage: " + ", ".join(f"{name} {count}" for name, count in sorted(by_threshold.items())))
    if flop_distances:
        flop_distances.sort()
        gaps = [gap for gap, _, _ in flop_distances]
        worst = flop_distances[-1]
        say(f"{len(gaps)} spare flops, distance to the nearest ungated {CLOCK_PORT} leaf net: median "
            f"{statistics.median(gaps):.2f} um, worst {worst[0]:.2f} um ({worst[1]} to {worst[2]})")
    # Write the list only when it is whole, so that the views never hold a partial one
    args.out.unlink(missing_ok=True)
    for failure in failures:
        say(f"FAIL {failure}")
    if failures:
        say(f"no list written to {args.out}")
        return 1
    args.out.parent.mkdir(parents=True, exist_ok=True)
    with open(args.out, "w") as stream:
        stream.write("\t".join(COLUMNS) + "\n")
        for row in sorted(rows, key=lambda row: (row[9] != "band", row[9], row[8], row[0])):
            stream.write("\t".join(row) + "\n")
    say(f"PASS wrote {args.out}, {len(rows)} spares, every spare flop with its nearest leaf net")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (distance.Unreadable, OSError, ValueError, KeyError) as error:
        say(f"ERROR {error}")
        sys.exit(2)
    except Exception:
        traceback.print_exc()
        say("ERROR the list crashed")
        sys.exit(2)
