#!/usr/bin/env python3
"""Hold paths by class"""

import argparse
import json
import re
import statistics
import sys
from collections import Counter, defaultdict

POINT = re.compile(r"^\s+(?:\d+\s+)?(?:-?[\d.]+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
EDGE = re.compile(r"\((?:rising|falling) edge-triggered flip-flop clocked by (\S+)\)|clocked by (\S+)\)")
TERM = re.compile(r"^\s+(?:-?[\d.]+\s+){1,2}(?:[\^v]\s+)?(?:clock \S+ \((?:rise|fall) edge\)|clock source latency|"
                  r"(?:input|output) external delay|clock uncertainty|clock reconvergence pessimism|library hold time|"
                  r"data (?:arrival|required) time|slack \((?:MET|VIOLATED)\))\s*$")
START = re.compile(r"^\S+(?: \([^()]+\))?\s*$")
LAYOUT = re.compile(r"^(?:|-+|\s+Slew\s+Delay\s+Time\s+Description|Path (?:Group|Type): \S+|"
                    r"Endpoint: \S+(?: \([^()]+\))?|\s+\([^()]+\))\s*$")
TITLE = re.compile(r"^(?:|hold paths of \S+\.odb, .*|endpoints \d+)$")
MACRO = re.compile(r"^(?:fakeram7_\S+|pvt_sensor)$")
CLASSES = ("scan link", "SRAM input", "D pin or gate input", "crossing", "port")
EARLY, LATE = 0.95, 1.05


def parse(path):
    text = open(path).read()
    header = re.search(r"^endpoints (\d+)$", text, re.M)
    if not header:
        raise ValueError(f"{path}: no endpoint count")
    blocks = text.split("Startpoint: ")
    for line in blocks.pop(0).splitlines():
        if not TITLE.match(line):
            raise ValueError(f"{path}: unread line {line!r}")
    if len(blocks) != int(header.group(1)):
        raise ValueError(f"{path}: {len(blocks)} paths for {header.group(1)} endpoints")
    return [parse_path(block, path) for block in blocks]


def parse_path(block, path):
    lines = block.splitlines()
    record = {"start": lines[0].split()[0]}
    end_line = next(index for index, line in enumerate(lines) if line.startswith("Endpoint: "))
    record["end"] = lines[end_line].split()[1]
    if not START.match(lines[0]):
        raise ValueError(f"{path}: unread start point {lines[0]!r}")
    for line in lines[1:]:
        if not (POINT.match(line) or TERM.match(line) or LAYOUT.match(line)):
            raise ValueError(f"{path}: unread line in the path to {record['end']}: {line!r}")
    clocks = [match.group(1) or match.group(2) for line in lines[:end_line + 2] for match in [EDGE.search(line)] if match]
    record["start_port"] = "input port" in " ".join(lines[0:end_line])
    record["end_port"] = "output port" in " ".join(lines[end_line:end_line + 2])
    record["start_clock"] = clocks[0] if clocks and not record["start_port"] else None
    record["end_clock"] = clocks[-1] if clocks else None

    arrival_at = next(index for index, line in enumerate(lines) if line.strip().endswith("data arrival time"))
    required_at = next(index for index, line in enumerate(lines) if line.strip().endswith("data required time"))
    launch = [point(line) for line in lines[end_line:arrival_at] if point(line)]
    capture = [point(line) for line in lines[arrival_at:required_at] if point(line)]
    record["arrival"] = float(lines[arrival_at].split()[0])
    record["end_pin"] = launch[-1][2] if launch else record["end"]
    record["end_cell"] = launch[-1][3] if launch else None

    def clock_pin(points):
        for index, (time, slew, pin, cell) in enumerate(points):
            if pin.endswith(("/CLK", "/clk")):
                driver = points[index - 1] if index else None
                gates = [p[2] for p in points[:index] if p[3].startswith("ICG")]
                return {"time": time, "slew": slew, "cell": cell, "leaf": driver[2].rsplit("/", 1)[0] if driver else None,
                        "gate": gates[-1].rsplit("/", 1)[0] if gates else None, "index": index}
        return None

    record["launch"] = clock_pin(launch)
    record["capture"] = clock_pin(capture)
    for name, key in (("clock uncertainty", "uncertainty"), ("clock reconvergence pessimism", "crpr"),
                      ("library hold time", "hold_time")):
        value = [line.split() for line in lines[arrival_at:required_at] if line.strip().endswith(name)]
        record[key] = float(value[0][0]) if value else 0.0
    slack = [line for line in lines if re.search(r"slack \((MET|VIOLATED)\)", line)]
    if len(slack) != 1:
        raise ValueError(f"{path}: {len(slack)} slack lines for {record['end']}")
    record["slack"] = float(slack[0].split()[0])
    if launch and record["launch"]:
        record["data_delay"] = record["arrival"] - record["launch"]["time"]
        record["data_cells"] = len(launch) - record["launch"]["index"] - 3
    if record["launch"] and record["capture"]:
        record["launch_tree"] = launch[:record["launch"]["index"] + 1]
        record["capture_tree"] = capture[:record["capture"]["index"] + 1]
    return record


def point(line):
    match = POINT.match(line)
    if not match:
        return None
    slew, delay, time, _, pin, cell = match.groups()
    return float(time), float(slew), pin, cell


def kind(record):
    if record["start_port"] or record["end_port"]:
        return "port"
    if record["start_clock"] != record["end_clock"]:
        return "crossing"
    if MACRO.match(record["end_cell"] or ""):
        return "SRAM input"
    if record["end_pin"].endswith("/SI") and record["launch"]:
        return "scan link"
    return "D pin or gate input"


def uncommon(record, path):
    launch, capture = record.get("launch_tree"), record.get("capture_tree")
    if not launch:
        raise ValueError(f"{path}: no launch and capture clock pins in the path to {record['end']}")
    shared = 0
    while shared < min(len(launch), len(capture)) and launch[shared][2] == capture[shared][2]:
        shared += 1
    if not shared:
        raise ValueError(f"{path}: no common clock pin in the path to {record['end']}")
    common = shared - 1
    record["common_pin"] = launch[common][2]
    record["launch_uncommon"] = launch[-1][0] - launch[common][0]
    record["capture_uncommon"] = capture[-1][0] - capture[common][0]
    record["common_gap"] = capture[common][0] - launch[common][0]

    # Derate loss = 0.05 * launch uncommon / 0.95 + 0.05 * capture uncommon / 1.05
    record["derate_loss"] = ((1 - EARLY) * record["launch_uncommon"] / EARLY +
                             (LATE - 1) * record["capture_uncommon"] / LATE)


def summary(values):
    if not values:
        return "-"
    values = sorted(values)
    return f"{values[0]:.1f} / {statistics.median(values):.1f} / {values[-1]:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", nargs="+")
    parser.add_argument("--target", type=float, default=5.0, help="hold slack that repair aims for, in ps")
    parser.add_argument("--json")
    args = parser.parse_args()

    result = {}
    for report in args.report:
        records = parse(report)
        print(f"hold paths: {report}: {len(records)} endpoints below the target")
        classes = defaultdict(list)
        for record in records:
            classes[kind(record)].append(record)
        rows = {}
        print(f"  {'class':<20} {'below target':>12} {'violated':>9}")
        for name in CLASSES:
            group = classes.get(name, [])
            rows[name] = {"below_target": len(group), "violated": sum(r["slack"] < 0 for r in group)}
            print(f"  {name:<20} {rows[name]['below_target']:>12} {rows[name]['violated']:>9}")

        # Split the scan links by what their two flops share
        links = classes.get("scan link", [])
        shares = Counter()
        parts = defaultdict(list)
        for record in links:
            launch, capture = record["launch"], record["capture"]
            share = ("same leaf" if launch["leaf"] == capture["leaf"] else
                     "same gate" if launch["gate"] and launch["gate"] == capture["gate"] else "apart")
            shares[share] += 1
            parts["slack"].append(record["slack"])
            parts["launch clock"].append(launch["time"])
            parts["capture clock"].append(capture["time"])
            parts["skew after CRPR"].append(capture["time"] - launch["time"] + record["crpr"])
            parts["CRPR"].append(record["crpr"])
            parts["SI hold time"].append(record["hold_time"])
            parts["capture clock slew"].append(capture["slew"])
            parts["uncertainty"].append(record["uncertainty"])
            parts["data delay"].append(record["data_delay"])
            parts["data cells"].append(record["data_cells"])
            parts["leaf"].append(share)
        if links:
            print(f"  scan links by shared clock: " + ", ".join(f"{name} {count}" for name, count in sorted(shares.items())))
            print(f"  {'scan link part (ps)':<22} min / median / max")
            for name, values in parts.items():
                if name != "leaf":
                    print(f"  {name:<22} {summary(values)}")
            direct = [r for r in links if r["data_cells"] == 0]
            print(f"  direct Q to SI links: {len(direct)} of {len(links)}")
            by_share = defaultdict(list)
            for record, share in zip(links, parts["leaf"]):
                by_share[share].append(record)
            for share, group in sorted(by_share.items()):
                print(f"  {share:<10} skew {summary([r['capture']['time'] - r['launch']['time'] + r['crpr'] for r in group])},"
                      f" SI hold {summary([r['hold_time'] for r in group])}, slack {summary([r['slack'] for r in group])}")

        # Split the register pairs by their uncommon clock latency and what they share
        pairs = classes.get("D pin or gate input", [])
        leaves, gates = Counter(), Counter()
        terms = defaultdict(list)
        for record in pairs:
            uncommon(record, report)
            launch, capture = record["launch"], record["capture"]
            leaves["same leaf" if launch["leaf"] == capture["leaf"] else "different leaf"] += 1
            gates["no gate" if not launch["gate"] and not capture["gate"] else
                  "same gate" if launch["gate"] == capture["gate"] else "different gate"] += 1
            terms["slack"].append(record["slack"])
            terms["launch uncommon"].append(record["launch_uncommon"])
            terms["capture uncommon"].append(record["capture_uncommon"])
            terms["uncommon sum"].append(record["launch_uncommon"] + record["capture_uncommon"])
            terms["derate loss"].append(record["derate_loss"])
            terms["skew after CRPR"].append(capture["time"] - launch["time"] + record["crpr"])
            terms["CRPR"].append(record["crpr"])
            terms["CRPR residual"].append(record["common_gap"] + record["crpr"])
            terms["hold time"].append(record["hold_time"])
            terms["uncertainty"].append(record["uncertainty"])
            terms["data delay"].append(record["data_delay"])
            terms["data cells"].append(record["data_cells"])
            terms["slack + derate loss"].append(record["slack"] + record["derate_loss"])
        clear = sum(r["slack"] + r["derate_loss"] >= args.target for r in pairs)
        if pairs:
            print("  D pin or gate input by leaf: " + ", ".join(f"{name} {leaves[name]}" for name in ("same leaf", "different leaf")))
            print("  D pin or gate input by gate: " +
                  ", ".join(f"{name} {gates[name]}" for name in ("same gate", "different gate", "no gate")))
            print(f"  {'D pin part (ps)':<22} min / median / max")
            for name, values in terms.items():
                print(f"  {name:<22} {summary(values)}")
            print(f"  at or above the target without the derate loss: {clear} of {len(pairs)}")
        result[report] = {"classes": rows, "scan_link_shares": dict(shares),
                          "scan_link_parts": {name: summary(values) for name, values in parts.items() if name != "leaf"},
                          "d_pin_leaves": {name: leaves[name] for name in ("same leaf", "different leaf")},
                          "d_pin_gates": {name: gates[name] for name in ("same gate", "different gate", "no gate")},
                          "d_pin_parts": {name: summary(values) for name, values in terms.items()},
                          "d_pin_clear_without_derate": clear}
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(result, handle, indent=1)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, StopIteration, IndexError) as error:
        print(f"hold paths: ERROR {error}")
        sys.exit(2)
