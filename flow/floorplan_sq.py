#!/usr/bin/env python3
"""Galax-HARQ floorplan of the square-slot derivative (sq)"""

import argparse
import json
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import floorplan as base  # noqa: E402  the base's readers, pin spreading and writers

# Outline: the die of the 356.0 um slot, the base's core margin and utilization
DIE = 355.860
CORE_MARGIN = base.CORE_MARGIN
ASPECT_LIMITS = (0.999, 1.001)

# Banks upright, in facing pairs around 10 um channels, in two tiers with a spine between them: two pairs a tier in
# the west column, and in the east column two pairs in the north tier and one pair on each side of the sensor in the
# south tier. The datapath band runs north-south between the columns.
CHANNEL = base.CHANNEL
BANK_PIN_FIRST = 0.060
PAIRS_WEST = 2
SENSOR_BANK_GAP = 6.0

# Sensor at 70% across and 35% up, as in the base
SENSOR_X = base.SENSOR_X
SENSOR_Y = base.SENSOR_Y

# Supply: the base's grid with the core M5 strap pairs 4.8 um apart in place of 5.4, so that at least four pairs
# cross every bank wherever it stands, each joining all of the bank's M4 supply stripes
M5_STRAP_PITCH = 4.8
M5_STRAP_WIDTH = 0.216
M5_STRAP_SPACING = 0.072

# Bumps: the mesh keeps the base's 25 um step with its phase half a step off the sensor's centre, so that every pad
# lies wholly inside the die at least BUMP_EDGE um from its edge and the VDDS pad is alone over the sensor body
BUMP_EDGE = 2.0
MESH_PHASE = 0.5

# Pins: ingress over 116 um of the west edge about the spine, egress along the north-east open block, the clk chains'
# scan pins near the middle of the north edge
INGRESS_HALF_SPAN = 58.0
NORTH_SCAN_SPAN = 0.20


def on_m4_track(y, pin_phase):
    """The least y at or above y that puts an upright bank's pins on M4 tracks; pin_phase is the y of a pin's centre
    above the bank's lower edge, modulo the track pitch, less the track offset"""
    pitch = base.M4_PITCH
    return round(math.ceil((y + pin_phase) / pitch - 1e-6) * pitch - pin_phase, 3)


def place_banks(core, bank, sensor_box):
    """Both tiers of both columns. Each pair is a bank with its pins east, the channel, and a bank with its pins west.
    The north tier is flipped, so that every bank has its clock and address pins at the spine. Returns the banks,
    the channels, the band's x and the spine's y."""
    width, height = bank
    pair = 2 * width + CHANNEL
    south = on_m4_track(core[1], BANK_PIN_FIRST - base.TRACK_OFFSET)
    north = on_m4_track(core[3] - height - base.M4_PITCH + 1e-6, (height - BANK_PIN_FIRST - base.TRACK_OFFSET) % base.M4_PITCH)
    if north + height > core[3] + 1e-6 or north - (south + height) < 2 * base.MACRO_HALO:
        sys.exit("floorplan: two tiers of banks do not fit the core's height")
    east_a = round(sensor_box[0] - SENSOR_BANK_GAP - pair, 3)
    east_b = round(sensor_box[2] + SENSOR_BANK_GAP, 3)
    if east_b + pair > core[2] + 1e-6:
        sys.exit("floorplan: the pair east of the sensor leaves the core")
    pairs = [("west", core[0] + index * pair, tier_y) for tier_y in (south, north) for index in range(PAIRS_WEST)]
    pairs += [("east", east_a, south), ("east", east_b, south), ("east", east_a, north), ("east", east_a + pair, north)]
    if core[0] + PAIRS_WEST * pair > east_a - 2 * base.MACRO_HALO:
        sys.exit("floorplan: no band between the columns")

    banks = []
    channels = []
    for pair_index, (column, pair_x, y) in enumerate(pairs):
        pair_x = round(pair_x, 3)
        orients = ("MY", "R0") if y == south else ("R180", "MX")
        for side, (x, orient) in enumerate(((pair_x, orients[0]), (round(pair_x + width + CHANNEL, 3), orients[1]))):
            banks.append({"index": 2 * pair_index + side, "x": x, "y": y, "orient": orient, "column": column,
                          "tier": "south" if y == south else "north",
                          "box": [x, y, round(x + width, 3), round(y + height, 3)]})
        channels.append({"pair": pair_index, "column": column, "tier": "south" if y == south else "north",
                         "box": [round(pair_x + width, 3), y, round(pair_x + width + CHANNEL, 3), round(y + height, 3)]})
    band = [round(core[0] + PAIRS_WEST * pair, 3), core[1], east_a, core[3]]
    spine = [core[0], round(south + height, 3), core[2], north]
    return banks, channels, band, spine


