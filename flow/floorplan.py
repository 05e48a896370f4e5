#!/usr/bin/env python3
"""Galax-HARQ floorplan"""

import argparse
import json
import math
import re
import sys
from collections import Counter
from pathlib import Path

# Outline targets
UTILIZATION = 0.50
ASPECT = 1.9
ASPECT_LIMITS = (1.0, 2.0)
CORE_MARGIN = 2.16

# Bank row
BANK = "fakeram7_2048x39"
BANKS = 16
CHANNEL = 10.0
PAIRS_WEST = 6
PAIRS_EAST = 2
BANK_SENSOR_GAP = 16.0

# Sensor
SENSOR = "pvt_sensor"
SENSOR_X = 0.70
SENSOR_Y = 0.35
SENSOR_BLOCKAGE = 15.0
CELL_KEEPOUT = 8.0

# Datapath band
TABLE = "fakeram7_64x28"
BAND_HEIGHT = 75.0
MACRO_HALO = 2.0

# Pins
EDGE_PIN_LAYER = "M4"
NORTH_PIN_LAYER = "M5"
PIN_SPACING = 0.48
BAND_PIN_MARGIN = 4.0
CLK_CHAINS = 16
SCAN_PIN_SPAN = 0.25

# Routing layers, M8 and M9 kept for the supply
SIGNAL_LAYERS = "M2-M7"
CLOCK_LAYERS = "M4-M7"
POWER_ONLY_LAYERS = ("M8", "M9")

# Power mesh
MESH_STEP = 25.0
MESH_WIDTH = 1.6
BUMP_SIZE = 16.0
BUMP_FEED_OFFSETS = (-6.0, 0.0, 6.0)
SUPPLY_VOLTS = {"VDD": 0.63, "VSS": 0.0, "VDDS": 0.63}

# Grids of the kit
M4_PITCH = 0.048
M5_PITCH = 0.048
TRACK_OFFSET = 0.012

SCAN_TWINS = (
    (re.compile(r"^DFFHQNx(\d)_(ASAP7_75t_\w+)$"), "SDFHx{}_{}"),
    (re.compile(r"^DFFLQNx(\d)_(ASAP7_75t_\w+)$"), "SDFLx{}_{}"),
)


def snap(value, grid, mode=round):
    return round(mode(value / grid + 1e-9) * grid, 6)


def read_lef_sizes(paths):
    sizes = {}
    sites = {}
    for path in paths:
        macro = None
        site = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SITE" and len(words) == 2:
                site = words[1]
            elif words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if macro:
                    sizes[macro] = size
                elif site:
                    sites[site] = size
            elif words[0] == "END" and len(words) == 2 and words[1] in (macro, site):
                macro = None
                site = None
    return sizes, sites


def read_netlist(path):
    text = Path(path).read_text()
    module = re.search(r"^\s*module\s+(\w+)", text, re.M)
    if not module:
        sys.exit(f"floorplan: no module in {path}")
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?([^;]+);", text, re.M):
        direction, _, msb, lsb, names = match.groups()
        for name in names.split(","):
            name = name.strip()
            if msb is None:
                ports.append((name, direction))
            else:
                low, high = sorted((int(msb), int(lsb)))
                ports.extend((f"{name}[{bit}]", direction) for bit in range(low, high + 1))
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
    instances = []
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        master, name = match.groups()
        if master not in keywords:
            instances.append((master, name.lstrip("\\")))
    return module.group(1), ports, instances


def cell_areas(instances, sizes):
    macros = Counter()
    cells = 0.0
    scan_cells = 0.0
    flops = Counter()
    missing = Counter()
    for master, _ in instances:
        if master in (BANK, TABLE, SENSOR):
            macros[master] += 1
            continue
        if master not in sizes:
            missing[master] += 1
            continue
        area = sizes[master][0] * sizes[master][1]
        cells += area
        twin = scan_twin(master)
        if twin and twin in sizes:
            flops[master] += 1
            area = sizes[twin][0] * sizes[twin][1]
        elif master.startswith("DFF"):
            flops[master] += 1
        scan_cells += area
    return macros, cells, scan_cells, flops, missing


