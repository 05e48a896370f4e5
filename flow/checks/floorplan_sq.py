#!/usr/bin/env python3
"""Floorplan of the square-slot derivative (sq) at the grid stage: outline and rows, sensor, macros, bank pin access,
bump pads, pins, keep-out and the supply vias that land on each bank. Exit 0 when every item passes, 1 when one
fails, 2 when an input is missing or cannot be read."""

import argparse
import itertools
import json
import math
import re
import sys
import traceback
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "spares"))
import def_file  # noqa: E402

# Outline and rows
DIE = 355.860
AREA_LIMITS = (126000.0, 126736.0)
ASPECT = 1.000
ASPECT_TOLERANCE = 0.001
CORE_MARGIN = 2.16
ROWS = 1302
ROW_HEIGHT = 0.27
SITES = 6510
SITE_WIDTH = 0.054
SITE = "asap7sc7p5t"

# Sensor at 70% across and 35% up of the die, upright
SENSOR = "pvt_sensor"
SENSOR_FRACTIONS = (0.70, 0.35)
SENSOR_TOLERANCE = 0.01
SENSOR_ORIENT = "N"

# Macros: banks upright in facing pairs across a channel, the table, the sensor's neighbours and the channels' distance
BANK = "fakeram7_2048x39"
BANKS = 16
TABLE = "fakeram7_64x28"
UPRIGHT = ("N", "FN", "S", "FS")
CHANNEL = 10.0
BANK_SENSOR_GAP = 5.9
CHANNEL_SENSOR_GAP = 26.0
BANK_INDEX = re.compile(r"^g_bank\[(\d+)\]")

# Bumps: square pads centred on the points of the bump files, inside the die's margin, the VDDS pad over the sensor
BUMP_NETS = ("VDD", "VSS", "VDDS")
BUMP_SIZE = 16.0
BUMP_EDGE = 2.0

# Pins: ingress west and egress east on M4, every other port north on M5, the supplies on M9
EDGE_LAYER = "M4"
NORTH_LAYER = "M5"
SUPPLY_LAYER = "M9"

# Keep-out: the placement blockage is the sensor body grown by this much
KEEPOUT = 15.0

# Supply vias per bank: the cut layer between the bank's M4 supply pins and the M5 straps
VIA_CUT = "V4"

# Pin access log of the router
NO_AP_COUNT = re.compile(r"^#stdCellPinNoAp\s*=\s*(\d+)\s*$")
NO_AP_PIN = re.compile(r"No access point for (\S+)/(\S+)")

# Placement of a point of a cell of width w and height h in each DEF orientation, as the offset from the placed box's
# lower left corner
PLACE = {
    "N": lambda x, y, w, h: (x, y),
    "S": lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
    "W": lambda x, y, w, h: (h - y, x),
    "E": lambda x, y, w, h: (y, w - x),
    "FW": lambda x, y, w, h: (y, x),
    "FE": lambda x, y, w, h: (h - y, w - x),
}
# Turn of a pin shape about its pin's origin in each DEF orientation
TURN = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}
# floorplan.json names orientations as the router's commands do
PLAN_ORIENT = {"R0": "N", "R180": "S", "MY": "FN", "MX": "FS", "R90": "W", "R270": "E", "MXR90": "FW", "MYR90": "FE"}

EPSILON = 0.0005


class CannotRun(Exception):
    pass


def say(message):
    print(f"floorplan sq: {message}", flush=True)


class Check:
    def __init__(self):
        self.passed = []
        self.failed = []

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}", flush=True)
        (self.passed if passed else self.failed).append(name)


def show(name):
    """A DEF name as the netlist writes it"""
    return name.replace("\\", "")


def um(value):
    return f"{value:.3f}"


def box_text(box):
    return f"({um(box[0])}, {um(box[1])}) to ({um(box[2])}, {um(box[3])})"


def overlap(a, b):
    return a[0] < b[2] - EPSILON and b[0] < a[2] - EPSILON and a[1] < b[3] - EPSILON and b[1] < a[3] - EPSILON


def inside(inner, outer):
    return outer[0] - EPSILON <= inner[0] and inner[2] <= outer[2] + EPSILON \
        and outer[1] - EPSILON <= inner[1] and inner[3] <= outer[3] + EPSILON


def gap(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0.0)
    dy = max(a[1] - b[3], b[1] - a[3], 0.0)
    return math.hypot(dx, dy)


# Inputs

def need(path):
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    return path


