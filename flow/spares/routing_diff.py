#!/usr/bin/env python3
"""Held wiring against the base layout"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import def_file


def fail(text):
    print(f"routing diff: FAIL {text}")
    sys.exit(1)


def section(path, name):
    try:
        return def_file.statements(path, name)
    except def_file.DefError as error:
        fail(str(error))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--nets", required=True, help="file with the nets that may be added, one a line")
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