def scan_twin(master):
    for pattern, twin in SCAN_TWINS:
        match = pattern.match(master)
        if match:
            return twin.format(*match.groups())
    return None


def outline(macro_area, cell_area, bank, sensor, row_height, site_width):
    core_area = (macro_area + cell_area) / UTILIZATION
    width = math.sqrt(core_area * ASPECT)
    pair = 2 * bank[0] + CHANNEL
    sensor_half = sensor[0] / 2

    # west pairs flush with the core edge, then the gap and the sensor at 70% of the die
    west_limit = (CORE_MARGIN + PAIRS_WEST * pair + BANK_SENSOR_GAP + sensor_half) / SENSOR_X - 2 * CORE_MARGIN
    # east pairs flush with the opposite edge
    east_limit = (PAIRS_EAST * pair + BANK_SENSOR_GAP + sensor_half + CORE_MARGIN - (1 - SENSOR_X) * 2 * CORE_MARGIN) / (1 - SENSOR_X)
    row_limit = max(west_limit, east_limit)
    width = max(width, row_limit)
    width = snap(width, site_width, math.ceil)

    height = core_area / width
    band_limit = bank[1] + MACRO_HALO + BAND_HEIGHT
    height = max(height, band_limit)
    height = snap(height, 2 * row_height, math.ceil)
    return width, height, row_limit, band_limit


def place_banks(core, bank, sensor_box):
    width, height = bank
    pair = 2 * width + CHANNEL
    banks = []
    west_x = core[0]
    east_x = core[2] - PAIRS_EAST * pair
    for index in range(BANKS):
        pair_index = index // 2
        if pair_index < PAIRS_WEST:
            pair_x = west_x + pair_index * pair
        else:
            pair_x = east_x + (pair_index - PAIRS_WEST) * pair
        if index % 2 == 0:
            x, orient = pair_x, "MY"
        else:
            x, orient = pair_x + width + CHANNEL, "R0"
        banks.append({"index": index, "x": round(x, 3), "y": core[1], "orient": orient,
                      "box": [round(x, 3), core[1], round(x + width, 3), round(core[1] + height, 3)]})
    west_gap = sensor_box[0] - banks[2 * PAIRS_WEST - 1]["box"][2]
    east_gap = banks[2 * PAIRS_WEST]["box"][0] - sensor_box[2]
    return banks, west_gap, east_gap


def spread(wanted, low, high, spacing):
    """Keeps pins in wanted order and at least spacing apart, as near their wanted places as room allows."""
    order = sorted(range(len(wanted)), key=lambda i: wanted[i])
    placed = [0.0] * len(wanted)
    position = low
    for i in order:
        position = max(wanted[i], position)
        placed[i] = position
        position += spacing
    position = high
    for i in reversed(order):
        placed[i] = min(placed[i], position)
        position = placed[i] - spacing
    if placed and min(placed) < low - 1e-6:
        sys.exit(f"floorplan: {len(wanted)} pins do not fit between {low} and {high} um")
    return placed


def edge_pins(names, low, high):
    step = (high - low) / max(len(names), 1)
    return [(name, low + (i + 0.5) * step) for i, name in enumerate(names)]


