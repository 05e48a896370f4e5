#!/usr/bin/env python3
"""Library hold times of the hold paths"""

import argparse
import bisect
import gzip
import json
import re
import statistics
import sys
from collections import Counter, defaultdict

COLUMNS = ("endpoint", "class", "master", "pin", "data_edge", "clock_edge", "slack", "hold", "table", "data_slew",
           "clock_slew", "data_axis", "clock_axis", "driver")
CLASSES = {"scan": "scan link", "sram": "SRAM input", "data": "D pin or gate input", "crossing": "crossing",
           "port": "port"}
TITLE = re.compile(r"^hold library of \S+\.odb, \S+ corner, constraints \S+, slack below -?[\d.]+ ps$")
NUMBER = re.compile(r"^-?\d+(?:\.\d+)?$")
AXIS = re.compile(r"^-?[\d.]+(?:--?[\d.]+)*$")
VOLTAGE = {"_L": "LVT", "_SL": "SLVT", "_R": "RVT"}
AGREE = 0.01
EMPTY = ("pin", "clock_edge", "hold", "table", "data_slew", "clock_slew", "data_axis", "clock_axis")
BRACE = re.compile(r"[{}]")


def parse(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if len(lines) < 3 or not TITLE.match(lines[0]):
        raise ValueError(f"{path}: no title line")
    header = re.match(r"^endpoints (\d+)$", lines[1])
    if not header:
        raise ValueError(f"{path}: no endpoint count")
    if tuple(lines[2].split("\t")) != COLUMNS:
        raise ValueError(f"{path}: unknown columns {lines[2]!r}")
    records = [parse_line(line, path) for line in lines[3:]]
    if len(records) != int(header.group(1)):
        raise ValueError(f"{path}: {len(records)} rows for {header.group(1)} endpoints")
    return records


def parse_line(line, path):
    fields = line.split("\t")
    if len(fields) != len(COLUMNS):
        raise ValueError(f"{path}: unread line {line!r}")
    record = dict(zip(COLUMNS, fields))
    if record["class"] not in CLASSES or record["data_edge"] not in "^v" or not NUMBER.match(record["slack"]):
        raise ValueError(f"{path}: unread line {line!r}")
    record["slack"] = float(record["slack"])

    # Output ports have no capture pin
    if record["master"] == "-":
        if record["class"] != "port" or any(record[name] != "-" for name in EMPTY):
            raise ValueError(f"{path}: unread line {line!r}")
        record["hold"] = None
        return record
    if record["clock_edge"] not in ("^", "v"):
        raise ValueError(f"{path}: unread line {line!r}")
    for name in ("hold", "table", "data_slew", "clock_slew"):
        if not NUMBER.match(record[name]):
            raise ValueError(f"{path}: unread {name} in {line!r}")
        record[name] = float(record[name])
    for name in ("data_axis", "clock_axis"):
        if not AXIS.match(record[name]):
            raise ValueError(f"{path}: unread {name} in {line!r}")
    record["added"] = record["hold"] - record["table"]
    record["voltage"] = next((name for suffix, name in VOLTAGE.items() if record["master"].endswith(suffix)), "macro")
    return record


# Liberty hold constraints
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        templates = {}
        for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
            variables = dict(re.findall(r"variable_(\d)\s*:\s*(\w+)\s*;", match.group(2)))
            templates[match.group(1)] = [variables.get("1"), variables.get("2")]
        for cell, body in groups(text, "cell"):
            for pin, pin_body in groups(body, "pin"):
                for _, timing in groups(pin_body, "timing"):
                    kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", timing)
                    if not kind or kind.group(1) not in ("hold_rising", "hold_falling"):
                        continue
                    arc = {"type": kind.group(1)}
                    for edge in ("rise", "fall"):
                        for template, table in groups(timing, f"{edge}_constraint"):
                            arc[edge] = parse_table(table, templates.get(template), f"{path}: {cell}/{pin}")
                    cells.setdefault(cell, {}).setdefault(pin, []).append(arc)
    if not cells:
        raise ValueError(f"no hold tables in {' '.join(paths)}")
    return cells


def groups(text, name):
    for match in re.finditer(rf"\b{name}\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{{", text):
        depth = 1
        for brace in BRACE.finditer(text, match.end()):
            depth += 1 if brace.group() == "{" else -1
            if not depth:
                break
        if depth:
            raise ValueError(f"unclosed group {name} ({match.group(1)})")
        yield match.group(1), text[match.end():brace.start()]


def parse_table(body, variables, where):
    def floats(key):
        found = re.search(rf"{key}\s*\(\s*(.*?)\s*\)\s*;", body, re.S)
        if not found:
            raise ValueError(f"{where}: no {key} in a hold table")
        return [float(value) for value in re.sub(r'["\\\s]', " ", found.group(1)).replace(",", " ").split()]

    if not variables or None in variables:
        raise ValueError(f"{where}: hold table without a two-axis template")
    first, second, values = floats("index_1"), floats("index_2"), floats("values")
    if len(values) != len(first) * len(second):
        raise ValueError(f"{where}: {len(values)} values for a {len(first)} x {len(second)} table")
    rows = [values[row * len(second):(row + 1) * len(second)] for row in range(len(first))]
    return {"variables": variables, "index_1": first, "index_2": second, "rows": rows}


# Interpolate inside the table and extrapolate along its edge intervals, as the timer does
def lookup(table, constrained, related):
    slews = {"constrained_pin_transition": constrained, "related_pin_transition": related}
    x, y = (slews[name] for name in table["variables"])
    first, second, rows = table["index_1"], table["index_2"], table["rows"]
    i = min(max(bisect.bisect_right(first, x) - 1, 0), len(first) - 2)
    j = min(max(bisect.bisect_right(second, y) - 1, 0), len(second) - 2)
    u = (x - first[i]) / (first[i + 1] - first[i])
    v = (y - second[j]) / (second[j + 1] - second[j])
    return ((1 - u) * (1 - v) * rows[i][j] + u * (1 - v) * rows[i + 1][j] +
            (1 - u) * v * rows[i][j + 1] + u * v * rows[i + 1][j + 1])


def worst_arc(arcs, clock_edge, edge, constrained, related):
    kind = "hold_rising" if clock_edge == "^" else "hold_falling"
    values = [lookup(arc[edge], constrained, related) for arc in arcs if arc["type"] == kind and edge in arc]
    if not values:
        raise ValueError("no hold table for the data edge")
    return max(values)


def summary(values):
    if not values:
        return "-"
    values = sorted(values)
    return f"{values[0]:.1f} / {statistics.median(values):.1f} / {values[-1]:.1f}"


def quartiles(values):
    if len(values) < 2:
        return "-"
    low, middle, high = statistics.quantiles(values, n=4)
    return f"{low:.1f} / {middle:.1f} / {high:.1f}"


def median(values):
    return f"{statistics.median(values):.1f}" if values else "-"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", nargs="+")
    parser.add_argument("--target", type=float, default=5.0, help="hold slack that repair aims for, in ps")
    parser.add_argument("--liberty", nargs="*", default=[], help="Liberty files whose hold tables are read back")
    parser.add_argument("--json")
    args = parser.parse_args()

    cells = read_liberty(args.liberty) if args.liberty else {}
    result = {}
    for report in args.report:
        records = parse(report)
        checked = [r for r in records if r["hold"] is not None]
        print(f"hold library: {report}: {len(records)} endpoints below the target, {len(checked)} with a capture pin")
        figures = result[report] = {}

        # Hold time of each class, as reported and from the Liberty tables alone
        print(f"  {'class':<20} {'paths':>6}   {'hold (ps)':<20} {'table (ps)':<20} {'added':>6} "
              f"{'data slew':>9} {'clock slew':>10} {'clear':>6}")
        figures["classes"] = {}
        for key, name in CLASSES.items():
            group = [r for r in checked if r["class"] == key]
            row = {"paths": sum(r["class"] == key for r in records), "hold": summary([r["hold"] for r in group]),
                   "table": summary([r["table"] for r in group]), "added": median([r["added"] for r in group]),
                   "data_slew": median([r["data_slew"] for r in group]),
                   "clock_slew": median([r["clock_slew"] for r in group]),
                   "clear": sum(r["slack"] + r["added"] >= args.target for r in group)}
            figures["classes"][name] = row
            print(f"  {name:<20} {row['paths']:>6}   {row['hold']:<20} {row['table']:<20} {row['added']:>6} "
                  f"{row['data_slew']:>9} {row['clock_slew']:>10} {row['clear']:>6}")
        print(f"  clear: paths at or above {args.target} ps of slack with the table's hold time in place of the reported one")
        others = [r for r in checked if r["class"] != "data"]
        figures["other_classes_hold_median"] = median([r["hold"] for r in others])
        print(f"  median hold of the other classes: {figures['other_classes_hold_median']} ps, "
              f"table {median([r['table'] for r in others])} ps")

        # Capture masters and pins of every class
        print(f"  {'class':<20} {'master':<22} {'pin':<10} {'vt':<5} {'paths':>6}   {'hold (ps)':<20} "
              f"{'table (ps)':<20} {'added':>6}")
        masters = defaultdict(list)
        for record in checked:
            pin = re.sub(r"\[\d+\]$", "[*]", record["pin"])
            masters[(record["class"], record["master"], pin, record["voltage"])].append(record)
        figures["masters"] = []
        for (key, master, pin, voltage), group in sorted(masters.items(), key=lambda item: (item[0][0] != "data",
                                                                                          -len(item[1]))):
            row = {"class": CLASSES[key], "master": master, "pin": pin, "vt": voltage, "paths": len(group),
                   "hold": summary([r["hold"] for r in group]), "table": summary([r["table"] for r in group]),
                   "added": median([r["added"] for r in group])}
            figures["masters"].append(row)
            print(f"  {row['class']:<20} {master:<22} {pin:<10} {voltage:<5} {len(group):>6}   {row['hold']:<20} "
                  f"{row['table']:<20} {row['added']:>6}")

        # Slews at the capture pins by class
        print(f"  {'class':<20} {'data slew quartiles (ps)':<26} {'clock slew quartiles (ps)':<26}")
        figures["slews"] = {}
        for key, name in CLASSES.items():
            group = [r for r in checked if r["class"] == key]
            figures["slews"][name] = {"data": quartiles([r["data_slew"] for r in group]),
                                      "clock": quartiles([r["clock_slew"] for r in group])}
            print(f"  {name:<20} {figures['slews'][name]['data']:<26} {figures['slews'][name]['clock']:<26}")

        # Table entries that the D pins of the main master read
        data = [r for r in checked if r["class"] == "data"]
        main = Counter((r["master"], r["pin"]) for r in data).most_common(1)
        figures["entries"] = []
        if main:
            (master, pin), count = main[0]
            print(f"  table entries of {master}/{pin} ({count} paths), data slew and clock slew intervals in ps")
            entries = defaultdict(list)
            for record in data:
                if (record["master"], record["pin"]) == (master, pin):
                    entries[(record["data_edge"], record["data_axis"], record["clock_axis"])].append(record)
            for (edge, data_axis, clock_axis), group in sorted(entries.items(), key=lambda item: -len(item[1])):
                row = {"data_edge": edge, "data_axis": data_axis, "clock_axis": clock_axis, "paths": len(group),
                       "table": summary([r["table"] for r in group]), "hold": summary([r["hold"] for r in group])}
                figures["entries"].append(row)
                print(f"    data {edge} {data_axis:<15} clock {clock_axis:<15} {len(group):>5} paths, table "
                      f"{row['table']}, hold {row['hold']}")

        # Split the part added to the table by data edge and by the cell that drives the data pin
        figures["added_by_edge"] = {}
        for edge in "v^":
            group = [r for r in data if r["data_edge"] == edge]
            figures["added_by_edge"][edge] = {"paths": len(group), "added": summary([r["added"] for r in group]),
                                              "table": summary([r["table"] for r in group])}
            print(f"  D pin data edge {edge}: {len(group)} paths, table {figures['added_by_edge'][edge]['table']}, "
                  f"added {figures['added_by_edge'][edge]['added']}")
        drivers = defaultdict(list)
        for record in data:
            drivers[record["driver"]].append(record["added"])
        figures["added_by_driver"] = {}
        for driver, values in sorted(drivers.items(), key=lambda item: -len(item[1]))[:10]:
            figures["added_by_driver"][driver] = {"paths": len(values), "added": summary(values)}
            print(f"  D pin driven by {driver:<22} {len(values):>5} paths, added {summary(values)}")

        # Read the hold tables back from the Liberty files and compare with the timer's lookups
        if cells:
            agree, compared, worst = 0, 0, 0.0
            for record in checked:
                arcs = cells.get(record["master"], {}).get(record["pin"])
                if not arcs:
                    continue
                edge = "rise" if record["data_edge"] == "^" else "fall"
                value = worst_arc(arcs, record["clock_edge"], edge, record["data_slew"], record["clock_slew"])
                compared += 1
                worst = max(worst, abs(value - record["table"]))
                agree += abs(value - record["table"]) <= AGREE
            figures["liberty_check"] = {"compared": compared, "agree": agree, "worst": round(worst, 3)}
            print(f"  Liberty read back: {agree} of {compared} capture pins within {AGREE} ps of the timer's table "
                  f"lookup, worst {worst:.3f} ps; {len(checked) - compared} pins of cells outside the files given")
            if agree != compared:
                raise ValueError(f"{report}: {compared - agree} table lookups differ from the Liberty files")
        if data:
            figures["data_median_slews"] = [statistics.median(r["data_slew"] for r in data),
                                            statistics.median(r["clock_slew"] for r in data)]

    if cells:
        print_tables(cells, result, args.report)
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(result, handle, indent=1)
    return 0


def print_tables(cells, result, reports):
    masters = Counter()
    for report in reports:
        for row in result[report]["masters"]:
            if row["class"] == CLASSES["data"]:
                masters[row["master"]] += row["paths"]
    for master, _ in masters.most_common(2):
        if master not in cells:
            continue
        for pin in ("D", "SI"):
            for edge in ("fall", "rise"):
                arcs = [arc for arc in cells[master].get(pin, []) if arc["type"] == "hold_rising" and edge in arc]
                if not arcs:
                    continue
                table = arcs[0][edge]
                if any(arc[edge]["index_1"] != table["index_1"] or arc[edge]["index_2"] != table["index_2"] for arc in arcs):
                    raise ValueError(f"{master}/{pin}: hold tables on unlike axes")
                print(f"hold library: {master}/{pin} hold, data {edge}, worst of {len(arcs)} arcs (ps); "
                      f"rows {table['variables'][0]}, columns {table['variables'][1]}")
                print("  " + " " * 8 + "".join(f"{value:>8g}" for value in table["index_2"]))
                for i, row_value in enumerate(table["index_1"]):
                    values = [max(arc[edge]["rows"][i][j] for arc in arcs) for j in range(len(table["index_2"]))]
                    print(f"  {row_value:>8g}" + "".join(f"{value:>8.1f}" for value in values))

    # Same master in each threshold voltage, at the median slews of the D pin class
    for report in reports:
        if "data_median_slews" not in result[report]:
            continue
        data_slew, clock_slew = result[report]["data_median_slews"]
        for master, _ in masters.most_common(1):
            stem = master.rsplit("_", 1)[0]
            for twin in sorted(name for name in cells if name.rsplit("_", 1)[0] == stem):
                values = ", ".join(f"{pin} {edge} {worst_arc(cells[twin][pin], '^', edge, data_slew, clock_slew):.1f}"
                                   for pin in ("D", "SI") if pin in cells[twin] for edge in ("fall", "rise"))
                print(f"hold library: {twin} at data slew {data_slew:.1f} ps and clock slew {clock_slew:.1f} ps "
                      f"({report}): {values}")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"hold library: ERROR {error}")
        sys.exit(2)