def m5_offset(core, banks):
    """Offset of the core M5 strap pairs, on the 0.048 um track pitch, that gives every bank the most pairs fully across
    it: each pair joins all of the bank's M4 supply stripes"""
    pair_width = 2 * M5_STRAP_WIDTH + M5_STRAP_SPACING
    best = None
    for step in range(int(round(M5_STRAP_PITCH / base.M5_PITCH))):
        offset = round(step * base.M5_PITCH + base.TRACK_OFFSET, 3)
        least = min(sum(1 for k in range(int((core[2] - core[0]) / M5_STRAP_PITCH) + 1)
                        if b["box"][0] <= core[0] + offset + k * M5_STRAP_PITCH
                        and core[0] + offset + k * M5_STRAP_PITCH + pair_width <= b["box"][2]) for b in banks)
        if best is None or least > best[0]:
            best = (least, offset)
    return best[1], best[0]


def mesh(core, die, sensor_center, sensor_box):
    """M9 north-south and M8 east-west straps, alternating nets every MESH_STEP, half a step off the sensor's centre.
    A bump stands where two straps of one net cross, unless its pad would leave the die's inner margin or reach
    the sensor's window, where the M9 straps are cut for VDDS."""
    step = base.MESH_STEP
    xc, yc = sensor_center
    margin = base.MESH_WIDTH
    pad = base.BUMP_SIZE / 2

    def straps(centre, low, high, nets):
        first = centre + MESH_PHASE * step - step * math.floor((centre + MESH_PHASE * step - low - margin) / step)
        out = []
        value = first
        while value <= high - margin:
            k = math.floor((value - centre) / step)
            out.append({"net": nets[k % 2], "pos": round(value, 3)})
            value += step
        return out

    m9 = [{"net": s["net"], "x": s["pos"]} for s in straps(xc, core[0], core[2], ("VDD", "VSS"))]
    m8 = [{"net": s["net"], "y": s["pos"]} for s in straps(yc, core[1], core[3], ("VSS", "VDD"))]
    window = [round(sensor_box[0] - base.MACRO_HALO, 3), round(sensor_box[1] - base.MACRO_HALO, 3),
              round(sensor_box[2] + base.MACRO_HALO, 3), round(sensor_box[3] + base.MACRO_HALO, 3)]
    bumps = []
    dropped = []
    for strap_x in m9:
        for strap_y in m8:
            if strap_x["net"] != strap_y["net"]:
                continue
            x, y = strap_x["x"], strap_y["y"]
            inside = die[0] + BUMP_EDGE <= x - pad and x + pad <= die[2] - BUMP_EDGE \
                and die[1] + BUMP_EDGE <= y - pad and y + pad <= die[3] - BUMP_EDGE
            clear = x + pad <= window[0] or x - pad >= window[2] or y + pad <= window[1] or y - pad >= window[3]
            (bumps if inside and clear else dropped).append({"net": strap_x["net"], "x": x, "y": y})
    bumps.append({"net": "VDDS", "x": round(xc, 3), "y": round(yc, 3)})
    return {"step": step, "width": base.MESH_WIDTH, "m9": m9, "m8": m8, "bumps": bumps, "dropped_bumps": dropped,
            "sensor_window": window, "bump_edge": BUMP_EDGE, "phase": MESH_PHASE}


