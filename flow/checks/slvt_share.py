#!/usr/bin/env python3
"""SLVT share of the standard cells in a netlist or DEF."""

import argparse
import collections
import re
import sys
from pathlib import Path

LIMIT_PERCENT = 32.0

CELL_PATTERN = re.compile(r"^(?P<base>\w+)_ASAP7_75t_(?P<flavor>SL|L|R|SRAM)$")
FLAVORS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri", "assign"}


class Unreadable(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def netlist_masters(path):
    text = strip_comments(path.read_text())
    modules = re.findall(r"\bmodule\s+(\\\S+|\w+)", text)
    if len(modules) != 1:
        raise Unreadable(f"{path} holds {len(modules)} modules; give a flat netlist")
    body = re.search(r"\bmodule\b.*?\);(?P<body>.*)\bendmodule\b", text, flags=re.S)
    if not body:
        raise Unreadable(f"{path}: no module body found")

    masters = []
    for statement in body.group("body").split(";"):
        words = statement.split()
        if not words or words[0] in DECLARATIONS:
            continue
        if len(words) < 2 or "(" not in statement:
            raise Unreadable(f"{path}: cannot read the statement '{' '.join(words)[:80]}'")
        masters.append(words[0])
    return masters


def def_masters(path):
    text = path.read_text()
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, flags=re.S | re.M)
    if not section:
        raise Unreadable(f"{path}: no COMPONENTS section")
    declared = int(section.group(1))
    masters = []
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"{path}: cannot read the component '{' '.join(words)[:80]}'")
        masters.append(words[2])
    if len(masters) != declared:
        raise Unreadable(f"{path}: COMPONENTS declares {declared} and lists {len(masters)}")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path, help="flat Verilog netlist (.v) or DEF (.def)")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    # read the instances
    print(f"slvt_share: reading {arguments.design}")
    try:
        if not arguments.design.is_file():
            raise Unreadable(f"{arguments.design} does not exist")
        if arguments.design.suffix == ".def":
            masters = def_masters(arguments.design)
        elif arguments.design.suffix in (".v", ".sv"):
            masters = netlist_masters(arguments.design)
        else:
            raise Unreadable(f"{arguments.design}: not a .v or .def file")
    except (Unreadable, OSError, UnicodeDecodeError) as error:
        print(f"slvt_share: ERROR {error}")
        return 2

    # sort them by flavor
    flavors = collections.Counter()
    physical = 0
    others = collections.Counter()
    for master in masters:
        match = CELL_PATTERN.match(master)
        if not match:
            others[master] += 1
        elif match.group("base").startswith(PHYSICAL_PREFIXES):
            physical += 1
        else:
            flavors[FLAVORS[match.group("flavor")]] += 1

    cells = sum(flavors.values())
    if cells == 0:
        print("slvt_share: ERROR no ASAP7 standard cells found")
        return 2

    # report the share
    print(f"slvt_share: {cells} standard cells, {physical} tap, fill and decap cells left out")
    for flavor in ("LVT", "RVT", "SLVT", "SRAM"):
        print(f"slvt_share:   {flavor:5} {flavors[flavor]:7d} {100.0 * flavors[flavor] / cells:6.2f}%")
    for master, count in sorted(others.items()):
        print(f"slvt_share:   other {count:7d} {master}")
    share = 100.0 * flavors["SLVT"] / cells
    if share > arguments.limit:
        print(f"slvt_share: FAIL SLVT share {share:.2f}% is above {arguments.limit:g}%")
        return 1
    print(f"slvt_share: PASS SLVT share {share:.2f}% is within {arguments.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
