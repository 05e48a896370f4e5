"""Routed wiring of a DEF net as shapes, and the stub that a leaving pin leaves behind"""

import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "spares"))
import def_file  # noqa: E402

PATH = re.compile(r"(\S+) \( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\S+) (\S+)(?: -?\d+)? \)(?: (\S+))?$")
VIA = re.compile(r"(\S+) \( (-?\d+) (-?\d+) \) (\S+)$")
RECT = re.compile(r"(\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)$")
VIA_LAYERS = re.compile(r"VIA(\d)(\d)")
ORIENT = {"N": "R0", "S": "R180", "FS": "MX", "FN": "MY"}


class WiringError(Exception):
    pass


class Element:
    """One wiring element: a path segment, a via or a patch rectangle."""

    def __init__(self, text):
        self.text = " ".join(text.split())
        self.taper = " TAPER " in self.text
        plain = self.text.replace(" TAPER ", " ")
        rect = RECT.match(plain)
        via = VIA.match(plain)
        path = PATH.match(plain)
        if rect:
            layer, x, y, x1, y1, x2, y2 = rect.groups()
            x, y = int(x), int(y)
            self.kind = "rect"
            self.layer = layer
            self.box = (x + int(x1), y + int(y1), x + int(x2), y + int(y2))
            self.points = [(x, y)]
        elif via and not path:
            layer, x, y, name = via.groups()
            self.kind = "via"
            self.layer = layer
            self.via = name
            self.points = [(int(x), int(y))]
        elif path:
            layer, x1, y1, x2, y2, end_via = path.groups()
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            if x1 != x2 and y1 != y2:
                raise WiringError(f"diagonal segment '{self.text}'")
            self.kind = "path"
            self.layer = layer
            self.via = end_via
            self.points = [(x1, y1), (x2, y2)]
        else:
            raise WiringError(f"unparsed wiring '{self.text[:80]}'")

    def layers(self):
        """Routing layers this element lies on, with the places it can touch others."""
        if self.kind == "via" or (self.kind == "path" and self.via):
            match = VIA_LAYERS.match(self.via)
            if not match:
                raise WiringError(f"unknown via {self.via}")
            return [f"M{match.group(1)}", f"M{match.group(2)}"]
        return [self.layer]

    def shape(self):
        """A canonical form, the same whichever way the writer ordered the points."""
        if self.kind == "rect":
            return ("rect", self.layer, self.box, self.taper)
        if self.kind == "via":
            return ("via", self.via, self.points[0])
        return ("path", self.layer, tuple(sorted(self.points)), self.via or "", self.taper)

    def touches(self, layer, point):
        """Whether the element meets a point on a layer."""
        x, y = point
        if self.kind == "rect":
            x1, y1, x2, y2 = self.box
            return layer == self.layer and x1 <= x <= x2 and y1 <= y <= y2
        if self.kind == "via":
            return layer in self.layers() and (x, y) == self.points[0]
        (ax, ay), (bx, by) = self.points
        if layer == self.layer and min(ax, bx) <= x <= max(ax, bx) and min(ay, by) <= y <= max(ay, by):
            return True
        return bool(self.via) and layer in self.layers() and (x, y) == (bx, by)

    def contacts(self):
        """(layer, point) places where another element can join this one."""
        if self.kind == "rect":
            return [(self.layer, self.points[0])]
        if self.kind == "via":
            return [(layer, self.points[0]) for layer in self.layers()]
        places = [(self.layer, point) for point in self.points]
        if self.via:
            places += [(layer, self.points[1]) for layer in self.layers()]
        return places


def split_wiring(statement):
    """The statement's text ahead of its wiring, and its wiring elements."""
    text = " ".join(statement.split()).rstrip(" ;")
    return text.split("+ ROUTED", 1)[0].strip(), [Element(part) for part in def_file.wiring(statement)]


def connections(head):
    """(instance, pin) pairs of a statement's head."""
    return def_file.CONNECTION.findall(head.split("+", 1)[0])


def join_statement(head, elements):
    """A NETS statement from its head and wiring elements."""
    if not elements:
        return f"    {head} ;\n"
    lines = [f"      + ROUTED {elements[0].text}"] + [f"      NEW {element.text}" for element in elements[1:]]
    return f"    {head}\n" + "\n".join(lines) + " ;\n"