def place_pins(ports, die, core, west_span, east_span, sensor_center):
    names = [name for name, _ in ports]
    stem = {name: name.split("[")[0] for name in names}
    bit = {name: int(name.split("[")[1].rstrip("]")) if "[" in name else 0 for name in names}

    def group(prefix_list):
        chosen = [n for n in names if stem[n] in prefix_list]
        return sorted(chosen, key=lambda n: (prefix_list.index(stem[n]), bit[n]))

    pins = []
    west = group(["in_llr", "in_valid", "in_sop", "in_ready", "in_hdr"])
    for name, y in base.edge_pins(west, *west_span):
        pins.append({"name": name, "edge": "west", "layer": base.EDGE_PIN_LAYER, "x": die[0], "y": y})
    east = group(["out_llr", "out_sop", "out_eop", "out_id", "out_valid", "out_active", "out_credit"])
    for name, y in base.edge_pins(east, *east_span):
        pins.append({"name": name, "edge": "east", "layer": base.EDGE_PIN_LAYER, "x": die[2], "y": y})

    middle = (die[0] + die[2]) / 2
    ring_center = (middle + sensor_center[0]) / 2
    wanted = {}
    for offset, name in enumerate(["scan_mode", "scan_en", "clk", "rst_n"]):
        wanted[name] = middle + (offset - 2) * 2 * base.PIN_SPACING
    for offset, name in enumerate(["scan_in[17]", "rst_sns_n", "clk_sns", "sns_alarm", "scan_out[17]"]):
        wanted[name] = sensor_center[0] + (offset - 2) * 2 * base.PIN_SPACING
    ring_group = group(["ring_in", "ring_in_valid"]) + ["clk_ring", "rst_ring_n", "scan_in[16]", "scan_out[16]"] \
        + group(["ring_out_valid", "ring_out"])
    for offset, name in enumerate(ring_group):
        wanted[name] = ring_center + (offset - len(ring_group) / 2) * base.PIN_SPACING
    span_low = middle - NORTH_SCAN_SPAN * (core[2] - core[0])
    span_high = middle + NORTH_SCAN_SPAN * (core[2] - core[0])
    strip = (span_high - span_low) / base.CLK_CHAINS
    for chain in range(base.CLK_CHAINS):
        center = span_low + (chain + 0.5) * strip
        wanted[f"scan_in[{chain}]"] = center - 2 * base.PIN_SPACING
        wanted[f"scan_out[{chain}]"] = center + 2 * base.PIN_SPACING

    placed = {p["name"] for p in pins}
    leftover = [n for n in names if n not in placed and n not in wanted]
    if leftover:
        sys.exit(f"floorplan: ports with no edge: {' '.join(leftover)}")
    unknown = [n for n in wanted if n not in names]
    if unknown:
        sys.exit(f"floorplan: netlist lacks ports {' '.join(unknown)}")
    north = list(wanted)
    xs = base.spread([wanted[n] for n in north], core[0] + base.BAND_PIN_MARGIN, core[2] - base.BAND_PIN_MARGIN,
                     base.PIN_SPACING)
    for name, x in zip(north, xs):
        pins.append({"name": name, "edge": "north", "layer": base.NORTH_PIN_LAYER, "x": x, "y": die[3]})
    for pin in pins:
        if pin["edge"] == "north":
            pin["x"] = base.snap(pin["x"] - base.TRACK_OFFSET, base.M5_PITCH) + base.TRACK_OFFSET
        else:
            pin["y"] = base.snap(pin["y"] - base.TRACK_OFFSET, base.M4_PITCH) + base.TRACK_OFFSET
        pin["x"] = round(pin["x"], 3)
        pin["y"] = round(pin["y"], 3)
    return pins


