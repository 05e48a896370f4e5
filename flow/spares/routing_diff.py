#!/usr/bin/env python3
"""Held wiring against the base layout"""

import argparse
import fnmatch
import json
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "metal"))
import def_file  # noqa: E402
import wiring  # noqa: E402


def fail(text):
    print(f"routing diff: FAIL {text}")
    sys.exit(1)


def section(path, name):
    try:
        return def_file.statements(path, name)
    except def_file.DefError as error:
        fail(str(error))


def shapes(statement):
    """A net's pins and its wiring as a multiset of shapes."""
    head, elements = wiring.split_wiring(statement)
    return set(wiring.connections(head)), Counter(element.shape() for element in elements), elements


def layer_names(element):
    names = set(element.layers())
    if element.kind == "via" or (element.kind == "path" and element.via):
        names.add("V" + wiring.VIA_LAYERS.match(element.via).group(1))
    return names


def compare_plan(args):
    """Each stated net loses exactly its stated stub and gains wiring on the stated layers only, and every other cell,
    net and wire stays as it was."""
    plan = json.loads(Path(args.plan).read_text())
    stated = plan["nets"]
    allowed = set(args.layers) | {f"V{layer[1:]}" for layer in args.layers if layer != args.layers[-1]}
    base = section(args.base, "NETS")
    new = section(args.new, "NETS")
    print(f"routing diff: NETS {len(base)} in the base, {len(new)} after, {len(stated)} stated")
    changed = [net for net in base if net not in stated and new.get(net) != base[net]]
    if changed:
        fail(f"{len(changed)} nets outside the plan changed or were lost, such as {changed[:5]}")
    added_nets = sorted(set(new) - set(base))
    stray = [net for net in added_nets if net not in stated or not stated[net]["new"]]
    if stray:
        fail(f"{len(stray)} nets added that the plan does not state, such as {stray[:5]}")
    summary = Counter()
    for net, entry in sorted(stated.items()):
        if net not in new:
            fail(f"stated net {net} is missing")
        new_pins, new_shapes, new_elements = shapes(new[net])
        if entry["new"]:
            base_pins, base_shapes = set(), Counter()
        elif net not in base:
            fail(f"stated net {net} is not in the base")
        else:
            base_pins, base_shapes, _ = shapes(base[net])
        removed_pins = {tuple(pin.split("/")) for pin in entry["pins_removed"]}
        added_pins = {tuple(pin.split("/")) for pin in entry["pins_added"]}
        if new_pins != (base_pins - removed_pins) | added_pins:
            fail(f"{net} has pins {sorted(new_pins)}, not the stated ones")
        removed = base_shapes - new_shapes
        stated_removed = Counter(wiring.Element(text).shape() for text in entry["removed_shapes"])
        if removed != stated_removed:
            fail(f"{net} lost {sum(removed.values())} shapes where the plan states {sum(stated_removed.values())}")
        added = new_shapes - base_shapes
        if added and not (entry["new"] or entry["link"]):
            fail(f"{net} gained {sum(added.values())} shapes, and the plan routes nothing to it")
        layers = set()
        for element in new_elements:
            if element.shape() in added:
                layers |= layer_names(element)
        if layers - allowed:
            fail(f"{net} gained wiring on {sorted(layers - allowed)}")
        if entry["link"] and not added:
            fail(f"{net} gained no wiring for its link")
        kept = sum((base_shapes & new_shapes).values())
        summary["kept"] += kept
        summary["added"] += sum(added.values())
        summary["removed"] += sum(removed.values())
        print(f"routing diff: {net}: {kept} shapes kept, {sum(added.values())} added on {' '.join(sorted(layers)) or '-'}, "
              f"{sum(removed.values())} removed as stated; pins as stated")
    print(f"routing diff: stated nets {summary['kept']} shapes kept, {summary['added']} added, {summary['removed']} removed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--nets", help="file with the nets that may be added, one a line")
    parser.add_argument("--plan", help="metal-only plan: the nets whose pins and wiring may change, and how")
    parser.add_argument("--cells-unchanged", action="store_true", help="no cell may be added, removed or changed")
    parser.add_argument("--layers", nargs="+", required=True, help="routing layers the added nets may use")
    parser.add_argument("--removed", help="file with the cells that may be taken out, one a line")
    parser.add_argument("--added", nargs="*", default=[], help="name patterns of the cells that may be added")
    args = parser.parse_args()

    # Cells: the base's stay as they were, but for the stated fillers
    if args.removed:
        removable = set(open(args.removed).read().split())
        base = section(args.base, "COMPONENTS")
        new = section(args.new, "COMPONENTS")
        changed = [name for name in base if name in new and new[name] != base[name]]
        if changed:
            fail(f"{len(changed)} cells changed master, place or orientation, such as {changed[:5]}")
        removed = set(base) - set(new)
        if removed - removable:
            fail(f"{len(removed - removable)} cells removed that the plan does not take out, such as {sorted(removed - removable)[:5]}")
        if removable - removed:
            fail(f"{len(removable - removed)} planned fillers are still there, such as {sorted(removable - removed)[:5]}")
        added = sorted(set(new) - set(base))
        stray = [name for name in added if not any(fnmatch.fnmatchcase(name, pattern) for pattern in args.added)]
        if stray:
            fail(f"{len(stray)} cells added outside {args.added}, such as {stray[:5]}")
        print(f"routing diff: COMPONENTS {len(base)} in the base, {len(removed)} fillers out, {len(added)} cells added, "
              f"none moved or changed")

    if args.cells_unchanged:
        base = section(args.base, "COMPONENTS")
        new = section(args.new, "COMPONENTS")
        changed = sorted(name for name in set(base) | set(new) if base.get(name) != new.get(name))
        if changed:
            fail(f"{len(changed)} cells added, removed, moved or resized, such as {changed[:5]}")
        print(f"routing diff: COMPONENTS {len(base)}, none added, removed, moved or resized")

    if args.plan:
        if section(args.new, "SPECIALNETS") != section(args.base, "SPECIALNETS"):
            fail("supply wiring changed")
        print("routing diff: SPECIALNETS unchanged")
        compare_plan(args)
        print("routing diff: PASS every other net of the base keeps its pins and wiring")
        return
    if not args.nets:
        fail("give --nets or --plan")
    allowed = set(open(args.nets).read().split())
    for name in ("SPECIALNETS", "NETS"):
        base = section(args.base, name)
        new = section(args.new, name)
        print(f"routing diff: {name} {len(base)} in the base, {len(new)} after")
        changed = [net for net in base if new.get(net) != base[net]]
        if changed:
            fail(f"{len(changed)} {name} changed or lost, such as {changed[:5]}")
        added = sorted(set(new) - set(base))
        if name == "SPECIALNETS" and added:
            fail(f"supply nets added: {added}")
        stray = [net for net in added if net not in allowed]
        if stray:
            fail(f"{len(stray)} nets added that the plan does not state, such as {stray[:5]}")
        missing = sorted(allowed - set(new)) if name == "NETS" else []
        if missing:
            fail(f"{len(missing)} stated nets are missing, such as {missing[:5]}")
        for net in added:
            layers = set(re.findall(r"(?:ROUTED|NEW) (\S+)", new[net]))
            if not layers:
                fail(f"{net} has no wiring")
            if layers - set(args.layers):
                fail(f"{net} is routed on {sorted(layers - set(args.layers))}")
        if added:
            print(f"routing diff: {len(added)} nets added, all stated, on {' '.join(args.layers)} alone")
    print("routing diff: PASS every net of the base keeps its pins and wiring")


if __name__ == "__main__":
    main()