def read_lefs(paths):
    """Macro sizes and signal pin shapes, site sizes and the cut shapes of the fixed vias, from the LEFs"""
    macros, sites, vias = {}, {}, {}
    for path in paths:
        macro = site = via = pin = None
        layer = None
        definitions = False
        for number, line in enumerate(need(path).read_text().splitlines(), 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]
            if definitions or key == "PROPERTYDEFINITIONS":
                definitions = words != ["END", "PROPERTYDEFINITIONS"]
                continue
            if macro is None and site is None and via is None:
                if key == "MACRO" and len(words) >= 2:
                    macro = words[1]
                    macros[macro] = {"size": None, "pins": {}}
                elif key == "SITE" and len(words) >= 2:
                    site = words[1]
                elif key == "VIA" and len(words) >= 2:
                    via = words[1]
                    vias[via] = {"layers": set(), "cuts": {}}
                continue
            if key == "END" and len(words) >= 2 and words[1] in (macro, site, via) and pin is None:
                macro = site = via = None
                layer = None
                continue
            if site is not None:
                if key == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
            elif via is not None:
                if key == "LAYER":
                    layer = words[1]
                    vias[via]["layers"].add(layer)
                elif key == "RECT" and layer:
                    vias[via]["cuts"][layer] = vias[via]["cuts"].get(layer, 0) + 1
            elif key == "SIZE" and pin is None:
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN" and pin is None:
                pin = words[1]
                macros[macro]["pins"][pin] = {"use": "SIGNAL", "rects": []}
            elif pin is not None:
                if key == "END" and len(words) >= 2 and words[1] == pin:
                    pin = None
                elif key == "USE":
                    macros[macro]["pins"][pin]["use"] = words[1]
                elif key == "LAYER":
                    layer = words[1]
                elif key == "RECT":
                    try:
                        values = [float(v) for v in words[1:5]]
                    except ValueError:
                        raise CannotRun(f"{path}:{number}: unread RECT: {line.strip()}")
                    macros[macro]["pins"][pin]["rects"].append((layer, values))
    for name in (BANK, TABLE, SENSOR):
        if name not in macros or macros[name]["size"] is None:
            raise CannotRun(f"no LEF gives the size of {name}")
    if SITE not in sites:
        raise CannotRun(f"no LEF gives the site {SITE}")
    return macros, sites, vias


def read_plan(path):
    try:
        plan = json.loads(need(path).read_text())
    except json.JSONDecodeError as error:
        raise CannotRun(f"{path} is not JSON: {error}")
    for key in ("die", "core", "banks", "channels", "table", "sensor", "keepout", "pins"):
        if key not in plan:
            raise CannotRun(f"{path} gives no {key}")
    return plan


