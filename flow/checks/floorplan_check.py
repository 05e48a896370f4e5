#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

UTILIZATION_PLAN = 0.50
UTILIZATION_PLACED_MAX = 0.60
ASPECT_LIMITS = (1.0, 2.0)
CHANNEL = 10.0
BANK_SENSOR_GAP = 16.0
CELL_KEEPOUT = 8.0
CLOCK_KEEPOUT = 15.0
SENSOR_FRACTIONS = (0.70, 0.35)
CENTER_TOLERANCE = 0.05
PIN_TOLERANCE = 2.0
SCAN_CHAINS = {"clk": 16, "clk_ring": 1, "clk_sns": 1}
ASYNC_INPUTS = ("rst_n", "rst_ring_n", "rst_sns_n")
SCAN_EN_FANOUT = 32
SUPPLY_NETS = ("VDD", "VSS", "VDDS")
SIGNAL_TOP = 7
POWER_ONLY = ("M8", "M9")

REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7")
SCAN_FLOP = re.compile(r"^SDF([HL])x\d_ASAP7")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7")
TAP = re.compile(r"^TAPCELL_ASAP7")


class Check:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failures += 1


def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": None, "class": None, "pins": {}}
                macros[words[1]] = macro
                name = words[1]
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and macro["class"] is None:
                macro["class"] = words[1]
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin:
                macro["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                macro["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    macro = None
    return macros


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        sys.exit(f"floorplan check: the DEF has no {name} section")
    return match.group(1)


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        sys.exit("floorplan check: the DEF has no units or die area")
    scale = float(units.group(1))
    layout = {"die": [int(v) / scale for v in die.groups()]}

    components = {}
    for statement in section(text, "COMPONENTS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            if statement.strip():
                sys.exit(f"floorplan check: unread component {statement.strip()[:80]}")
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        components[name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }
    layout["components"] = components

    pins = {}
    for statement in section(text, "PINS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", statement, re.S)
        if not match:
            if statement.strip():
                sys.exit(f"floorplan check: unread pin {statement.strip()[:80]}")
            continue
        name, net, rest = match.groups()
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", rest)
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", rest)
        pins.setdefault(name, []).append({
            "net": net,
            "layers": layers,
            "x": int(place.group(1)) / scale if place else None,
            "y": int(place.group(2)) / scale if place else None,
            "direction": direction.group(1) if direction else None,
        })
    layout["pins"] = pins

    layout["special"] = read_nets(section(text, "SPECIALNETS"))
    layout["nets"] = read_nets(section(text, "NETS"))
    return layout


def read_nets(text):
    nets = {}
    for statement in text.split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not match:
            if statement.strip():
                sys.exit(f"floorplan check: unread net {statement.strip()[:80]}")
            continue
        name, rest = match.groups()
        head = rest.split("+", 1)[0]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        layers = set(re.findall(r"(?:ROUTED|FIXED|COVER|NEW)\s+(M\d+)", rest))
        use = re.search(r"\+\s+USE\s+(\S+)", rest)
        nets[name] = {"connections": connections, "layers": layers, "use": use.group(1) if use else None}
    return nets


def box_gap(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0.0)
    dy = max(a[1] - b[3], b[1] - a[3], 0.0)
    return math.hypot(dx, dy)


def cell_box(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


class Netlist:
    """Pins of instances and ports by net, from the NETS section."""

    def __init__(self, layout, macros):
        self.components = layout["components"]
        self.macros = macros
        self.inputs = {name for name, shapes in layout["pins"].items() if shapes[0]["direction"] == "INPUT"}
        self.net_of = {}
        self.members = defaultdict(list)
        for net, data in layout["nets"].items():
            for inst, pin in data["connections"]:
                key = ("PIN", pin) if inst == "PIN" else (inst, pin)
                self.net_of[key] = net
                self.members[net].append(key)

    def direction(self, key):
        inst, pin = key
        if inst == "PIN":
            return None
        master = self.macros.get(self.components[inst]["master"], {"pins": {}})
        return master["pins"].get(pin, {}).get("direction")

    def master(self, inst):
        return self.components[inst]["master"]

    def driver(self, net):
        for key in self.members.get(net, []):
            if (key[0] == "PIN" and key[1] in self.inputs) or (key[0] != "PIN" and self.direction(key) == "OUTPUT"):
                return key
        return None

    def input_pin(self, inst):
        for (name, pin), net in self.inst_pins(inst):
            if self.direction((name, pin)) == "INPUT":
                return net
        return None

    def inst_pins(self, inst):
        master = self.macros[self.master(inst)]
        return [((inst, pin), self.net_of.get((inst, pin))) for pin in master["pins"]]

    def sinks(self, net):
        """Input pins and output ports that a net reaches through buffers and inverters."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for key in self.members.get(net, []):
                if key[0] == "PIN":
                    if key[1] not in self.inputs:
                        found.append(key)
                elif self.direction(key) == "INPUT":
                    if REPEATER.match(self.master(key[0])):
                        pending.extend(out for pin_key, out in self.inst_pins(key[0]) if self.direction(pin_key) == "OUTPUT")
                    else:
                        found.append(key)
        return found

    def source(self, net, through_gates=False):
        """Driver of a net behind buffers and inverters (and clock gates), with the count of inversions."""
        inversions = 0
        for _ in range(64):
            key = self.driver(net)
            if key is None or key[0] == "PIN":
                return key, inversions
            master = self.master(key[0])
            if REPEATER.match(master):
                inversions += bool(INVERTER.match(master))
                net = self.input_pin(key[0])
            elif through_gates and CLOCK_GATE.match(master):
                net = self.net_of.get((key[0], "CLK"))
            else:
                return key, inversions
            if net is None:
                return None, inversions
        return None, inversions


def check_outline(check, plan, layout, macros):
    die = layout["die"]
    core = plan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = plan["area"]
    check.result("outline", abs(die[2] - plan["die"][2]) < 0.01 and abs(die[3] - plan["die"][3]) < 0.01,
                 f"die {die[2]:.3f} x {die[3]:.3f} um, plan {plan['die'][2]:.3f} x {plan['die'][3]:.3f} um")
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    check.result("aspect", ASPECT_LIMITS[0] <= aspect <= ASPECT_LIMITS[1], f"{aspect:.2f}, limits {ASPECT_LIMITS}")
    planned = (area["macros"] + area["cells_with_scan"]) / core_area
    check.result("utilization at the floorplan", planned <= UTILIZATION_PLAN + 0.005,
                 f"{100 * planned:.1f}% of macros and cells with scan, target {100 * UTILIZATION_PLAN:.0f}%")
    used = 0.0
    for component in layout["components"].values():
        width, height = macros[component["master"]]["size"]
        used += width * height
    placed = used / core_area
    check.result("utilization placed", placed <= UTILIZATION_PLACED_MAX,
                 f"{100 * placed:.1f}% with taps and repair buffers, at most {100 * UTILIZATION_PLACED_MAX:.0f}%")


def check_derivative_macros(check, plan, layout, macros, banks, sensors, tables):
    """A derivative's macros at the places and orientations of its floorplan script, which its own floorplan check
    holds to the arrangement's rules"""
    orient_of = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}
    wanted = [(b["x"], b["y"], orient_of.get(b["orient"], b["orient"])) for b in plan["banks"]]
    wanted.append((plan["table"]["x"], plan["table"]["y"], orient_of.get(plan["table"]["orient"])))
    placed = [(c["x"], c["y"], c["orient"]) for c in banks + tables]
    missing = [place for place in wanted
               if not any(abs(place[0] - x) < 0.001 and abs(place[1] - y) < 0.001 and place[2] == o for x, y, o in placed)]
    check.result("macros as planned", not missing, f"{len(wanted)} banks and table at their planned places and orientations"
                 if not missing else f"{len(missing)} not as planned, such as {missing[0]}")
    die = layout["die"]
    sensor_box = cell_box(sensors[0], macros)
    center = ((sensor_box[0] + sensor_box[2]) / 2, (sensor_box[1] + sensor_box[3]) / 2)
    on_target = abs(center[0] - SENSOR_FRACTIONS[0] * die[2]) <= CENTER_TOLERANCE and \
        abs(center[1] - SENSOR_FRACTIONS[1] * die[3]) <= CENTER_TOLERANCE
    check.result("sensor centre", on_target, f"{center[0]:.3f}, {center[1]:.3f} um, "
                 f"{100 * center[0] / die[2]:.2f}% and {100 * center[1] / die[3]:.2f}% of the die")
    return sensor_box


def check_macros(check, plan, layout, macros):
    components = layout["components"]
    banks = sorted((c for c in components.values() if c["master"] == "fakeram7_2048x39"), key=lambda c: c["x"] or 0)
    sensors = [c for c in components.values() if c["master"] == "pvt_sensor"]
    tables = [c for c in components.values() if c["master"] == "fakeram7_64x28"]
    if len(banks) != 16 or len(sensors) != 1 or len(tables) != 1 or any(c["x"] is None for c in banks + sensors + tables):
        check.result("macros", False, f"{len(banks)} banks, {len(sensors)} sensors, {len(tables)} tables placed")
        return None
    if plan.get("derivative"):
        return check_derivative_macros(check, plan, layout, macros, banks, sensors, tables)
    core = plan["core"]
    die = layout["die"]
    width = macros["fakeram7_2048x39"]["size"][0]

    row = all(abs(b["y"] - core[1]) < 0.001 for b in banks)
    check.result("bank row", row, "all 16 banks stand on the south edge of the core" if row else "a bank is off the south edge")

    orients = [b["orient"] for b in banks]
    facing = orients == ["FN", "N"] * 8
    check.result("bank orientation", facing, "left bank of each pair mirrored (MY), right bank R0" if facing
                 else f"orientations {orients}")
    channels = [banks[2 * p + 1]["x"] - banks[2 * p]["x"] - width for p in range(8)]
    check.result("bank channels", all(abs(c - CHANNEL) < 0.01 for c in channels),
                 f"{min(channels):.3f} to {max(channels):.3f} um, target {CHANNEL} um")
    abut = [banks[2 * p + 2]["x"] - banks[2 * p + 1]["x"] - width for p in range(7) if p != 5]
    check.result("pairs back to back", all(abs(a) < 0.01 for a in abut), f"gaps {[round(a, 3) for a in abut]} um")

    sensor = sensors[0]
    sensor_box = cell_box(sensor, macros)
    center = ((sensor_box[0] + sensor_box[2]) / 2, (sensor_box[1] + sensor_box[3]) / 2)
    fractions = (center[0] / die[2], center[1] / die[3])
    on_target = abs(center[0] - SENSOR_FRACTIONS[0] * die[2]) <= CENTER_TOLERANCE and \
        abs(center[1] - SENSOR_FRACTIONS[1] * die[3]) <= CENTER_TOLERANCE
    check.result("sensor centre", on_target, f"{center[0]:.3f}, {center[1]:.3f} um, "
                 f"{100 * fractions[0]:.2f}% and {100 * fractions[1]:.2f}% of the die")
    west = [b for b in banks if b["x"] < sensor_box[0]]
    east = [b for b in banks if b["x"] > sensor_box[2]]
    gaps = [box_gap(cell_box(b, macros), sensor_box) for b in banks]
    check.result("sensor splits the row", len(west) == 12 and len(east) == 4 and min(gaps) >= BANK_SENSOR_GAP - 0.001,
                 f"{len(west)} banks west, {len(east)} east, nearest {min(gaps):.2f} um, at least {BANK_SENSOR_GAP} um")

    table = tables[0]
    bank_top = core[1] + macros["fakeram7_2048x39"]["size"][1]
    centroid = sum(b["x"] + width / 2 for b in banks) / len(banks)
    table_center = table["x"] + macros["fakeram7_64x28"]["size"][0] / 2
    check.result("table", table["orient"] == "FN" and table["y"] >= bank_top and table_center < centroid,
                 f"at {table['x']:.3f}, {table['y']:.3f} um in the band, west of the bank centroid at {centroid:.1f} um, "
                 f"{table['orient']} with its pins facing east")
    return sensor_box


def check_keepouts(check, layout, macros, netlist, sensor_box):
    components = layout["components"]
    clock_cells = set()
    for net, members in netlist.members.items():
        clocked = any(key[0] != "PIN" and (key[1] in ("CLK", "clk")) and netlist.direction(key) == "INPUT" for key in members)
        if not clocked:
            continue
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            key = netlist.driver(current)
            if key is None or key[0] == "PIN":
                continue
            master = netlist.master(key[0])
            if REPEATER.match(master):
                clock_cells.add(key[0])
                pending.append(netlist.input_pin(key[0]))
            elif CLOCK_GATE.match(master):
                clock_cells.add(key[0])
                pending.append(netlist.net_of.get((key[0], "CLK")))
    near_cell = []
    near_clock = []
    for name, component in components.items():
        if macros[component["master"]]["class"] != "CORE" or component["x"] is None:
            continue
        gap = box_gap(cell_box(component, macros), sensor_box)
        if gap < CELL_KEEPOUT:
            near_cell.append((name, round(gap, 3)))
        if name in clock_cells and gap < CLOCK_KEEPOUT:
            near_clock.append((name, round(gap, 3)))
    check.result("standard cells off the sensor", not near_cell,
                 f"none within {CELL_KEEPOUT} um" if not near_cell else f"{len(near_cell)} within {CELL_KEEPOUT} um, such as {near_cell[:3]}")
    check.result("clock cells off the sensor", not near_clock,
                 f"none of {len(clock_cells)} within {CLOCK_KEEPOUT} um" if not near_clock
                 else f"{len(near_clock)} within {CLOCK_KEEPOUT} um, such as {near_clock[:3]}")
    unplaced = [name for name, c in components.items() if c["status"] == "UNPLACED"]
    check.result("placed", not unplaced, f"{len(components)} instances" if not unplaced else f"{len(unplaced)} unplaced, such as {unplaced[:3]}")


def check_pins(check, layout, sensor_box):
    die = layout["die"]
    wrong = []
    count = 0
    for name, shapes in layout["pins"].items():
        if name in SUPPLY_NETS:
            continue
        for shape in shapes:
            count += 1
            x, y = shape["x"], shape["y"]
            if x is None:
                wrong.append(f"{name} unplaced")
                continue
            side = "west" if abs(x - die[0]) < 1 else "east" if abs(x - die[2]) < 1 else \
                "north" if abs(y - die[3]) < 1 else "south"
            base = name.split("[")[0]
            wanted = "west" if base.startswith("in_") else "east" if base.startswith("out_") else "north"
            if side != wanted:
                wrong.append(f"{name} on the {side} edge")
            if any(int(layer[1:]) > SIGNAL_TOP for layer in shape["layers"] if layer.startswith("M")):
                wrong.append(f"{name} on {shape['layers']}")
    check.result("pin sides", not wrong, f"{count} pins, in_* west, out_* east, the rest north" if not wrong else "; ".join(wrong[:5]))

    clk = layout["pins"].get("clk", [{}])[0]
    clk_sns = layout["pins"].get("clk_sns", [{}])[0]
    middle = (die[0] + die[2]) / 2
    sensor_x = (sensor_box[0] + sensor_box[2]) / 2
    check.result("clk at the middle of the north edge", clk.get("x") is not None and abs(clk["x"] - middle) <= PIN_TOLERANCE,
                 f"x {clk.get('x')} um, middle {middle:.3f} um")
    check.result("clk_sns above the sensor", clk_sns.get("x") is not None and abs(clk_sns["x"] - sensor_x) <= PIN_TOLERANCE,
                 f"x {clk_sns.get('x')} um, sensor centre {sensor_x:.3f} um")


def check_layers(check, plan, layout, macros):
    signal = plan["layers"]["signal"]
    low, high = (int(v.lstrip("M")) for v in signal.split("-"))
    check.result("signal layers in the flow", 1 <= low and high <= SIGNAL_TOP, f"{signal}, limit M1-M{SIGNAL_TOP}")
    on_power = sorted(name for name, net in layout["nets"].items() if net["layers"] & set(POWER_ONLY))
    check.result("M8 and M9 kept for the supply", not on_power,
                 "no signal wire there" if not on_power else f"signal wires on M8/M9: {on_power[:5]}")
    strange = sorted(name for name, net in layout["special"].items() if name not in SUPPLY_NETS)
    check.result("special nets", not strange, f"{sorted(layout['special'])}" if not strange else f"unexpected {strange}")

    # Only the sensor carries VDDS
    on_vdds = set()
    for inst, pin in layout["special"].get("VDDS", {"connections": []})["connections"]:
        if inst == "*":
            on_vdds.update(m for m, macro in macros.items() if pin in macro["pins"])
        elif inst != "PIN":
            on_vdds.add(layout["components"][inst]["master"])
    on_vdds &= {c["master"] for c in layout["components"].values()}
    check.result("VDDS", on_vdds == {"pvt_sensor"}, f"cells on VDDS: {sorted(on_vdds)}")


def check_scan(check, layout, netlist):
    components = layout["components"]
    flops = {name for name, c in components.items() if SCAN_FLOP.match(c["master"])}
    plain = [name for name, c in components.items() if re.match(r"^DFF", c["master"])]
    check.result("scan flip-flops", not plain, f"{len(flops)} scan flip-flops" if not plain
                 else f"{len(plain)} plain flip-flops, such as {plain[:3]}")

    def clock_of(inst):
        net = netlist.net_of.get((inst, "CLK"))
        if net is None:
            return None, False
        key, inversions = netlist.source(net, through_gates=True)
        if key is None or key[0] != "PIN":
            return None, False
        falling = (inversions % 2 == 1) != (SCAN_FLOP.match(components[inst]["master"]).group(1) == "L")
        return key[1], falling

    clocks = {inst: clock_of(inst) for inst in flops}

    def first_stage(inst):
        """A flip-flop that takes a foreign signal and feeds one flip-flop of its own clock, the second stage."""
        net = netlist.net_of.get((inst, "D"))
        if net is None:
            return False
        key, _ = netlist.source(net)
        if key is None:
            return False
        if key[0] == "PIN":
            foreign = key[1] in ASYNC_INPUTS
        else:
            foreign = key[0] in clocks and clocks[key[0]][0] != clocks[inst][0]
        functional = [k for k in netlist.sinks(netlist.net_of.get((inst, "QN"))) if k[1] != "SI" and not k[1].startswith("scan_out[")]
        return foreign and len(functional) == 1 and functional[0][1] == "D" and \
            clocks.get(functional[0][0], (None,))[0] == clocks[inst][0]

    chains = []
    stitched = set()
    problems = []
    index = 0
    while ("PIN", f"scan_in[{index}]") in netlist.net_of:
        net = netlist.net_of[("PIN", f"scan_in[{index}]")]
        chain = []
        ends = set()
        for _ in range(len(flops) + 1):
            reached = netlist.sinks(net)
            following = [key for key in reached if key[0] != "PIN" and key[1] == "SI" and key[0] in flops]
            ends = {key for key in reached if key[0] == "PIN" and key[1].startswith("scan_out[")}
            if len(following) != 1 or ends:
                break
            inst = following[0][0]
            chain.append(inst)
            net = netlist.net_of.get((inst, "QN"))
            if net is None:
                break
        if ("PIN", f"scan_out[{index}]") not in ends:
            problems.append(f"chain {index} does not reach scan_out[{index}]")
        chains.append(chain)
        stitched.update(chain)
        index += 1

    by_clock = defaultdict(int)
    for index, chain in enumerate(chains):
        chain_clocks = {clocks[inst][0] for inst in chain}
        if len(chain_clocks) != 1 or None in chain_clocks:
            problems.append(f"chain {index} mixes clocks {sorted(str(c) for c in chain_clocks)}")
            continue
        clock = chain_clocks.pop()
        by_clock[clock] += 1
        edges = [clocks[inst][1] for inst in chain]
        if True in edges:
            last_falling = len(edges) - 1 - edges[::-1].index(True)
            if False in edges[:last_falling]:
                problems.append(f"chain {index} has a falling-edge flip-flop after a rising-edge one")
        if chain and first_stage(chain[-1]):
            problems.append(f"chain {index} ends on synchronizer stage {chain[-1]}")
    counts = dict(by_clock)
    check.result("chain count", counts == SCAN_CHAINS and len(chains) == sum(SCAN_CHAINS.values()),
                 f"{len(chains)} chains: {counts}")
    unstitched = sorted(flops - stitched)
    check.result("every scan flip-flop on a chain", not unstitched,
                 f"{len(stitched)} on chains of {min(map(len, chains), default=0)} to {max(map(len, chains), default=0)}"
                 if not unstitched else f"{len(unstitched)} left out, such as {unstitched[:3]}")
    check.result("chains by clock", not problems, "one clock each, falling edges first, no synchronizer stage at an end"
                 if not problems else "; ".join(problems[:5]))

    # scan_en reaches every scan enable through the stitched tree of limited fanout. Buffers that timing repair
    # adds below a leaf are held to the library's limits by sign-off, not to the tree's fanout.
    root = netlist.net_of.get(("PIN", "scan_en"))
    worst = 0
    enables = 0
    pending = [root] if root else []
    while pending:
        net = pending.pop()
        loads = [key for key in netlist.members[net] if key[0] != "PIN" and netlist.direction(key) == "INPUT"]
        driver = netlist.driver(net)
        if net == root or (driver and driver[0].startswith("scan_en_")):
            worst = max(worst, len(loads))
        for inst, pin in loads:
            if REPEATER.match(netlist.master(inst)):
                pending.extend(out for key, out in netlist.inst_pins(inst) if netlist.direction(key) == "OUTPUT" and out)
            elif pin == "SE":
                enables += 1
    check.result("scan_en buffered", root is not None and worst <= SCAN_EN_FANOUT and enables >= len(flops),
                 f"{enables} scan enables, at most {worst} loads a net, limit {SCAN_EN_FANOUT}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True, help="floorplan.json of the floorplan script")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--stage-dir", help="flow stage scripts, checked for the routing layers they set")
    args = parser.parse_args()

    for path in [args.def_file, args.plan] + args.lef:
        if not Path(path).is_file():
            sys.exit(f"floorplan check: {path} is missing")
    print(f"floorplan check: {args.def_file}")
    plan = json.loads(Path(args.plan).read_text())
    macros = read_lefs(args.lef)
    layout = read_def(args.def_file)
    missing = sorted({c["master"] for c in layout["components"].values()} - set(macros))
    if missing:
        sys.exit(f"floorplan check: no LEF for {missing[:5]}")
    netlist = Netlist(layout, macros)
    print(f"floorplan check: {len(layout['components'])} instances, {len(layout['nets'])} nets, {len(layout['pins'])} pins")

    check = Check()
    check_outline(check, plan, layout, macros)
    sensor_box = check_macros(check, plan, layout, macros)
    if sensor_box:
        check_keepouts(check, layout, macros, netlist, sensor_box)
        check_pins(check, layout, sensor_box)
    check_layers(check, plan, layout, macros)
    if args.stage_dir:
        text = Path(args.stage_dir, "floorplan.tcl").read_text()
        uses_plan = "set_routing_layers -signal [dict get $floorplan signal_layers]" in text
        check.result("routing layers from the plan", uses_plan, "the floorplan stage sets the plan's layers" if uses_plan
                     else "the floorplan stage sets its own layers")
    check_scan(check, layout, netlist)

    if check.failures:
        print(f"floorplan check: {check.failures} failed")
        sys.exit(1)
    print("floorplan check: all passed")


if __name__ == "__main__":
    main()
