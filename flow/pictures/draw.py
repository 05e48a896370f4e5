"""Layout readers and a KLayout canvas for the pictures"""

import hashlib
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

UNITS = 1000
MACROS = {"fakeram7_2048x39": "bank", "fakeram7_64x28": "table", "pvt_sensor": "sensor"}
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLOP = re.compile(r"^(S?DFF|SDF|DHL|DLL)")
CLOCK_OUTPUTS = ("Y", "GCLK")
CLOCK_INPUTS = ("A", "CLK")
RAMP = ("#1b2a6b", "#2c63c9", "#27a6c8", "#4cbf6b", "#c9d63a", "#f2a72e", "#d8452b", "#8e1a1a")
FONT = 2


def fail(message):
    sys.exit(f"pictures: {message}")


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"missing or empty input {path}")
    return path


def commit():
    result = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout.strip():
        fail("git rev-parse gave no commit")
    return result.stdout.strip()


def run_name(folder, name=None):
    need(Path(folder) / "report.json")
    return name or Path(folder).name


def digest(path):
    return hashlib.md5(need(path).read_bytes()).hexdigest()[:8]


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in need(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[:1] == ["END"] and macro and words[1:2] == [macro]:
                macro = None
    if not sizes:
        fail("no macro sizes in the LEFs")
    return sizes


def statements(lines):
    """Joins the lines of each '- name ... ;' statement of a DEF section."""
    text = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("- "):
            text = [stripped]
        elif text:
            text.append(stripped)
        if text and stripped.endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path, routes=False, supply=None):
    """Reads die, components, placement blockages, pins, the clock nets and one supply's wires of a DEF, in um."""
    design = {"components": [], "blockages": [], "pins": [], "clock_nets": {}, "supply": []}
    section = None
    declared = {}
    body = []

    # Sort the lines by section
    with open(need(path)) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                numbers = [int(v) for v in re.findall(r"-?\d+", line)]
                design["die"] = [v / UNITS for v in numbers[:4]]
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES") and len(words) >= 2:
                section = words[0]
                declared[section] = int(words[1])
                body = []
            elif words[0] == "END" and words[1:2] == [section]:
                parse_section(design, section, body, routes, supply)
                section = None
            elif section:
                body.append(line)

    if "die" not in design:
        fail(f"{path} has no DIEAREA")
    if len(design["components"]) != declared.get("COMPONENTS"):
        fail(f"{path}: read {len(design['components'])} of {declared.get('COMPONENTS')} components")
    if len(design["pins"]) != declared.get("PINS"):
        fail(f"{path}: read {len(design['pins'])} of {declared.get('PINS')} pins")
    if not design["clock_nets"]:
        fail(f"{path} has no net with USE CLOCK")
    if supply and not design["supply"]:
        fail(f"{path} has no wire on {supply}")
    return design


