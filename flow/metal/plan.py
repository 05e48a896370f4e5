#!/usr/bin/env python3
"""Metal-only change: the stated plan, the pruned layout for the scratch route, and the routed links folded back"""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "spares"))

import def_file  # noqa: E402
import wiring  # noqa: E402

LINK_PREFIX = "link_"


def fail(text):
    print(f"metal plan: FAIL {text}")
    sys.exit(1)


def say(text):
    print(f"metal plan: {text}", flush=True)


def md5(path):
    return hashlib.md5(Path(path).read_bytes()).hexdigest()


def components(path):
    return {cell.name: (cell.master, cell.x, cell.y, cell.orient) for cell in def_file.components(path)}


def centre(shapes):
    boxes = [box for _, box in shapes]
    return (sum(box[0] + box[2] for box in boxes) / (2 * len(boxes)),
            sum(box[1] + box[3] for box in boxes) / (2 * len(boxes)))


def read_patch(args, nets, placed):
    patch = json.loads(Path(args.patch).read_text())
    for key in ("base_md5", "spares", "new_nets", "moves"):
        if key not in patch:
            fail(f"{args.patch} has no {key}")
    found = md5(args.def_path)
    if found != patch["base_md5"]:
        fail(f"{args.def_path} has md5 {found}, not the base's {patch['base_md5']}")
    say(f"{args.def_path} is the base layout (md5 {found})")

    owner = {}
    for name, pins in def_file.connections(args.def_path).items():
        for pin in pins:
            owner[pin] = name
    moves = []
    for move in patch["moves"]:
        instance, pin = move["pin"].split("/")
        if instance not in placed:
            fail(f"no cell {instance}")
        if instance.startswith("spare_") and instance not in patch["spares"]:
            fail(f"{instance} is a spare that the patch does not list")
        if (instance, pin) not in owner and not instance.startswith("spare_"):
            fail(f"{move['pin']} is on no net")
        target = move["to"]
        if target not in nets and target not in patch["new_nets"]:
            fail(f"{target} is neither a net of the base nor a stated new net")
        if target in nets and target in patch["new_nets"]:
            fail(f"{target} already exists")
        moves.append((instance, pin, owner.get((instance, pin)), target))
    for spare in patch["spares"]:
        if not spare.startswith("spare_") or spare not in placed:
            fail(f"{spare} is not a placed spare")
        if placed[spare][0].startswith("SDF"):
            fail(f"{spare} is a spare flip-flop, which this change may not use")
    return patch, moves