def write_tcl(path, plan):
    base.write_tcl(path, plan)
    lines = ["", "# The derivative's grid and regions"]
    lines.append(f"dict set floorplan m5_straps {{{M5_STRAP_WIDTH:.3f} {M5_STRAP_SPACING:.3f} {M5_STRAP_PITCH:.3f} "
                 f"{plan['grid']['m5_offset']:.3f}}}")
    lines.append("dict set floorplan channels {" + " ".join(f"{{{base.tcl_box(c['box'])}}}" for c in plan["channels"]) + "}")
    lines.append(f"dict set floorplan band {{{base.tcl_box(plan['band'])}}}")
    lines.append(f"dict set floorplan spine {{{base.tcl_box(plan['spine'])}}}")
    with open(path, "a") as handle:
        handle.write("\n".join(lines) + "\n")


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

    # Read the views and measure the netlist
    sizes, sites = base.read_lef_sizes(args.lef)
    for needed in (base.BANK, base.TABLE, base.SENSOR):
        if needed not in sizes:
            sys.exit(f"floorplan: no LEF gives the size of {needed}")
    site_width, row_height = sites[args.site]
    bank, table, sensor = sizes[base.BANK], sizes[base.TABLE], sizes[base.SENSOR]
    top, ports, instances = base.read_netlist(args.netlist)
    macros, cell_area, scan_area, flops, missing = base.cell_areas(instances, sizes)
    if missing:
        sys.exit(f"floorplan: cells with no LEF size: {dict(missing)}")
    if macros[base.BANK] != base.BANKS or macros[base.TABLE] != 1 or macros[base.SENSOR] != 1:
        sys.exit(f"floorplan: expected {base.BANKS} banks, one table and one sensor, found {dict(macros)}")
    if args.cell_area:
        print(f"floorplan: cell area {args.cell_area:.1f} um2 given, netlist has {scan_area:.1f} um2 with scan")
        scan_area = args.cell_area
    macro_area = sum(sizes[m][0] * sizes[m][1] * n for m, n in macros.items())

    # Outline of the slot
    die = [0.0, 0.0, DIE, DIE]
    core = [CORE_MARGIN, CORE_MARGIN, round(DIE - CORE_MARGIN, 3), round(DIE - CORE_MARGIN, 3)]
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    rows = core_height / row_height
    site_count = core_width / site_width
    if abs(rows - round(rows)) > 1e-6 or abs(site_count - round(site_count)) > 1e-6:
        sys.exit(f"floorplan: core of {core_width} x {core_height} um is not whole rows and sites")
    utilization = (macro_area + scan_area) / (core_width * core_height)
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    print(f"floorplan: die {DIE:.3f} x {DIE:.3f} um ({DIE * DIE:.1f} um2), core {core_width:.3f} um a side, "
          f"{round(rows)} rows by {round(site_count)} sites, utilization {100 * utilization:.1f}%, aspect {aspect:.3f}")
    if not ASPECT_LIMITS[0] <= aspect <= ASPECT_LIMITS[1]:
        sys.exit(f"floorplan: aspect {aspect:.3f} outside {ASPECT_LIMITS}")

    # Sensor at 70% across and 35% up, its pins on M5 tracks
    sensor_x = base.snap(SENSOR_X * die[2] - sensor[0] / 2, base.M5_PITCH)
    sensor_y = round(SENSOR_Y * die[3] - sensor[1] / 2, 3)
    sensor_box = [sensor_x, sensor_y, round(sensor_x + sensor[0], 3), round(sensor_y + sensor[1], 3)]
    sensor_center = ((sensor_box[0] + sensor_box[2]) / 2, (sensor_box[1] + sensor_box[3]) / 2)
    print(f"floorplan: sensor centre {sensor_center[0]:.3f}, {sensor_center[1]:.3f} um "
          f"({100 * sensor_center[0] / die[2]:.2f}% and {100 * sensor_center[1] / die[3]:.2f}% of the die)")

    # Banks in two tiers around the band, the sensor between two pairs of the east column's south tier
    banks, channels, band, spine = place_banks(core, bank, sensor_box)
    beside = sorted(b["box"] for b in banks if b["tier"] == "south" and b["column"] == "east")
    west_gap = sensor_box[0] - max(b[2] for b in beside if b[2] <= sensor_box[0])
    east_gap = min(b[0] for b in beside if b[0] >= sensor_box[2]) - sensor_box[2]
    for channel in channels:
        box = channel["box"]
        dx = max(sensor_box[0] - box[2], box[0] - sensor_box[2], 0)
        dy = max(sensor_box[1] - box[3], box[1] - sensor_box[3], 0)
        channel["sensor_distance"] = round(math.hypot(dx, dy), 3)
    print(f"floorplan: band x {band[0]:.3f} to {band[2]:.3f} um, spine y {spine[1]:.3f} to {spine[3]:.3f} um")
    print(f"floorplan: sensor body {west_gap:.3f} um from the bank to its west and {east_gap:.3f} um from the bank to "
          f"its east; least channel distance {min(c['sensor_distance'] for c in channels):.2f} um")

    keepout = [round(v, 3) for v in (sensor_box[0] - base.SENSOR_BLOCKAGE, sensor_box[1] - base.SENSOR_BLOCKAGE,
                                      sensor_box[2] + base.SENSOR_BLOCKAGE, sensor_box[3] + base.SENSOR_BLOCKAGE)]

    # Pins: ingress on the west edge about the spine, egress on the east edge beside the north-east open block
    spine_mid = (spine[1] + spine[3]) / 2
    west_span = (round(spine_mid - INGRESS_HALF_SPAN, 3), round(spine_mid + INGRESS_HALF_SPAN, 3))
    north_east = max(b["box"][2] for b in banks if b["tier"] == "north")
    east_span = (round(spine[3] + base.BAND_PIN_MARGIN, 3), round(core[3] - base.BAND_PIN_MARGIN, 3))
    pins = place_pins(ports, die, core, west_span, east_span, sensor_center)
    power = mesh(core, die, sensor_center, sensor_box)

    # Table in the band about the spine, where the ingress and header unit land, centred on a VDD bump
    target = ((band[0] + band[2]) / 2, spine_mid)
    band_bumps = [b for b in power["bumps"] if b["net"] == "VDD" and band[0] + table[0] / 2 + base.MACRO_HALO <= b["x"]
                  <= band[2] - table[0] / 2 - base.MACRO_HALO]
    bump = min(band_bumps, key=lambda b: math.hypot(b["x"] - target[0], b["y"] - target[1]))
    table_x = base.snap(bump["x"] - table[0] / 2, site_width)
    table_y = base.snap(bump["y"] - table[1] / 2, base.M4_PITCH, math.floor)
    table_place = {"x": table_x, "y": table_y, "orient": "MY",
                   "box": [table_x, table_y, round(table_x + table[0], 3), round(table_y + table[1], 3)]}
    print(f"floorplan: table centred on the VDD bump at {bump['x']:.3f}, {bump['y']:.3f} um")

    offset, pairs_across = m5_offset(core, banks)
    print(f"floorplan: core M5 strap pairs from {offset:.3f} um, at least {pairs_across} across every bank")
    print(f"floorplan: {len(pins)} pins, {len(power['m9'])} M9 and {len(power['m8'])} M8 straps, "
          f"{sum(b['net'] == 'VDD' for b in power['bumps'])} VDD, {sum(b['net'] == 'VSS' for b in power['bumps'])} VSS "
          f"and {sum(b['net'] == 'VDDS' for b in power['bumps'])} VDDS bumps, {len(power['dropped_bumps'])} crossings "
          f"without a bump at the die's margin or the sensor's window")

    plan = {
        "generator": "flow/floorplan_sq.py",
        "derivative": "sq",
        "top": top,
        "netlist": str(args.netlist),
        "die": die,
        "core": core,
        "site": args.site,
        "rows": round(rows),
        "sites": round(site_count),
        "area": {"macros": round(macro_area, 1), "cells": round(cell_area, 1), "cells_with_scan": round(scan_area, 1),
                 "utilization": round(utilization, 4), "aspect": round(aspect, 4)},
        "banks": banks,
        "channels": channels,
        "band": band,
        "spine": spine,
        "north_east_block": [north_east, spine[3], core[2], core[3]],
        "bank_top": max(b["box"][3] for b in banks if b["tier"] == "south"),
        "table": table_place,
        "sensor": {"x": sensor_x, "y": sensor_y, "orient": "R0", "box": sensor_box,
                   "center": [round(sensor_center[0], 3), round(sensor_center[1], 3)]},
        "keepout": keepout,
        "keepout_cells": base.CELL_KEEPOUT,
        "keepout_clock_buffers": base.SENSOR_BLOCKAGE,
        "pins": pins,
        "power": power,
        "grid": {"m5_width": M5_STRAP_WIDTH, "m5_spacing": M5_STRAP_SPACING, "m5_pitch": M5_STRAP_PITCH,
                 "m5_offset": offset, "m5_pairs_across_each_bank": pairs_across},
        "layers": {"signal": base.SIGNAL_LAYERS, "clock": base.CLOCK_LAYERS, "power_only": list(base.POWER_ONLY_LAYERS)},
        "scan": {"clk": base.CLK_CHAINS, "clk_ring": 1, "clk_sns": 1},
    }
    (out / "floorplan.json").write_text(json.dumps(plan, indent=1) + "\n")
    write_tcl(out / "floorplan.tcl", plan)
    base.write_sources(out / "power_sources.toml", power["bumps"])
    sources = out / "power_sources.toml"
    sources.write_text(sources.read_text().replace("flow/floorplan.py", "flow/floorplan_sq.py"))
    base.write_bumps(out, power["bumps"])
    print(f"floorplan: wrote {out / 'floorplan.tcl'}, floorplan.json, power_sources.toml and the bump files")


if __name__ == "__main__":
    main()