def place_pins(ports, die, core, bank_top, bank_centroid, sensor_center):
    names = [name for name, _ in ports]
    base = {name: re.sub(r"\[\d+\]$", "", name) for name in names}
    bit = {name: int(m.group(1)) if (m := re.search(r"\[(\d+)\]$", name)) else 0 for name in names}

    def group(prefix_list):
        chosen = [n for n in names if base[n] in prefix_list]
        return sorted(chosen, key=lambda n: (prefix_list.index(base[n]), bit[n]))

    band_low = bank_top + BAND_PIN_MARGIN
    band_high = core[3] - BAND_PIN_MARGIN
    pins = []

    # ingress west, header bits to the north next to the table
    west = group(["in_llr", "in_valid", "in_sop", "in_ready", "in_hdr"])
    for name, y in edge_pins(west, band_low, band_high):
        pins.append({"name": name, "edge": "west", "layer": EDGE_PIN_LAYER, "x": die[0], "y": y})

    # egress east
    east = group(["out_llr", "out_sop", "out_eop", "out_id", "out_valid", "out_active", "out_credit"])
    for name, y in edge_pins(east, band_low, band_high):
        pins.append({"name": name, "edge": "east", "layer": EDGE_PIN_LAYER, "x": die[2], "y": y})

    # north: clock and test at the middle, sensor group above the sensor, ring between them
    middle = (die[0] + die[2]) / 2
    ring_center = (middle + sensor_center[0]) / 2
    wanted = {}
    for offset, name in enumerate(["scan_mode", "scan_en", "clk", "rst_n"]):
        wanted[name] = middle + (offset - 2) * 2 * PIN_SPACING
    sensor_group = ["scan_in[17]", "rst_sns_n", "clk_sns", "sns_alarm", "scan_out[17]"]
    for offset, name in enumerate(sensor_group):
        wanted[name] = sensor_center[0] + (offset - 2) * 2 * PIN_SPACING
    ring_group = group(["ring_in", "ring_in_valid"]) + ["clk_ring", "rst_ring_n", "scan_in[16]", "scan_out[16]"] \
        + group(["ring_out_valid", "ring_out"])
    for offset, name in enumerate(ring_group):
        wanted[name] = ring_center + (offset - len(ring_group) / 2) * PIN_SPACING
    # clk chains are cut by place from the flip-flops, which crowd over the bank centroid
    span_low = max(core[0], bank_centroid - SCAN_PIN_SPAN * (core[2] - core[0]))
    span_high = min(core[2], bank_centroid + SCAN_PIN_SPAN * (core[2] - core[0]))
    strip = (span_high - span_low) / CLK_CHAINS
    for chain in range(CLK_CHAINS):
        center = span_low + (chain + 0.5) * strip
        wanted[f"scan_in[{chain}]"] = center - 2 * PIN_SPACING
        wanted[f"scan_out[{chain}]"] = center + 2 * PIN_SPACING

    placed_names = {p["name"] for p in pins}
    leftover = [n for n in names if n not in placed_names and n not in wanted]
    if leftover:
        sys.exit(f"floorplan: ports with no edge: {' '.join(leftover)}")
    unknown = [n for n in wanted if n not in names]
    if unknown:
        sys.exit(f"floorplan: netlist lacks ports {' '.join(unknown)}")
    north = list(wanted)
    xs = spread([wanted[n] for n in north], core[0] + BAND_PIN_MARGIN, core[2] - BAND_PIN_MARGIN, PIN_SPACING)
    for name, x in zip(north, xs):
        pins.append({"name": name, "edge": "north", "layer": NORTH_PIN_LAYER, "x": x, "y": die[3]})

    for pin in pins:
        if pin["edge"] == "north":
            pin["x"] = snap(pin["x"] - TRACK_OFFSET, M5_PITCH) + TRACK_OFFSET
        else:
            pin["y"] = snap(pin["y"] - TRACK_OFFSET, M4_PITCH) + TRACK_OFFSET
        pin["x"] = round(pin["x"], 3)
        pin["y"] = round(pin["y"], 3)
    return pins