def make_plan(args):
    nets = def_file.statements(args.def_path, "NETS")
    placed = components(args.def_path)
    patch, moves = read_patch(args, nets, placed)
    shapes = wiring.PinShapes(args.lef)

    def pin_shapes(instance, pin):
        master, x, y, orient = placed[instance]
        return shapes.placed(master, pin, x, y, orient)

    # Pins leaving and joining each net
    leaving, joining = {}, {}
    for instance, pin, source, target in moves:
        if source:
            leaving.setdefault(source, []).append((instance, pin))
        joining.setdefault(target, []).append((instance, pin))

    plan = {"base": args.def_path, "base_md5": patch["base_md5"], "spares": sorted(patch["spares"]), "nets": {},
            "links": {}, "route_nets": []}
    for name in sorted(set(leaving) | set(joining)):
        entry = {"pins_removed": [f"{i}/{p}" for i, p in leaving.get(name, [])],
                 "pins_added": [f"{i}/{p}" for i, p in joining.get(name, [])],
                 "new": name in patch["new_nets"], "removed_shapes": [], "kept_shapes": 0, "link": None}
        if name in patch["new_nets"]:
            entry["reason"] = patch["new_nets"][name]
            plan["route_nets"].append(name)
            plan["nets"][name] = entry
            continue
        head, elements = wiring.split_wiring(nets[name])
        pins = wiring.connections(head)
        staying = [pin for pin in pins if pin not in leaving.get(name, [])]
        if name in leaving:
            # Take off the leaving pins' own vias and stubs, and keep the rest joined
            removed = wiring.stub(elements, [pin_shapes(*pin) for pin in leaving[name]],
                                  [pin_shapes(*pin) for pin in staying])
            kept = [element for index, element in enumerate(elements) if index not in removed]
            if not wiring.connected(kept, [pin_shapes(*pin) for pin in staying]):
                fail(f"{name} falls apart without the stub of {entry['pins_removed']}")
            entry["removed_shapes"] = [elements[index].text for index in removed]
            entry["kept_shapes"] = len(kept)
        else:
            entry["kept_shapes"] = len(elements)
        if name in joining:
            if len(joining[name]) != 1:
                fail(f"{name} gains {len(joining[name])} pins; a link is routed for one")
            spare = joining[name][0]
            spare_centre = centre(pin_shapes(*spare))
            distances = []
            for pin in staying:
                pin_centre = centre(pin_shapes(*pin))
                distances.append((abs(pin_centre[0] - spare_centre[0]) + abs(pin_centre[1] - spare_centre[1]), pin))
            distance, nearest = min(distances)
            link = LINK_PREFIX + name
            entry["link"] = {"net": link, "from": f"{spare[0]}/{spare[1]}", "to": f"{nearest[0]}/{nearest[1]}",
                             "distance_um": round(distance / 1000, 3)}
            plan["links"][link] = name
            plan["route_nets"].append(link)
        plan["nets"][name] = entry

    changed = [name for name, entry in plan["nets"].items() if not entry["new"]]
    plan["expected_nets_rerouted"] = len(plan["nets"])
    plan["masks"] = ["M1", "M2", "M3", "V1", "V2"]
    Path(args.json).write_text(json.dumps(plan, indent=2) + "\n")
    write_text(plan, args.text, patch)
    say(f"{len(patch['spares'])} spares, {len(changed)} nets change pins, {len(patch['new_nets'])} new, "
        f"{len(plan['links'])} links to route; wrote {args.json} and {args.text}")


def write_text(plan, path, patch):
    lines = [f"Metal-only change, release {patch.get('release', '?')}, on {plan['base']} (md5 {plan['base_md5']})",
             f"Function: {patch.get('function', '')}", "", "Spares used:"]
    lines += [f"  {name}: {patch['spares'][name]}" for name in plan["spares"]]
    lines += ["", "Nets whose pins change:"]
    for name, entry in plan["nets"].items():
        lines.append(f"  {name}{' (new)' if entry['new'] else ''}")
        for pin in entry["pins_removed"]:
            lines.append(f"    loses {pin}")
        for pin in entry["pins_added"]:
            lines.append(f"    gains {pin}")
        if entry["new"]:
            lines.append("    wiring: all new, routed on M2 and M3 with V1 and V2 to the pins")
            continue
        lines.append(f"    wiring kept: {entry['kept_shapes']} shapes")
        for shape in entry["removed_shapes"]:
            lines.append(f"    wiring removed: {shape}")
        if entry["link"]:
            link = entry["link"]
            lines.append(f"    wiring added: a two-pin link from {link['from']} to {link['to']} "
                         f"({link['distance_um']} um apart), on M2 and M3 with V1 and V2")
    lines += ["", f"Expected nets_rerouted: {plan['expected_nets_rerouted']}",
              f"Masks that change: {', '.join(plan['masks'])}; M4 to M9 and V3 to V8 unchanged", ""]
    Path(path).write_text("\n".join(lines))