def parse_section(design, section, body, routes, supply):
    if section == "COMPONENTS":
        place = re.compile(r"^- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
        for text in statements(body):
            match = place.match(text)
            if not match:
                fail(f"unparsed component: {text[:80]}")
            name, master, x, y, orient = match.groups()
            design["components"].append((name.replace("\\", ""), master, int(x) / UNITS, int(y) / UNITS, orient))
    elif section == "BLOCKAGES":
        for text in statements(body):
            if "PLACEMENT" in text:
                numbers = [int(v) / UNITS for v in re.findall(r"-?\d+", text.split("RECT", 1)[1])]
                design["blockages"].append(numbers[:4])
    elif section == "PINS":
        for text in statements(body):
            name = text.split()[1]
            net = re.search(r"\+ NET (\S+)", text)
            use = re.search(r"\+ USE (\w+)", text)
            origin = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
            if not (net and origin):
                fail(f"unparsed pin: {text[:80]}")
            x0, y0 = int(origin.group(1)), int(origin.group(2))
            shapes = []
            for layer, a, b, c, d in re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
                shapes.append((layer, [(x0 + int(a)) / UNITS, (y0 + int(b)) / UNITS,
                                       (x0 + int(c)) / UNITS, (y0 + int(d)) / UNITS]))
            design["pins"].append({"name": name, "net": net.group(1), "use": use.group(1) if use else "SIGNAL",
                                   "shapes": shapes})
    elif section == "NETS":
        for text in statements(body):
            if "+ USE CLOCK" not in text:
                continue
            head = text.split("+", 1)[0]
            name = head.split()[1].replace("\\", "")
            pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
            net = {"pins": pins, "segments": []}
            if routes and "+ ROUTED" in text:
                net["segments"] = route_segments(text.split("+ ROUTED", 1)[1])
            design["clock_nets"][name] = net
    elif section == "SPECIALNETS" and supply:
        for text in statements(body):
            if text.split()[1] != supply or "+ ROUTED" not in text:
                continue
            for piece in text.split("+ ROUTED", 1)[1].split("NEW"):
                words = piece.split()
                points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*) \)", piece)
                if len(words) < 2 or len(points) < 2 or not words[1].isdigit():
                    continue
                path = []
                x, y = None, None
                for px, py in points:
                    x = x if px == "*" else int(px)
                    y = y if py == "*" else int(py)
                    path.append((x / UNITS, y / UNITS))
                design["supply"].append((words[0], int(words[1]) / UNITS, path))


def route_segments(text):
    segments = []
    for piece in text.split("NEW"):
        words = piece.replace(";", " ").split()
        if not words:
            continue
        layer = words[0]
        points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", piece)
        if "RECT" in piece or len(points) < 2:
            continue
        x, y = None, None
        path = []
        for px, py in points:
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            path.append((x / UNITS, y / UNITS))
        for start, end in zip(path, path[1:]):
            segments.append((layer, start, end))
    return segments


def footprint(master, x, y, orient, sizes):
    if master not in sizes:
        fail(f"no LEF size for {master}")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [x, y, x + width, y + height]


def clock_roots(design):
    """Maps every clock net to the clock port at the root of its tree."""
    nets = design["clock_nets"]
    driver_of = {}
    input_of = {}
    for name, net in nets.items():
        for inst, pin in net["pins"]:
            if inst == "PIN":
                driver_of[name] = ("PIN", pin)
            elif pin in CLOCK_OUTPUTS:
                driver_of[name] = (inst, pin)
            elif pin in CLOCK_INPUTS:
                input_of.setdefault(inst, name)
    roots = {}
    for name in nets:
        seen = set()
        current = name
        while current not in roots:
            if current in seen:
                fail(f"clock net {name} loops")
            seen.add(current)
            inst, pin = driver_of.get(current, (None, None))
            if inst == "PIN":
                roots[current] = pin
            elif inst in input_of:
                current = input_of[inst]
                continue
            else:
                roots[current] = None
        for step in seen:
            roots[step] = roots[current]
    return roots, driver_of


def classify(design, sizes):
    """Sorts the placed cells into the groups that the pictures colour."""
    clock_cells = {inst for inst, _ in clock_roots(design)[1].values() if inst != "PIN"}
    groups = {"macro": [], "physical": [], "clock": [], "hold": [], "flop": [], "logic": []}
    for name, master, x, y, orient in design["components"]:
        box = footprint(master, x, y, orient, sizes)
        if master in MACROS:
            group = "macro"
        elif PHYSICAL.match(master):
            group = "physical"
        elif name in clock_cells:
            group = "clock"
        elif name.startswith("hold"):
            group = "hold"
        elif FLOP.match(master):
            group = "flop"
        else:
            group = "logic"
        groups[group].append((name, master, box))
    return groups


