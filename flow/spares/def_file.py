"""DEF section reader"""

import re
from collections import OrderedDict, namedtuple

PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
STATUS = re.compile(r"\+ (PLACED|FIXED|COVER)\b")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")

# First words that may open a statement's later lines, for the sections whose statements are known
CONTINUATION = {"COMPONENTS": {"+"}, "PINS": {"+"}, "NETS": {"+", "(", "NEW"}, "SPECIALNETS": {"+", "(", "NEW"}}

Component = namedtuple("Component", "name master x y orient status")


class DefError(ValueError):
    pass


def _read(path, section, outside):
    """Statements of one section by name, in file order and as written. With outside, also the text up to and
    including the section's header line and the text from its END line on."""
    head, tail = [], []
    found = OrderedDict()
    declared = None
    current = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if declared is None:
                if outside:
                    head.append(line)
                if line.startswith(section + " "):
                    words = line.split()
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                        raise DefError(f"{path}:{number}: unparsed {section} header: {line.strip()[:80]}")
                    declared = int(words[1])
                continue
            words = line.split()
            if words[:2] == ["END", section]:
                if current:
                    raise DefError(f"{path}:{number}: {section} ends inside the statement of {current[0].split()[1]}")
                if outside:
                    tail.append(line)
                    tail.append(stream.read())
                break
            if not words:
                if current:
                    current.append(line)
                elif found:
                    found[next(reversed(found))] += line
                elif outside:
                    head.append(line)
                continue
            if current and words[0] == "-":
                raise DefError(f"{path}:{number}: the statement of {current[0].split()[1]} in {section} is left open")
            if current:
                opening = CONTINUATION.get(section, words[:1])
            else:
                opening = ["-"] if len(words) > 1 else []
            if words[0] not in opening:
                raise DefError(f"{path}:{number}: unparsed line in {section}: {line.strip()[:80]}")
            current.append(line)
            if line.rstrip().endswith(";"):
                name = current[0].split()[1]
                if name in found:
                    raise DefError(f"{path}:{number}: {section} states {name} twice")
                found[name] = "".join(current)
                current = []
        else:
            if declared is None:
                raise DefError(f"{path} has no {section} section")
            raise DefError(f"{path} ends inside {section}")
    if len(found) != declared:
        raise DefError(f"{path}: {section} declares {declared} statements and holds {len(found)}")
    return "".join(head), found, "".join(tail)


def split(path, section):
    """The DEF as the text before a section's statements, the statements by name in file order exactly as written,
    and the text from the section's END line on. Joined again, the three give the file back."""
    return _read(path, section, True)


def statements(path, section):
    """The statements of a section by name, each on one line with its whitespace collapsed."""
    return {name: " ".join(text.split()) for name, text in _read(path, section, False)[1].items()}


def header(path):
    """Database units per micron and the die area's corners, from the lines ahead of the first section."""
    units = die = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                die = [int(value) for value in re.findall(r"-?\d+", line)][:4]
            elif words[:1] in (["COMPONENTS"], ["PINS"], ["SPECIALNETS"], ["NETS"]):
                break
            if units is not None and die is not None:
                break
    if units is None:
        raise DefError(f"{path} gives no UNITS ahead of its sections")
    return units, die


def components(path):
    """Every component with its master and, once placed, its place in database units and orientation."""
    for name, text in statements(path, "COMPONENTS").items():
        words = text.split()
        if len(words) < 3:
            raise DefError(f"{path}: unparsed component: {text[:80]}")
        placed = PLACEMENT.search(text)
        if placed:
            yield Component(name, words[2], int(placed.group(2)), int(placed.group(3)), placed.group(4), placed.group(1))
        elif STATUS.search(text):
            raise DefError(f"{path}: unparsed component: {text[:80]}")
        else:
            yield Component(name, words[2], None, None, None, None)


def connections(path):
    """The (instance, pin) pairs of every net, with PIN as the instance of a port."""
    result = {}
    for name, text in statements(path, "NETS").items():
        pins = text.split(None, 2)[2:]
        result[name] = CONNECTION.findall(pins[0].partition("+")[0]) if pins else []
    return result


def wiring(statement):
    """The routing elements of a net statement, each the text after its ROUTED or NEW."""
    text = " ".join(statement.split())
    if "+ ROUTED" not in text:
        return []
    routed = text.split("+ ROUTED", 1)[1].rstrip(" ;")
    return [element.strip() for element in routed.split(" NEW ")]


def net_wiring(path):
    """Every net of NETS with its routing elements."""
    for name, text in statements(path, "NETS").items():
        yield name, wiring(text)