class PinShapes:
    """M1 shapes of cell pins from the LEF files, placed by the DEF's components."""

    def __init__(self, lef_paths):
        self.pins = defaultdict(lambda: defaultdict(list))
        self.sizes = {}
        for path in lef_paths:
            macro = pin = layer = None
            for line in Path(path).read_text().splitlines():
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro, pin = words[1], None
                elif not macro:
                    continue
                elif words[:1] == ["SIZE"]:
                    self.sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
                elif words[:1] == ["PIN"]:
                    pin = words[1]
                elif words[:1] == ["OBS"]:
                    pin = None
                elif words[:1] == ["LAYER"]:
                    layer = words[1]
                elif pin and words[:1] == ["RECT"]:
                    box = [round(float(value) * 1000) for value in words[1:5]]
                    self.pins[macro][pin].append((layer, box))
                elif words[:1] == ["POLYGON"] and pin:
                    raise WiringError(f"{macro} pin {pin} has a polygon, which is not read")
                elif words == ["END", macro]:
                    macro = None

    def placed(self, master, pin, x, y, orient):
        """The pin's shapes in die coordinates."""
        if master not in self.sizes or pin not in self.pins[master]:
            raise WiringError(f"no LEF shape for {master} pin {pin}")
        width, height = self.sizes[master]
        shapes = []
        for layer, (x1, y1, x2, y2) in self.pins[master][pin]:
            turn = ORIENT.get(orient, orient)
            if turn == "R0":
                box = (x1, y1, x2, y2)
            elif turn == "R180":
                box = (width - x2, height - y2, width - x1, height - y1)
            elif turn == "MX":
                box = (x1, height - y2, x2, height - y1)
            elif turn == "MY":
                box = (width - x2, y1, width - x1, y2)
            else:
                raise WiringError(f"orientation {orient} is not read")
            shapes.append((layer, (x + box[0], y + box[1], x + box[2], y + box[3])))
        return shapes


def on_pin(element, shapes):
    """Whether the element meets one of a pin's shapes."""
    for layer, (x1, y1, x2, y2) in shapes:
        for place_layer, (x, y) in element.contacts():
            if place_layer == layer and x1 <= x <= x2 and y1 <= y <= y2:
                return True
        if element.kind == "path" and element.layer == layer:
            (ax, ay), (bx, by) = element.points
            if min(ax, bx) <= x2 and max(ax, bx) >= x1 and min(ay, by) <= y2 and max(ay, by) >= y1:
                return True
    return False


def stub(elements, leaving, staying):
    """The elements that only served the leaving pins: those on a leaving pin and on no staying pin, then, walking
    away from them, each element whose remaining joins all lie at one place. A join between two elements counts at
    the place where one meets the other."""
    removed = set()
    frontier = [index for index, element in enumerate(elements)
                if any(on_pin(element, shapes) for shapes in leaving)
                and not any(on_pin(element, shapes) for shapes in staying)]
    if not frontier:
        raise WiringError("no wiring element meets the leaving pin")
    removed.update(frontier)
    while frontier:
        candidates = set()
        for index in frontier:
            for other, element in enumerate(elements):
                if other not in removed and joined(elements[index], element):
                    candidates.add(other)
        frontier = []
        for index in sorted(candidates):
            element = elements[index]
            if any(on_pin(element, shapes) for shapes in staying):
                continue
            places = set()
            for other, neighbour in enumerate(elements):
                if other == index or other in removed:
                    continue
                places.update(meeting_places(element, neighbour))
            if len(places) <= 1:
                removed.add(index)
                frontier.append(index)
    return sorted(removed)


def meeting_places(first, second):
    """(layer, point) places where two elements meet."""
    places = set()
    for layer, point in first.contacts():
        if second.touches(layer, point):
            places.add((layer, point))
    for layer, point in second.contacts():
        if first.touches(layer, point):
            places.add((layer, point))
    return places


def joined(first, second):
    return bool(meeting_places(first, second))


def connected(elements, pins):
    """Whether the elements join every pin into one piece. pins: a list of shape lists, one a pin."""
    if len(pins) < 2:
        return True
    parent = list(range(len(elements) + len(pins)))

    def find(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    for first in range(len(elements)):
        for second in range(first + 1, len(elements)):
            if joined(elements[first], elements[second]):
                parent[find(first)] = find(second)
        for number, shapes in enumerate(pins):
            if on_pin(elements[first], shapes):
                parent[find(first)] = find(len(elements) + number)
    return len({find(len(elements) + number) for number in range(len(pins))}) == 1