def mesh(core, sensor_center, sensor_box):
    """M9 runs north-south and M8 east-west; straps alternate every MESH_STEP, so each net is on twice that pitch."""
    xc, yc = sensor_center
    margin = MESH_WIDTH
    first_x = xc - MESH_STEP * math.floor((xc - core[0] - margin) / MESH_STEP)
    first_y = yc - MESH_STEP * math.floor((yc - core[1] - margin) / MESH_STEP)
    # the strap over the sensor centre is VDD on M9 and VSS on M8, so the crossing there has no core bump
    m9 = []
    x = first_x
    while x <= core[2] - margin:
        k = round((x - xc) / MESH_STEP)
        m9.append({"net": "VDD" if k % 2 == 0 else "VSS", "x": round(x, 3)})
        x += MESH_STEP
    m8 = []
    y = first_y
    while y <= core[3] - margin:
        k = round((y - yc) / MESH_STEP)
        m8.append({"net": "VSS" if k % 2 == 0 else "VDD", "y": round(y, 3)})
        y += MESH_STEP

    bumps = []
    for strap_x in m9:
        for strap_y in m8:
            if strap_x["net"] == strap_y["net"]:
                bumps.append({"net": strap_x["net"], "x": strap_x["x"], "y": strap_y["y"]})
    bumps.append({"net": "VDDS", "x": round(xc, 3), "y": round(yc, 3)})

    window = [round(sensor_box[0] - MACRO_HALO, 3), round(sensor_box[1] - MACRO_HALO, 3),
              round(sensor_box[2] + MACRO_HALO, 3), round(sensor_box[3] + MACRO_HALO, 3)]
    return {
        "step": MESH_STEP,
        "width": MESH_WIDTH,
        "m9": m9,
        "m8": m8,
        "bumps": bumps,
        "sensor_window": window,
    }


def tcl_box(values):
    return " ".join(f"{v:.3f}" for v in values)


def write_tcl(path, plan):
    lines = ["# Floorplan data, written by flow/floorplan.py", ""]

    def scalar(key, value):
        lines.append(f"dict set floorplan {key} {{{value}}}")

    def box(key, value):
        scalar(key, tcl_box(value))

    box("die", plan["die"])
    box("core", plan["core"])
    scalar("site", plan["site"])
    scalar("signal_layers", SIGNAL_LAYERS)
    scalar("clock_layers", CLOCK_LAYERS)
    for bank in plan["banks"]:
        scalar(f"bank {bank['index']}", f"{bank['x']:.3f} {bank['y']:.3f} {bank['orient']}")
    table = plan["table"]
    scalar("table", f"{table['x']:.3f} {table['y']:.3f} {table['orient']}")
    sensor = plan["sensor"]
    scalar("sensor", f"{sensor['x']:.3f} {sensor['y']:.3f} {sensor['orient']}")
    box("keepout", plan["keepout"])
    scalar("halo", MACRO_HALO)
    lines.append("")
    for pin in plan["pins"]:
        lines.append(f"dict set floorplan pin {{{pin['name']}}} {{{pin['layer']} {pin['x']:.3f} {pin['y']:.3f}}}")
    lines.append("")
    power = plan["power"]
    scalar("mesh_width", f"{power['width']:.3f}")
    lines.append("dict set floorplan m9 {" + " ".join(f"{{{s['net']} {s['x']:.3f}}}" for s in power["m9"]) + "}")
    lines.append("dict set floorplan m8 {" + " ".join(f"{{{s['net']} {s['y']:.3f}}}" for s in power["m8"]) + "}")
    box("sensor_window", power["sensor_window"])
    Path(path).write_text("\n".join(lines) + "\n")


def bank_centroid_of(banks):
    return sum((b["box"][0] + b["box"][2]) / 2 for b in banks) / len(banks)


def write_sources(path, bumps):
    lines = ["# Bump feed points for the [power] table of the sign-off configuration, written by flow/floorplan.py", ""]
    lines.append("[power]")
    for net in ("VDD", "VSS", "VDDS"):
        points = [f'["M9", {b["x"]:.3f}, {b["y"] + dy:.3f}]' for b in bumps if b["net"] == net for dy in BUMP_FEED_OFFSETS]
        lines.append(f"sources.{net} = [")
        lines.extend(f"  {point}," for point in points)
        lines.append("]")
    Path(path).write_text("\n".join(lines) + "\n")


