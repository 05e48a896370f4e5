#!/usr/bin/env python3
"""Held wiring as special nets, and the routed tie nets spliced back"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import def_file


def fail(text):
    print(f"held def: FAIL {text}")
    sys.exit(1)


def split_nets(path):
    try:
        return def_file.split(path, "NETS")
    except def_file.DefError as error:
        fail(str(error))


def layer_widths(lef_path):
    widths = {}
    layer = None
    for line in open(lef_path):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["WIDTH"] and layer and layer not in widths:
            widths[layer] = round(float(words[1]) * 1000)
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
            layer = None
    return widths


def ndr_spacing(head):
    """Width plus twice the extra spacing of each non-default rule, so that held clock wires keep their room."""
    rules = {}
    for name, body in re.findall(r"^\s*- (\S+)\s*\n(.*?);", head.split("NONDEFAULTRULES", 1)[-1], re.S | re.M):
        rules[name] = {layer: (int(width), int(spacing))
                       for layer, width, spacing in re.findall(r"LAYER (\S+) WIDTH (\d+) SPACING (\d+)", body)}
    return rules


def special(statement, widths, rules):
    """One regular net as a special net with the same metal, each wire end drawn out by half its width."""
    text = " ".join(statement.split())
    if "+ ROUTED" not in text:
        return None
    connections = text.split("+ ROUTED", 1)[0]
    connections = connections.split("+ USE")[0].split("+ NONDEFAULTRULE")[0].strip()
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
    parts = []
    for element in def_file.wiring(text):
        tapered = " TAPER" in element
        element = element.replace(" TAPER", "").strip()
        layer = element.split()[0]
        if layer not in widths:
            fail(f"no width for layer {layer}")
        width = widths[layer]
        if rule and not tapered and layer in rules.get(rule.group(1), {}):
            rule_width, rule_spacing = rules[rule.group(1)][layer]
            width = max(width, rule_width + rule_spacing)
        rect = re.match(r"(\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)$", element)
        if rect:
            x, y, dx1, dy1, dx2, dy2 = map(int, rect.groups()[1:])
            parts.append(f"+ ROUTED + RECT {layer} ( {x + dx1} {y + dy1} ) ( {x + dx2} {y + dy2} )")
            continue
        via = re.match(r"(\S+) \( (-?\d+) (-?\d+) \) (\S+)$", element)
        if via:
            parts.append(f"+ ROUTED {layer} 0 ( {via.group(2)} {via.group(3)} ) {via.group(4)}")
            continue
        path = re.match(r"(\S+) \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)( \S+)?$", element)
        if not path:
            fail(f"unparsed wiring '{element[:80]}'")
        x1, y1 = int(path.group(2)), int(path.group(3))
        x2 = x1 if path.group(4) == "*" else int(path.group(4))
        y2 = y1 if path.group(5) == "*" else int(path.group(5))
        half = width // 2
        if y1 == y2:
            x1, x2 = min(x1, x2) - half, max(x1, x2) + half
        else:
            y1, y2 = min(y1, y2) - half, max(y1, y2) + half
        end_via = path.group(6) or ""
        parts.append(f"+ ROUTED {layer} {width} ( {x1} {y1} ) ( {x2} {y2} )")
        if end_via:
            parts.append(f"+ ROUTED {layer} 0 ( {path.group(4) if path.group(4) != '*' else path.group(2)} "
                         f"{path.group(5) if path.group(5) != '*' else path.group(3)} ){end_via}")
    return f"    {connections} + USE SIGNAL\n      " + "\n      ".join(parts) + " ;\n"


def hold(args):
    head, statements, tail = split_nets(args.def_path)
    ties = set(open(args.nets).read().split())
    missing = ties - set(statements)
    if missing:
        fail(f"{len(missing)} tie nets are not in {args.def_path}")
    widths = layer_widths(args.tech)
    rules = ndr_spacing(head)
    held = []
    kept = []
    for name, statement in statements.items():
        if name in ties:
            kept.append(statement)
            continue
        converted = special(statement, widths, rules)
        if converted:
            held.append(converted)
    count = re.search(r"^SPECIALNETS (\d+) ;", head, re.M)
    if not count or "\nEND SPECIALNETS" not in head:
        fail(f"{args.def_path} has no SPECIALNETS ahead of NETS")
    head = re.sub(r"^NETS \d+ ;", f"NETS {len(kept)} ;", head, flags=re.M)
    head = head.replace(count.group(0), f"SPECIALNETS {int(count.group(1)) + len(held)} ;")
    head = head.replace("\nEND SPECIALNETS", "\n" + "".join(held).rstrip("\n") + "\nEND SPECIALNETS", 1)
    with open(args.out, "w") as stream:
        stream.write(head + "".join(kept) + tail)
    print(f"held def: {len(held)} routed nets held as special wiring, {len(kept)} tie nets left to route, wrote {args.out}")


def splice(args):
    head, statements, tail = split_nets(args.def_path)
    _, routed, _ = split_nets(args.routed)
    ties = open(args.nets).read().split()
    for name in ties:
        if name not in statements or name not in routed:
            fail(f"tie net {name} is missing from {args.def_path} or {args.routed}")
        if "+ ROUTED" not in routed[name]:
            fail(f"tie net {name} is not routed in {args.routed}")
        statements[name] = routed[name]
    extra = sorted(name for name in set(routed) - set(ties) if "+ ROUTED" in routed[name])
    if extra:
        fail(f"{args.routed} routes nets that are not tie nets, such as {extra[:3]}")
    with open(args.out, "w") as stream:
        stream.write(head + "".join(statements.values()) + tail)
    print(f"held def: spliced {len(ties)} routed tie nets into {args.out}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["hold", "splice"])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--nets", required=True, help="tie nets, one a line")
    parser.add_argument("--tech", help="technology LEF, for hold")
    parser.add_argument("--routed", help="DEF of the routed scratch session, for splice")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.mode == "hold":
        hold(args)
    else:
        splice(args)


if __name__ == "__main__":
    main()