def pruned(args):
    """The base with each stub taken off, the moved pins on their new nets and each link as an unrouted net."""
    plan = json.loads(Path(args.json).read_text())
    head, statements, tail = def_file.split(args.def_path, "NETS")
    for name, entry in plan["nets"].items():
        if entry["new"]:
            continue
        text, elements = wiring.split_wiring(statements[name])
        removed = set(entry["removed_shapes"])
        kept = [element for element in elements if element.text not in removed]
        if len(elements) - len(kept) != len(removed):
            fail(f"{name}: the stated stub is not in {args.def_path}")
        drop = {tuple(pin.split("/")) for pin in entry["pins_removed"]}
        if entry["link"]:
            drop.add(tuple(entry["link"]["to"].split("/")))
        statements[name] = join_pins(text, drop, [])
        statements[name] = wiring.join_statement(statements[name], kept)
    for name, entry in plan["nets"].items():
        if entry["new"]:
            pins = [tuple(pin.split("/")) for pin in entry["pins_added"]]
            statements[name] = f"    - {name} {pin_text(pins)} + USE SIGNAL ;\n"
        if entry["link"]:
            pins = [tuple(entry["link"]["from"].split("/")), tuple(entry["link"]["to"].split("/"))]
            statements[entry["link"]["net"]] = f"    - {entry['link']['net']} {pin_text(pins)} + USE SIGNAL ;\n"
    write_def(args.out, head, statements, tail)
    Path(args.route_nets).write_text("\n".join(plan["route_nets"]) + "\n")
    say(f"wrote {args.out}: {len(plan['route_nets'])} nets to route, the rest held")


def pin_text(pins):
    return " ".join(f"( {instance} {pin} )" for instance, pin in pins)


def join_pins(head, drop, add):
    """A statement head with some pins taken off and others added after the last."""
    name = head.split()[1]
    pins = [pin for pin in wiring.connections(head) if pin not in drop] + add
    rest = head.split("+", 1)[1] if "+" in head else ""
    return f"- {name} {pin_text(pins)}" + (f" +{rest}" if rest else "")


def write_def(path, head, statements, tail):
    head = re.sub(r"^NETS \d+ ;", f"NETS {len(statements)} ;", head, flags=re.M)
    Path(path).write_text(head + "".join(statements.values()) + tail)


def merge(args):
    """Each routed link folded into the net it joins: its spare pin and wiring added, the near pin back."""
    plan = json.loads(Path(args.json).read_text())
    head, statements, tail = def_file.split(args.def_path, "NETS")
    base = def_file.statements(plan["base"], "NETS")
    for link, name in plan["links"].items():
        if link not in statements or "+ ROUTED" not in statements[link]:
            fail(f"link {link} is missing or not routed in {args.def_path}")
        link_head, link_elements = wiring.split_wiring(statements.pop(link))
        net_head, net_elements = wiring.split_wiring(statements[name])
        entry = plan["nets"][name]
        near = tuple(entry["link"]["to"].split("/"))
        spare = tuple(entry["link"]["from"].split("/"))
        if set(wiring.connections(link_head)) != {near, spare}:
            fail(f"link {link} joins {wiring.connections(link_head)}")
        order = [pin for pin in wiring.connections(wiring.split_wiring(base[name])[0]) if pin not in
                 {tuple(pin.split("/")) for pin in entry["pins_removed"]}]
        net_head = join_pins(net_head, set(wiring.connections(net_head)), order + [spare])
        statements[name] = wiring.join_statement(net_head, net_elements + link_elements)
    write_def(args.out, head, statements, tail)
    say(f"folded {len(plan['links'])} links into their nets, wrote {args.out}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["plan", "pruned", "merge"])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--patch", help="the net-level patch, for plan")
    parser.add_argument("--lef", nargs="*", default=[], help="cell LEFs, for plan")
    parser.add_argument("--json", required=True, help="the plan, written by plan and read by the others")
    parser.add_argument("--text", help="the plan as text, for plan")
    parser.add_argument("--route-nets", help="nets to route in the scratch copy, for pruned")
    parser.add_argument("--out", help="DEF written by pruned and merge")
    args = parser.parse_args()
    try:
        if args.mode == "plan":
            make_plan(args)
        elif args.mode == "pruned":
            pruned(args)
        else:
            merge(args)
    except (wiring.WiringError, def_file.DefError) as error:
        fail(str(error))


if __name__ == "__main__":
    main()