def write_bumps(out, bumps):
    for net, volts in SUPPLY_VOLTS.items():
        lines = [f"{b['x']:.3f}, {b['y']:.3f}, {BUMP_SIZE:.0f}, {volts}" for b in bumps if b["net"] == net]
        (out / f"bumps_{net}.vsrc").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--site", default="asap7sc7p5t")
    parser.add_argument("--cell-area", type=float, help="cell area with scan in um2, in place of the netlist's")
    parser.add_argument("--out", required=True, help="output folder")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Read the views
    sizes, sites = read_lef_sizes(args.lef)
    for needed in (BANK, TABLE, SENSOR):
        if needed not in sizes:
            sys.exit(f"floorplan: no LEF gives the size of {needed}")
    if args.site not in sites:
        sys.exit(f"floorplan: no LEF gives site {args.site}")
    site_width, row_height = sites[args.site]
    bank, table, sensor = sizes[BANK], sizes[TABLE], sizes[SENSOR]
    print(f"floorplan: bank {bank[0]} x {bank[1]} um, table {table[0]} x {table[1]} um, sensor {sensor[0]} x {sensor[1]} um")

    # Measure the netlist
    top, ports, instances = read_netlist(args.netlist)
    macros, cell_area, scan_area, flops, missing = cell_areas(instances, sizes)
    if missing:
        sys.exit(f"floorplan: cells with no LEF size: {dict(missing)}")
    if macros[BANK] != BANKS or macros[TABLE] != 1 or macros[SENSOR] != 1:
        sys.exit(f"floorplan: expected {BANKS} banks, one table and one sensor, found {dict(macros)}")
    no_twin = {m: n for m, n in flops.items() if not scan_twin(m)}
    if no_twin:
        sys.exit(f"floorplan: flip-flops with no scan twin: {no_twin}")
    if args.cell_area:
        print(f"floorplan: cell area {args.cell_area:.1f} um2 given, netlist has {scan_area:.1f} um2 with scan")
        scan_area = args.cell_area
    macro_area = sum(sizes[m][0] * sizes[m][1] * n for m, n in macros.items())
    print(f"floorplan: {top}, {len(instances)} instances, {sum(flops.values())} flip-flops")
    print(f"floorplan: macros {macro_area:.1f} um2, cells {cell_area:.1f} um2, {scan_area:.1f} um2 with scan")

    # Size the outline
    core_width, core_height, row_limit, band_limit = outline(macro_area, scan_area, bank, sensor, row_height, site_width)
    die = [0.0, 0.0, round(core_width + 2 * CORE_MARGIN, 3), round(core_height + 2 * CORE_MARGIN, 3)]
    core = [CORE_MARGIN, CORE_MARGIN, round(CORE_MARGIN + core_width, 3), round(CORE_MARGIN + core_height, 3)]
    utilization = (macro_area + scan_area) / (core_width * core_height)
    aspect = core_width / core_height
    print(f"floorplan: core {core_width:.3f} x {core_height:.3f} um (row needs {row_limit:.1f} wide, band {band_limit:.1f} tall)")
    print(f"floorplan: die {die[2]:.3f} x {die[3]:.3f} um, utilization {100 * utilization:.1f}%, aspect {aspect:.2f}")
    if not ASPECT_LIMITS[0] <= aspect <= ASPECT_LIMITS[1]:
        sys.exit(f"floorplan: aspect {aspect:.2f} outside {ASPECT_LIMITS}")

    # Place the sensor, then the banks around it
    sensor_x = snap(SENSOR_X * die[2] - sensor[0] / 2, M5_PITCH)
    sensor_y = snap(SENSOR_Y * die[3] - sensor[1] / 2, M4_PITCH)
    sensor_box = [sensor_x, sensor_y, round(sensor_x + sensor[0], 3), round(sensor_y + sensor[1], 3)]
    sensor_center = ((sensor_box[0] + sensor_box[2]) / 2, (sensor_box[1] + sensor_box[3]) / 2)
    banks, west_gap, east_gap = place_banks(core, bank, sensor_box)
    bank_top = round(core[1] + bank[1], 3)
    print(f"floorplan: sensor centre {sensor_center[0]:.3f}, {sensor_center[1]:.3f} um "
          f"({100 * sensor_center[0] / die[2]:.2f}% and {100 * sensor_center[1] / die[3]:.2f}% of the die)")
    print(f"floorplan: sensor to banks {west_gap:.2f} um west, {east_gap:.2f} um east")
    if min(west_gap, east_gap) < BANK_SENSOR_GAP - 1e-6:
        sys.exit(f"floorplan: sensor closer than {BANK_SENSOR_GAP} um to a bank")

    # Keep every cell out of the band around the sensor
    keepout = [sensor_box[0] - SENSOR_BLOCKAGE, sensor_box[1] - SENSOR_BLOCKAGE,
               sensor_box[2] + SENSOR_BLOCKAGE, sensor_box[3] + SENSOR_BLOCKAGE]
    keepout = [round(v, 3) for v in keepout]

    pins = place_pins(ports, die, core, bank_top, bank_centroid_of(banks), sensor_center)
    power = mesh(core, sensor_center, sensor_box)

    # Table between the ingress pins and the bank centroid, where the header unit lands, pins facing east to it.
    # Centre it on the nearest VDD bump in the band: at the band's top edge, 35 um from the last bump row, its 1 mW
    # dropped VDD by 3.6%.
    bank_centroid = bank_centroid_of(banks)
    target = ((core[0] + bank_centroid) / 2, core[3] - table[1] / 2 - MACRO_HALO)
    band_bumps = [b for b in power["bumps"] if b["net"] == "VDD" and b["y"] - table[1] / 2 - MACRO_HALO > bank_top]
    bump = min(band_bumps, key=lambda b: math.hypot(b["x"] - target[0], b["y"] - target[1]))
    table_x = snap(bump["x"] - table[0] / 2, site_width)
    table_y = snap(bump["y"] - table[1] / 2, M4_PITCH, math.floor)
    table_place = {"x": table_x, "y": table_y, "orient": "MY",
                   "box": [table_x, table_y, round(table_x + table[0], 3), round(table_y + table[1], 3)]}
    print(f"floorplan: table centred on the VDD bump at {bump['x']:.3f}, {bump['y']:.3f} um")
    print(f"floorplan: {len(pins)} pins, {len(power['m9'])} M9 and {len(power['m8'])} M8 straps, "
          f"{sum(b['net'] == 'VDD' for b in power['bumps'])} VDD, {sum(b['net'] == 'VSS' for b in power['bumps'])} VSS "
          f"and {sum(b['net'] == 'VDDS' for b in power['bumps'])} VDDS bumps")

    plan = {
        "generator": "flow/floorplan.py",
        "top": top,
        "netlist": str(args.netlist),
        "die": die,
        "core": core,
        "site": args.site,
        "area": {"macros": round(macro_area, 1), "cells": round(cell_area, 1), "cells_with_scan": round(scan_area, 1),
                 "utilization": round(utilization, 4), "aspect": round(aspect, 3)},
        "banks": banks,
        "bank_top": bank_top,
        "table": table_place,
        "sensor": {"x": sensor_x, "y": sensor_y, "orient": "R0", "box": sensor_box,
                   "center": [round(sensor_center[0], 3), round(sensor_center[1], 3)]},
        "keepout": keepout,
        "keepout_cells": CELL_KEEPOUT,
        "keepout_clock_buffers": SENSOR_BLOCKAGE,
        "pins": pins,
        "power": power,
        "layers": {"signal": SIGNAL_LAYERS, "clock": CLOCK_LAYERS, "power_only": list(POWER_ONLY_LAYERS)},
        "scan": {"clk": CLK_CHAINS, "clk_ring": 1, "clk_sns": 1},
    }
    (out / "floorplan.json").write_text(json.dumps(plan, indent=1) + "\n")
    write_tcl(out / "floorplan.tcl", plan)
    write_sources(out / "power_sources.toml", power["bumps"])
    write_bumps(out, power["bumps"])
    print(f"floorplan: wrote {out / 'floorplan.tcl'}, floorplan.json, power_sources.toml and the bump files")


if __name__ == "__main__":
    main()