def read_bumps(folder):
    """Bump points of each supply net from bumps_NET.vsrc: x, y, size, volts"""
    bumps = []
    for net in BUMP_NETS:
        path = need(Path(folder) / f"bumps_{net}.vsrc")
        count = 0
        for number, line in enumerate(path.read_text().splitlines(), 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            fields = [field.strip() for field in line.split(",")]
            try:
                x, y, size, volts = (float(field) for field in fields)
            except ValueError:
                raise CannotRun(f"{path}:{number}: not x, y, size, volts: {line.strip()}")
            bumps.append({"net": net, "x": x, "y": y, "size": size, "volts": volts, "source": f"{path.name}:{number}"})
            count += 1
        if count == 0:
            raise CannotRun(f"{path} holds no bump")
    return bumps


def read_pin_access(path, status):
    """The router's count of pins without an access point and the pins it names as having none"""
    text = need(path).read_text(errors="replace")
    counts = []
    named = []
    for line in text.splitlines():
        match = NO_AP_COUNT.match(line.strip())
        if match:
            counts.append(int(match.group(1)))
        match = NO_AP_PIN.search(line)
        if match:
            named.append((show(match.group(1)), match.group(2).rstrip(".")))
    if status not in (None, 0) and not named:
        raise CannotRun(f"pin access ended with exit code {status} and names no pin without an access point; "
                        f"see {path}")
    if not counts and not named:
        raise CannotRun(f"{path} holds no '#stdCellPinNoAp' count: pin access did not run to its end")
    return {"count": counts[-1] if counts else None, "named": named, "status": status}


class Layout:
    """What the checks read of a DEF"""

    def __init__(self, path, macros, sites, lef_vias, full=True):
        self.path = need(path)
        units, die = def_file.header(self.path)
        if die is None or len(die) != 4:
            raise CannotRun(f"{self.path} gives no DIEAREA")
        self.scale = units
        self.die = [value / units for value in die]
        self.macros = macros
        self.cells = {}
        for component in def_file.components(self.path):
            if component.master in (BANK, TABLE, SENSOR):
                if component.x is None:
                    raise CannotRun(f"{self.path}: {show(component.name)} ({component.master}) is not placed")
                if component.orient not in PLACE:
                    raise CannotRun(f"{self.path}: {show(component.name)} has the orientation {component.orient}")
                self.cells[component.name] = {"master": component.master, "x": component.x / units,
                                              "y": component.y / units, "dbu": (component.x, component.y),
                                              "orient": component.orient}
        for cell in self.cells.values():
            cell["box"] = self.cell_box(cell)
        self.vias = self.read_vias(lef_vias)
        self.supply_vias = self.read_special_vias()
        if full:
            self.rows = self.read_rows(sites)
            self.pins = self.read_pins()
            self.blockages = self.read_blockages()

    def cell_box(self, cell):
        width, height = self.macros[cell["master"]]["size"]
        if cell["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (cell["x"], cell["y"], round(cell["x"] + width, 4), round(cell["y"] + height, 4))

    def of_master(self, master):
        return {name: cell for name, cell in self.cells.items() if cell["master"] == master}

    def read_rows(self, sites):
        rows = []
        pattern = re.compile(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;$")
        with self.path.open() as stream:
            for number, line in enumerate(stream, 1):
                if line.startswith("ROW "):
                    match = pattern.match(" ".join(line.split()))
                    if not match:
                        raise CannotRun(f"{self.path}:{number}: unread row: {line.strip()[:100]}")
                    name, site, x, y, orient, across, up, step_x, step_y = match.groups()
                    if site not in sites:
                        raise CannotRun(f"{self.path}:{number}: no LEF gives the site {site}")
                    rows.append({"name": name, "site": site, "x": int(x) / self.scale, "y": int(y) / self.scale,
                                 "orient": orient, "across": int(across), "up": int(up),
                                 "step": (int(step_x) / self.scale, int(step_y) / self.scale),
                                 "size": sites[site]})
                elif line.startswith(("COMPONENTS ", "PINS ", "VIAS ", "NETS ", "SPECIALNETS ")):
                    break
        if not rows:
            raise CannotRun(f"{self.path} has no ROW statements")
        for row in rows:
            width, height = row["size"]
            right = row["x"] + (row["across"] - 1) * row["step"][0] + width
            top = row["y"] + (row["up"] - 1) * row["step"][1] + height
            row["box"] = (row["x"], row["y"], round(right, 4), round(top, 4))
        return rows

    def read_pins(self):
        pins = {}
        for name, text in def_file.statements(self.path, "PINS").items():
            tokens = text.rstrip(" ;").split()
            record = {"net": None, "use": "SIGNAL", "special": False, "direction": None, "ports": []}
            position = 2
            current = None
            while position < len(tokens):
                if tokens[position] != "+":
                    raise CannotRun(f"{self.path}: unread pin {show(name)} near '{' '.join(tokens[position:position + 6])}'")
                key = tokens[position + 1]
                position += 2
                if key == "PORT":
                    current = {"layers": [], "place": None}
                    record["ports"].append(current)
                    continue
                if key in ("LAYER", "FIXED", "PLACED", "COVER") and current is None:
                    current = {"layers": [], "place": None}
                    record["ports"].append(current)
                end = position
                while end < len(tokens) and tokens[end] != "+":
                    end += 1
                values = tokens[position:end]
                position = end
                if key == "NET":
                    record["net"] = values[0]
                elif key == "SPECIAL":
                    record["special"] = True
                elif key == "USE":
                    record["use"] = values[0]
                elif key == "DIRECTION":
                    record["direction"] = values[0]
                elif key == "LAYER":
                    numbers = [int(v) for v in values if re.fullmatch(r"-?\d+", v)]
                    if len(numbers) < 4 or values[1] != "(":
                        raise CannotRun(f"{self.path}: unread shape of pin {show(name)}: {' '.join(values)}")
                    current["layers"].append((values[0], [n / self.scale for n in numbers[-4:]]))
                elif key in ("FIXED", "PLACED", "COVER"):
                    if len(values) != 5 or values[0] != "(" or values[3] != ")" or values[4] not in TURN:
                        raise CannotRun(f"{self.path}: unread place of pin {show(name)}: {' '.join(values)}")
                    current["place"] = (int(values[1]) / self.scale, int(values[2]) / self.scale, values[4])
            shapes = []
            for port in record["ports"]:
                if port["place"] is None:
                    raise CannotRun(f"{self.path}: pin {show(name)} has a port with no place")
                px, py, orient = port["place"]
                for layer, (x0, y0, x1, y1) in port["layers"]:
                    corners = [TURN[orient](x, y) for x, y in ((x0, y0), (x1, y1))]
                    shapes.append((layer, (round(px + min(c[0] for c in corners), 4),
                                           round(py + min(c[1] for c in corners), 4),
                                           round(px + max(c[0] for c in corners), 4),
                                           round(py + max(c[1] for c in corners), 4))))
            if not shapes:
                raise CannotRun(f"{self.path}: pin {show(name)} has no shape")
            record["shapes"] = shapes
            pins[name] = record
        return pins

    def read_blockages(self):
        blockages = []
        for text in def_file.statements(self.path, "BLOCKAGES").values():
            numbers = [int(v) / self.scale for v in re.findall(r"-?\d+", text)]
            kind = text.split()[1]
            if "RECT" not in text.split() or len(numbers) < 4:
                raise CannotRun(f"{self.path}: unread blockage: {text[:100]}")
            blockages.append({"kind": kind, "box": tuple(numbers[-4:]), "text": text})
        return blockages

    def read_vias(self, lef_vias):
        """Cuts of the via layer VIA_CUT in each via the DEF or the technology LEF defines"""
        cuts = {name: via["cuts"].get(VIA_CUT, 0) for name, via in lef_vias.items()}
        for name, text in def_file.statements(self.path, "VIAS").items():
            words = text.rstrip(" ;").split()
            if "VIARULE" in words:
                at = words.index("LAYERS") if "LAYERS" in words else None
                if at is None:
                    raise CannotRun(f"{self.path}: via {name} names no LAYERS")
                layers = words[at + 1:at + 4]
                rowcol = (int(words[words.index("ROWCOL") + 1]), int(words[words.index("ROWCOL") + 2])) \
                    if "ROWCOL" in words else (1, 1)
                cuts[name] = rowcol[0] * rowcol[1] if layers[1] == VIA_CUT else 0
            else:
                cuts[name] = sum(1 for a, b in zip(words, words[1:]) if a == "RECT" and b == VIA_CUT) \
                    + sum(1 for a, b in zip(words, words[1:]) if a == "POLYGON" and b == VIA_CUT)
        return cuts

    def read_special_vias(self):
        """Every via of VIA_CUT in the special nets: (net, x, y, cuts)"""
        found = []
        for net, text in def_file.statements(self.path, "SPECIALNETS").items():
            tokens = text.rstrip(" ;").split()
            last = [None, None]
            # The connections ahead of the first option name no wiring
            position = tokens.index("+") if "+" in tokens else len(tokens)
            while position < len(tokens):
                token = tokens[position]
                if token == "(":
                    close = tokens.index(")", position)
                    point = tokens[position + 1:close]
                    for axis in range(2):
                        if point[axis] != "*":
                            last[axis] = int(point[axis])
                    position = close + 1
                    following = tokens[position] if position < len(tokens) else ""
                    if following == "MASK":
                        position += 2
                        following = tokens[position] if position < len(tokens) else ""
                    if following in self.vias:
                        position += 1
                        across = up = 1
                        step = (0, 0)
                        if position < len(tokens) and tokens[position] == "DO":
                            across, up = int(tokens[position + 1]), int(tokens[position + 3])
                            step = (int(tokens[position + 5]), int(tokens[position + 6]))
                            position += 7
                        if self.vias[following]:
                            for i, j in itertools.product(range(across), range(up)):
                                found.append((net, (last[0] + i * step[0]) / self.scale,
                                              (last[1] + j * step[1]) / self.scale, self.vias[following]))
                    elif following not in ("(", "NEW", "+", ""):
                        raise CannotRun(f"{self.path}: special net {net}: unread '{following}' after a point")
                    continue
                if token == "+" and position + 1 < len(tokens) and tokens[position + 1] == "VIA":
                    name = tokens[position + 2]
                    if name not in self.vias:
                        raise CannotRun(f"{self.path}: special net {net} uses the undefined via {name}")
                    position += 3
                    if position < len(tokens) and tokens[position] in TURN:
                        position += 1
                    while position < len(tokens) and tokens[position] == "(":
                        close = tokens.index(")", position)
                        x, y = tokens[position + 1:position + 3]
                        if self.vias[name]:
                            found.append((net, int(x) / self.scale, int(y) / self.scale, self.vias[name]))
                        position = close + 1
                    continue
                position += 1
        return found

    def vias_on(self, cell):
        """Via instances and cuts of VIA_CUT of each supply net whose centres lie on the cell's supply pin of that
        net (a pin named as the net), as placed"""
        buckets = {}
        for pin, _, box in placed_pins(self, cell, ("POWER", "GROUND")):
            for i in range(math.floor(box[0]), math.floor(box[2]) + 1):
                for j in range(math.floor(box[1]), math.floor(box[3]) + 1):
                    buckets.setdefault((i, j), []).append((pin, box))
        outline = cell["box"]
        count = cuts = 0
        nets = set()
        for net, x, y, via_cuts in self.supply_vias:
            if not (outline[0] - EPSILON <= x <= outline[2] + EPSILON and outline[1] - EPSILON <= y <= outline[3] + EPSILON):
                continue
            if any(pin == net and box[0] - EPSILON <= x <= box[2] + EPSILON and box[1] - EPSILON <= y <= box[3] + EPSILON
                   for pin, box in buckets.get((math.floor(x), math.floor(y)), ())):
                count += 1
                cuts += via_cuts
                nets.add(net)
        return count, cuts, nets


def placed_pins(layout, cell, uses):
    """The pin shapes of a placed cell whose pins have one of the uses, as (pin, layer, box)"""
    master = layout.macros[cell["master"]]
    width, height = master["size"]
    box = cell["box"]
    shapes = []
    for name, pin in master["pins"].items():
        if pin["use"] not in uses:
            continue
        for layer, (x0, y0, x1, y1) in pin["rects"]:
            corners = [PLACE[cell["orient"]](x, y, width, height) for x, y in ((x0, y0), (x1, y1))]
            shapes.append((name, layer, (box[0] + min(c[0] for c in corners), box[1] + min(c[1] for c in corners),
                                         box[0] + max(c[0] for c in corners), box[1] + max(c[1] for c in corners))))
    return shapes


def pin_edge(layout, cell):
    """The edge of a placed cell that all its signal pins touch, or None"""
    box = cell["box"]
    edges = []
    for _, _, (left, bottom, right, top) in placed_pins(layout, cell, ("SIGNAL", "CLOCK", "ANALOG", "SCAN", "RESET", "TIEOFF")):
        edges.append({edge for edge, hit in (("west", abs(left - box[0]) < EPSILON), ("east", abs(right - box[2]) < EPSILON),
                                             ("south", abs(bottom - box[1]) < EPSILON), ("north", abs(top - box[3]) < EPSILON))
                      if hit})
    common = set.intersection(*edges) if edges else set()
    return next(iter(common)) if len(common) == 1 else None


# Items

def check_outline(check, plan, layout):
    die = layout.die
    width, height = die[2] - die[0], die[3] - die[1]
    area = width * height
    aspect = width / height
    ok = abs(width - DIE) < EPSILON and abs(height - DIE) < EPSILON and die[0] == 0 and die[1] == 0 \
        and AREA_LIMITS[0] <= area <= AREA_LIMITS[1] and abs(aspect - ASPECT) <= ASPECT_TOLERANCE \
        and all(abs(a - b) < EPSILON for a, b in zip(die, plan["die"]))
    check.result("outline", ok, f"die {um(width)} x {um(height)} um, {area:,.1f} um2 (within {AREA_LIMITS[0]:,.0f} to "
                 f"{AREA_LIMITS[1]:,.0f}), aspect {aspect:.4f} (target {ASPECT:.3f} within {ASPECT_TOLERANCE}); "
                 f"{um(DIE)} x {um(DIE)} um asked")

    rows = layout.rows
    problems = []
    core = (min(r["box"][0] for r in rows), min(r["box"][1] for r in rows),
            max(r["box"][2] for r in rows), max(r["box"][3] for r in rows))
    margins = (core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3])
    if any(abs(m - CORE_MARGIN) > EPSILON for m in margins):
        problems.append(f"core margins {', '.join(um(m) for m in margins)} um")
    if any(abs(a - b) > EPSILON for a, b in zip(core, plan["core"])):
        problems.append(f"rows span {box_text(core)}, floorplan.json's core is {box_text(plan['core'])}")
    heights = sorted({round(r["size"][1], 4) for r in rows})
    widths = sorted({round(r["size"][0], 4) for r in rows})
    if heights != [ROW_HEIGHT] or widths != [SITE_WIDTH] or any(r["site"] != SITE for r in rows):
        problems.append(f"sites of {widths} x {heights} um")
    odd = [r["name"] for r in rows if r["up"] != 1 or abs(r["step"][0] - SITE_WIDTH) > EPSILON
           or abs(round((r["x"] - core[0]) / SITE_WIDTH) * SITE_WIDTH - (r["x"] - core[0])) > EPSILON]
    if odd:
        problems.append(f"{len(odd)} rows off the site grid, such as {odd[0]}")
    levels = sorted({round(r["y"], 4) for r in rows})
    steps = {round(b - a, 4) for a, b in zip(levels, levels[1:])}
    if len(levels) != ROWS or steps - {ROW_HEIGHT}:
        problems.append(f"{len(levels)} row levels with steps {sorted(steps)} um")
    full = [r for r in rows if re.fullmatch(r"ROW_\d+", r["name"])]
    short = [r["name"] for r in full if r["across"] != SITES or abs(r["x"] - core[0]) > EPSILON]
    if not full or short:
        problems.append(f"{len(full)} uncut rows, {len(short)} of them not {SITES} sites from the core's edge"
                        + (f", such as {short[0]}" if short else ""))
    outside = [r["name"] for r in rows if not inside(r["box"], core)]
    if outside:
        problems.append(f"{len(outside)} rows leave the core")
    check.result("rows", not problems,
                 f"core {box_text(core)} um, margin {um(min(margins))} to {um(max(margins))} um (asked {CORE_MARGIN}); "
                 f"{len(levels)} rows of {um(heights[0])} um (asked {ROWS}), {len(rows)} pieces after the keep-out "
                 f"and macro cuts; {len(full)} uncut rows of {', '.join(str(n) for n in sorted({r['across'] for r in full})) or 'no'} "
                 f"sites of {um(widths[0])} um (asked {SITES})" + ("; " + "; ".join(problems) if problems else ""))
    return core


def check_sensor(check, plan, layout):
    sensors = layout.of_master(SENSOR)
    if len(sensors) != 1:
        check.result("sensor", False, f"{len(sensors)} {SENSOR} instances, one asked")
        return None
    name, sensor = next(iter(sensors.items()))
    box = sensor["box"]
    center = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    target = (SENSOR_FRACTIONS[0] * layout.die[2], SENSOR_FRACTIONS[1] * layout.die[3])
    off = (center[0] - target[0], center[1] - target[1])
    ok = abs(off[0]) <= SENSOR_TOLERANCE and abs(off[1]) <= SENSOR_TOLERANCE and sensor["orient"] == SENSOR_ORIENT
    check.result("sensor", ok, f"{show(name)} centre {um(center[0])}, {um(center[1])} um, "
                 f"{abs(off[0]):.3f} and {abs(off[1]):.3f} um from {um(target[0])}, {um(target[1])} um "
                 f"({SENSOR_FRACTIONS[0]:.0%} across, {SENSOR_FRACTIONS[1]:.0%} up; within {SENSOR_TOLERANCE}), "
                 f"orientation {sensor['orient']} ({SENSOR_ORIENT} asked)")
    return box


def check_macros(check, plan, layout, core, sensor_box):
    banks = layout.of_master(BANK)
    tables = layout.of_master(TABLE)
    sensors = layout.of_master(SENSOR)

    # Places and orientations against floorplan.json
    wrong = []
    by_index = {}
    for name, cell in banks.items():
        match = BANK_INDEX.match(show(name))
        if not match:
            wrong.append(f"{show(name)} carries no bank index")
            continue
        by_index[int(match.group(1))] = name
    for index in sorted(set(range(BANKS)) - set(by_index)):
        wrong.append(f"no g_bank[{index}]")
    placed = [(by_index[int(bank["index"])], bank) for bank in plan["banks"] if int(bank["index"]) in by_index]
    if len(tables) == 1:
        placed.append((next(iter(tables)), plan["table"]))
    else:
        wrong.append(f"{len(tables)} {TABLE} instances, one asked")
    if len(sensors) == 1:
        placed.append((next(iter(sensors)), plan["sensor"]))
    for name, place in placed:
        cell = layout.cells[name]
        orient = PLAN_ORIENT.get(place["orient"], place["orient"])
        at = (round(place["x"] * layout.scale), round(place["y"] * layout.scale))
        if cell["dbu"] != at or cell["orient"] != orient:
            wrong.append(f"{show(name)} at {um(cell['x'])}, {um(cell['y'])} um {cell['orient']}, floorplan.json gives "
                         f"{um(place['x'])}, {um(place['y'])} um {place['orient']} ({orient})")
    if len(banks) != BANKS or len(plan["banks"]) != BANKS:
        wrong.insert(0, f"{len(banks)} banks in the DEF and {len(plan['banks'])} in floorplan.json, {BANKS} asked")
    check.result("macro places", not wrong,
                 f"{len(banks)} {BANK} banks, {len(tables)} {TABLE} table and {len(sensors)} sensor at floorplan.json's "
                 f"places and orientations" if not wrong else f"{len(wrong)} differ: " + "; ".join(wrong[:4])
                 + (" ..." if len(wrong) > 4 else ""))

    # Upright banks in facing pairs across the channel
    edges = {name: pin_edge(layout, cell) for name, cell in banks.items()}
    problems = []
    for name, cell in sorted(banks.items(), key=lambda item: (item[1]["y"], item[1]["x"])):
        if cell["orient"] not in UPRIGHT:
            problems.append(f"{show(name)} is {cell['orient']}, not upright ({'/'.join(UPRIGHT)})")
    pairs = []
    paired = set()
    for name, cell in banks.items():
        if edges[name] != "east":
            continue
        for other, partner in banks.items():
            if other in paired or edges[other] != "west" or abs(partner["y"] - cell["y"]) > EPSILON:
                continue
            if abs(partner["box"][0] - cell["box"][2] - CHANNEL) < EPSILON and abs(partner["box"][3] - cell["box"][3]) < EPSILON:
                pairs.append((name, other, (cell["box"][2], cell["box"][1], partner["box"][0], cell["box"][3])))
                paired.update((name, other))
                break
    alone = sorted(name for name in banks if name not in paired)
    if alone:
        problems.append(f"{len(alone)} banks face no bank across a {CHANNEL:.0f} um channel: "
                        + ", ".join(f"{show(name)} {banks[name]['orient']} with its pins {edges[name] or 'on no one edge'}"
                                    for name in alone[:4]) + (" ..." if len(alone) > 4 else ""))
    channels = sorted(tuple(round(v, 3) for v in c["box"]) for c in plan["channels"])
    found = sorted(tuple(round(v, 3) for v in pair[2]) for pair in pairs)
    if not alone and channels != found:
        problems.append(f"channels {len(found)} in the DEF differ from floorplan.json's {len(channels)}")
    sides = {edge: sum(1 for e in edges.values() if e == edge) for edge in ("east", "west")}
    check.result("bank pairs", not problems,
                 f"{len(pairs)} pairs, each a bank with its pins east ({sides['east']}) and one with its pins west "
                 f"({sides['west']}) across a {CHANNEL:.3f} um channel; orientations "
                 f"{', '.join(f'{o} {n}' for o, n in sorted(Counter(c['orient'] for c in banks.values()).items()))}"
                 + ("; " + "; ".join(problems) if problems else ""))

    # No overlap, every macro inside the core
    cells = sorted(layout.cells.items())
    clashes = [f"{show(a)} and {show(b)}" for (a, ca), (b, cb) in itertools.combinations(cells, 2) if overlap(ca["box"], cb["box"])]
    out = [f"{show(name)} {box_text(cell['box'])}" for name, cell in cells if not inside(cell["box"], core)]
    check.result("macro overlap and core", not clashes and not out,
                 f"{len(cells)} macros, {len(clashes)} overlapping pairs, {len(out)} outside the core {box_text(core)}"
                 + (f"; overlapping: {'; '.join(clashes[:3])}" if clashes else "")
                 + (f"; outside: {'; '.join(out[:3])}" if out else ""))

    # The banks beside the sensor, and the channels' distance from it
    if sensor_box is None:
        check.result("banks beside the sensor", False, "no single sensor")
        return pairs
    level = {name: cell for name, cell in banks.items()
             if cell["box"][1] < sensor_box[3] - EPSILON and sensor_box[1] < cell["box"][3] - EPSILON}
    west = [(sensor_box[0] - cell["box"][2], name) for name, cell in level.items() if cell["box"][2] <= sensor_box[0] + EPSILON]
    east = [(cell["box"][0] - sensor_box[2], name) for name, cell in level.items() if cell["box"][0] >= sensor_box[2] - EPSILON]
    problems = []
    figures = []
    for side, near, back in (("west", west, "west"), ("east", east, "east")):
        if not near:
            problems.append(f"no bank {side} of the sensor at its height")
            continue
        distance, name = min(near)
        # A bank's back edge faces the sensor when its pins are on the far side
        facing = edges[name] == back
        figures.append(f"{show(name)} {side} at {distance:.3f} um, pins {edges[name]}, back "
                       f"{'toward' if facing else 'away from'} the sensor")
        if distance < BANK_SENSOR_GAP - EPSILON:
            problems.append(f"{show(name)} {distance:.3f} um from the sensor body, at least {BANK_SENSOR_GAP} um")
        if not facing:
            problems.append(f"{show(name)} has its pins ({edges[name]}) toward the sensor")
    distances = sorted((gap(pair[2], sensor_box), pair) for pair in pairs)
    if distances:
        least, pair = distances[0]
        figures.append(f"nearest channel ({show(pair[0])} and {show(pair[1])}) {least:.3f} um from the sensor body, "
                       f"at least {CHANNEL_SENSOR_GAP} um")
        near_channels = [f"{show(p[0])} and {show(p[1])} at {d:.3f} um" for d, p in distances if d < CHANNEL_SENSOR_GAP - EPSILON]
        if near_channels:
            problems.append(f"channels too near the sensor: {'; '.join(near_channels)}")
    else:
        problems.append("no channel")
    check.result("banks beside the sensor", not problems,
                 "; ".join(figures) + f"; at least {BANK_SENSOR_GAP} um with the back edge toward the sensor"
                 + ("; " + "; ".join(problems) if problems else ""))
    return pairs


def check_pin_access(check, layout, access):
    banks = {show(name) for name in layout.of_master(BANK)}
    on_banks = [f"{inst}/{pin}" for inst, pin in access["named"] if inst in banks]
    bank_names = sorted({entry.split("/")[0] for entry in on_banks})
    ok = access["count"] == 0 and not on_banks
    count = "no count" if access["count"] is None else f"{access['count']} pins"
    check.result("bank pin access", ok,
                 f"{count} without an access point (0 asked), {len(access['named'])} named, {len(on_banks)} on banks"
                 + (f" ({', '.join(bank_names[:4])}{' ...' if len(bank_names) > 4 else ''}, such as {on_banks[0]})" if on_banks else "")
                 + (f"; pin access ended with exit code {access['status']}" if access["status"] else ""))


def check_bumps(check, layout, bumps, sensor_box):
    die = layout.die
    problems = []
    half = BUMP_SIZE / 2
    pads = []
    least = None
    for bump in bumps:
        pad = (bump["x"] - half, bump["y"] - half, bump["x"] + half, bump["y"] + half)
        pads.append((bump, pad))
        margin = min(pad[0] - die[0], pad[1] - die[1], die[2] - pad[2], die[3] - pad[3])
        if least is None or margin < least[0]:
            least = (margin, bump)
        if abs(bump["size"] - BUMP_SIZE) > EPSILON:
            problems.append(f"{bump['net']} bump at {um(bump['x'])}, {um(bump['y'])} um gives the size {bump['size']}, "
                            f"{BUMP_SIZE:.0f} asked ({bump['source']})")
        if margin < BUMP_EDGE - EPSILON:
            problems.append(f"{bump['net']} pad at {um(bump['x'])}, {um(bump['y'])} um is {margin:.3f} um from the die's "
                            f"edge, at least {BUMP_EDGE} um ({bump['source']})")
    sensor_pads = [(bump, pad) for bump, pad in pads if bump["net"] == "VDDS"]
    if len(sensor_pads) != 1:
        problems.append(f"{len(sensor_pads)} VDDS pads, one asked")
    for bump, pad in sensor_pads:
        if sensor_box is None or not inside(pad, sensor_box):
            problems.append(f"VDDS pad {box_text(pad)} is not wholly over the sensor body"
                            + (f" {box_text(sensor_box)}" if sensor_box else ""))
    clashes = [f"{a['net']} at {um(a['x'])}, {um(a['y'])} and {b['net']} at {um(b['x'])}, {um(b['y'])} um"
               for (a, pa), (b, pb) in itertools.combinations(pads, 2) if overlap(pa, pb)]
    if clashes:
        problems.append(f"{len(clashes)} overlapping pads: {'; '.join(clashes[:3])}")
    counts = Counter(bump["net"] for bump in bumps)
    check.result("bump pads", not problems,
                 f"{', '.join(f'{counts.get(net, 0)} {net}' for net in BUMP_NETS)} pads of {BUMP_SIZE:.0f} um; nearest the "
                 f"die's edge {least[0]:.3f} um ({least[1]['net']} at {um(least[1]['x'])}, {um(least[1]['y'])} um), at least "
                 f"{BUMP_EDGE} um; the VDDS pad over the sensor body; {len(clashes)} overlapping"
                 + ("; " + "; ".join(problems[:4]) + (" ..." if len(problems) > 4 else "") if problems else ""))


def check_pins(check, plan, layout, sensor_box):
    die = layout.die
    problems = []
    sides = {}
    supplies = []
    planned = {pin["name"]: pin for pin in plan["pins"]}
    for name, pin in sorted(layout.pins.items()):
        layers = sorted({layer for layer, _ in pin["shapes"]})
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            supplies.append(f"{show(name)} {'/'.join(layers)}")
            if layers != [SUPPLY_LAYER]:
                problems.append(f"supply pin {show(name)} on {'/'.join(layers)}, {SUPPLY_LAYER} asked")
            if name == "VDDS" and (sensor_box is None or not all(inside(box, sensor_box) for _, box in pin["shapes"])):
                problems.append("the VDDS pin is not over the sensor body")
            continue
        stem = show(name)
        if stem.startswith("in_"):
            edge, layer = "west", EDGE_LAYER
        elif stem.startswith("out_"):
            edge, layer = "east", EDGE_LAYER
        else:
            edge, layer = "north", NORTH_LAYER
        found = set()
        for _, box in pin["shapes"]:
            for side, hit in (("west", abs(box[0] - die[0]) < EPSILON), ("east", abs(box[2] - die[2]) < EPSILON),
                              ("south", abs(box[1] - die[1]) < EPSILON), ("north", abs(box[3] - die[3]) < EPSILON)):
                if hit:
                    found.add(side)
        if not found:
            problems.append(f"{stem} lies off the die's boundary")
        elif found != {edge}:
            problems.append(f"{stem} on the {'/'.join(sorted(found))} edge, {edge} asked")
        if layers != [layer]:
            problems.append(f"{stem} on {'/'.join(layers)}, {layer} asked")
        sides[edge] = sides.get(edge, 0) + 1
        if stem not in planned:
            problems.append(f"{stem} is not in floorplan.json")
        elif planned[stem]["edge"] != edge or planned[stem]["layer"] != layer:
            problems.append(f"floorplan.json puts {stem} on the {planned[stem]['edge']} edge on {planned[stem]['layer']}")
    missing = sorted(set(planned) - {show(name) for name in layout.pins})
    if missing:
        problems.append(f"{len(missing)} ports of floorplan.json are not pins, such as {missing[0]}")
    if "VDDS" not in layout.pins:
        problems.append("no VDDS pin")
    signal = sum(sides.values())
    check.result("pins", not problems,
                 f"{signal} ports on the die's boundary: {sides.get('west', 0)} in_* west on {EDGE_LAYER}, "
                 f"{sides.get('east', 0)} out_* east on {EDGE_LAYER}, {sides.get('north', 0)} north on {NORTH_LAYER}; "
                 f"supplies {', '.join(supplies)}"
                 + ("; " + "; ".join(problems[:4]) + (" ..." if len(problems) > 4 else "") if problems else ""))


def check_keepout(check, plan, layout, sensor_box):
    problems = []
    placement = [b for b in layout.blockages if b["kind"] == "PLACEMENT"]
    wanted = tuple(plan["keepout"])
    if sensor_box is not None:
        grown = (sensor_box[0] - KEEPOUT, sensor_box[1] - KEEPOUT, sensor_box[2] + KEEPOUT, sensor_box[3] + KEEPOUT)
        if any(abs(a - b) > EPSILON for a, b in zip(grown, wanted)):
            problems.append(f"floorplan.json's keep-out {box_text(wanted)} is not the sensor body grown by {KEEPOUT} um "
                            f"{box_text(grown)}")
    matching = [b for b in placement if all(abs(a - c) < EPSILON for a, c in zip(b["box"], wanted))]
    if len(placement) != 1 or len(matching) != 1:
        problems.append(f"{len(placement)} placement blockages "
                        f"({'; '.join(box_text(b['box']) for b in placement[:3])}), one at {box_text(wanted)} asked")
    crossing = [r["name"] for r in layout.rows if overlap(r["box"], wanted)]
    if crossing:
        problems.append(f"{len(crossing)} rows overlap the keep-out, such as {crossing[0]}")
    cut = len({r["name"].split("_")[1] for r in layout.rows if r["name"].split("_")[2:3] in (["west"], ["east"])})
    check.result("keep-out", not problems,
                 f"placement blockage {box_text(placement[0]['box']) if placement else 'none'} um, floorplan.json "
                 f"{box_text(wanted)} um (sensor body grown by {KEEPOUT:.0f} um); {len(crossing)} rows overlap it, "
                 f"{cut} rows cut at it" + ("; " + "; ".join(problems) if problems else ""))


def bank_feeds(layout):
    feeds = {}
    for name, cell in layout.of_master(BANK).items():
        feeds[name] = layout.vias_on(cell)
    return feeds


def check_supply_vias(check, layout, base):
    feeds = bank_feeds(layout)
    base_feeds = bank_feeds(base)
    if not feeds or not base_feeds:
        check.result("bank supply vias", False, f"{len(feeds)} banks here and {len(base_feeds)} in the base")
        return
    threshold = max(count for count, _, _ in base_feeds.values())
    base_least = min(count for count, _, _ in base_feeds.values())
    least_name = min(feeds, key=lambda name: (feeds[name][0], name))
    least, cuts, _ = feeds[least_name]
    most = max(count for count, _, _ in feeds.values())
    short = sorted(f"{show(name)} {count}" for name, (count, _, _) in feeds.items() if count < threshold)
    one_net = sorted(show(name) for name, (_, _, nets) in feeds.items() if not {"VDD", "VSS"} <= nets)
    problems = []
    if short:
        problems.append(f"{len(short)} banks below {threshold}: {', '.join(short[:4])}" + (" ..." if len(short) > 4 else ""))
    if one_net:
        problems.append(f"banks without both VDD and VSS vias: {', '.join(one_net[:4])}")
    check.result("bank supply vias", not problems,
                 f"{VIA_CUT} vias of VDD and VSS on each bank's supply pins: least {least} ({cuts} cuts) on {show(least_name)}, "
                 f"most {most}; base ({base.path}) least {base_least}, most {threshold}; at least the base's most, "
                 f"{threshold}, per bank" + ("; " + "; ".join(problems) if problems else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the derivative's grid DEF")
    parser.add_argument("--plan", required=True, help="the derivative's floorplan.json")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--bumps", required=True, help="folder of bumps_VDD.vsrc, bumps_VSS.vsrc and bumps_VDDS.vsrc")
    parser.add_argument("--pin-access", required=True, help="log of the router's pin access on the grid stage")
    parser.add_argument("--pin-access-exit", type=int, help="exit code of the pin access run")
    parser.add_argument("--base-def", required=True, help="the base's grid DEF, for the supply vias per bank")
    args = parser.parse_args()

    macros, sites, lef_vias = read_lefs(args.lef)
    plan = read_plan(args.plan)
    bumps = read_bumps(args.bumps)
    access = read_pin_access(args.pin_access, args.pin_access_exit)
    say(f"reading {args.def_path}")
    layout = Layout(args.def_path, macros, sites, lef_vias)
    say(f"reading {args.base_def}")
    base = Layout(args.base_def, macros, sites, lef_vias, full=False)
    if not layout.supply_vias or not base.supply_vias:
        raise CannotRun(f"no {VIA_CUT} supply via in {args.def_path if not layout.supply_vias else args.base_def}; "
                        f"give DEFs written at or after the grid stage")

    check = Check()
    core = check_outline(check, plan, layout)
    sensor_box = check_sensor(check, plan, layout)
    check_macros(check, plan, layout, core, sensor_box)
    check_pin_access(check, layout, access)
    check_bumps(check, layout, bumps, sensor_box)
    check_pins(check, plan, layout, sensor_box)
    check_keepout(check, plan, layout, sensor_box)
    check_supply_vias(check, layout, base)

    total = len(check.passed) + len(check.failed)
    if check.failed:
        say(f"FAIL {len(check.failed)} of {total} items ({', '.join(check.failed)})")
        return 1
    say(f"PASS {total} items")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CannotRun, def_file.DefError, OSError) as error:
        say(f"FAIL cannot run: {error}")
        sys.exit(2)
    except Exception:  # a crash is no verdict on the floorplan
        traceback.print_exc()
        say("FAIL cannot run: the check crashed")
        sys.exit(2)