def ramp(fraction, anchors=RAMP):
    fraction = min(max(fraction, 0.0), 1.0) * (len(anchors) - 1)
    low = int(fraction)
    high = min(low + 1, len(anchors) - 1)
    part = fraction - low
    a = [int(anchors[low][i:i + 2], 16) for i in (1, 3, 5)]
    b = [int(anchors[high][i:i + 2], 16) for i in (1, 3, 5)]
    return "#" + "".join(f"{round(p + (q - p) * part):02x}" for p, q in zip(a, b))


class Canvas:
    """Shapes in um on a KLayout layout, drawn by a KLayout view."""

    def __init__(self, area, width_px, background="#ffffff"):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / UNITS
        self.top = self.layout.create_cell("picture")
        self.area = db.DBox(*area)
        self.width_px = width_px
        self.background = background
        self.styles = []

    def layer(self, fill=None, frame=None, dither=0, width=1):
        number = len(self.styles) + 1
        index = self.layout.layer(number, 0)
        self.styles.append((number, fill, frame, dither, width))
        return index

    def box(self, layer, box):
        x0, y0, x1, y1 = box
        self.top.shapes(layer).insert(db.DBox(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))

    def line(self, layer, points, width):
        self.top.shapes(layer).insert(db.DPath([db.DPoint(x, y) for x, y in points], width))

    def text(self, layer, x, y, string, size, align="left", vertical="bottom", turn=False):
        trans = db.DTrans(db.DTrans.R90 if turn else db.DTrans.R0, db.DVector(x, y))
        label = db.DText(string, trans, size, FONT)
        label.halign = {"left": db.HAlign.HAlignLeft, "center": db.HAlign.HAlignCenter,
                        "right": db.HAlign.HAlignRight}[align]
        label.valign = {"bottom": db.VAlign.VAlignBottom, "center": db.VAlign.VAlignCenter,
                        "top": db.VAlign.VAlignTop}[vertical]
        self.top.shapes(layer).insert(label)

    def save(self, path):
        view = lay.LayoutView()
        view.set_config("background-color", self.background)
        view.set_config("grid-visible", "false")
        view.set_config("text-font", str(FONT))
        view.set_config("apply-text-trans", "true")
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        # List the styles in the order they were made, so that the last one paints on top
        for number, fill, frame, dither, width in self.styles:
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/0@1"
            node.dither_pattern = dither
            node.width = width
            if fill:
                node.fill_color = int(fill[1:], 16)
            if frame:
                node.frame_color = int(frame[1:], 16)
            else:
                node.frame_color = node.fill_color
            view.insert_layer(view.end_layers(), node)
        height_px = round(self.width_px * self.area.height() / self.area.width())
        Path(path).parent.mkdir(parents=True, exist_ok=True)
        view.save_image_with_options(str(path), self.width_px, height_px, 0, 1, 0, self.area, False)
        size = Path(path).stat().st_size
        print(f"pictures: wrote {path}, {self.width_px} x {height_px} px, {size // 1024} kB")
        return size


def legend(canvas, x, y, entries, size, text_layer):
    """Draws swatches and their labels in one row from (x, y), each entry a layer and a label."""
    for layer, label in entries:
        canvas.box(layer, [x, y, x + size, y + size])
        canvas.text(text_layer, x + 1.4 * size, y + size / 2, label, size, vertical="center")
        x += size * (3.0 + 0.8 * len(label))
    return x


def colour_bar(canvas, box, levels, low, high, labels, size, text_layer):
    """Draws a horizontal bar of the level layers from low to high, with labels (value, text) under it."""
    x0, y0, x1, y1 = box
    step = (x1 - x0) / len(levels)
    for index, layer in enumerate(levels):
        canvas.box(layer, [x0 + index * step, y0, x0 + (index + 1) * step, y1])
    for value, text in labels:
        x = x0 + (x1 - x0) * (value - low) / (high - low)
        canvas.text(text_layer, x, y0 - 0.4 * size, text, size, align="center", vertical="top")
