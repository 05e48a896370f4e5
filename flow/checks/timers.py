#!/usr/bin/env python3
"""Timer comparison tables"""

import argparse
import json
import re
import statistics
import sys

NUMBER = r"-?\d+\.\d+"
ROW = re.compile(rf"^\s*((?:{NUMBER}\s+){{2,3}}{NUMBER})\s+([\^v])\s+(\S+)\s+\((.+)\)$")
LINE = re.compile(rf"^\s*((?:{NUMBER}\s+)?{NUMBER})\s+(?:[\^v]\s+)?(.+)$")
HEADER = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type|Corner): |^\s+\((rising|falling|input port|output port)|"
                    r"^\s+Cap\s+Slew\s+Delay\s+Time\s+Description$|^-+$|^$")
INSTANCE = re.compile(r"^\s*(\S+_ASAP7_75t_\w+|fakeram7_\w+|pvt_sensor)\s+(\\\S+ |\S+)\s*\(")
SWAP = re.compile(r"^(.+_ASAP7_75t_)(L|R)$")

# Terms of a setup path, in the order of the report
TERMS = [
    ("launch_latency", "launch clock latency"),
    ("external", "input external delay"),
    ("cell", "cell delay"),
    ("net", "wire delay"),
    ("capture_latency", "capture clock latency"),
    ("crpr", "clock reconvergence pessimism removal"),
    ("uncertainty", "uncertainty"),
    ("setup", "library setup time"),
]
ROWS = TERMS + [("slack", "slack"), ("derates", "of which the 5% derates")]

# Sessions and readings in the breakdown's columns: each timer on each parasitics file, then the router's timer on
# its own parasitics with parts of its aim taken off
COLUMNS = [
    ("sign-off", "signoff"),
    ("sign-off, router SPEF", "signoff"),
    ("router, sign-off SPEF", "aim"),
    ("router", "aim"),
    ("router, no crosstalk", "no_crosstalk"),
    ("router, stacks alone", "no_share"),
    ("router, plain", "plain"),
]

# Readings that each timer's sessions must hold, each also on the base masters and without the derates
READINGS = {"sign-off": ["signoff"], "router": ["aim", "no_crosstalk", "no_share", "plain"]}

# Each cause of the difference as the step between two columns, so that the steps add up to the total
CAUSES = {
    "extraction": ("sign-off, router SPEF", "sign-off"),
    "calculation": ("router, plain", "sign-off, router SPEF"),
    "stacks": ("router, stacks alone", "router, plain"),
    "share": ("router, no crosstalk", "router, stacks alone"),
    "crosstalk": ("router", "router, no crosstalk"),
    "total": ("router", "sign-off"),
}


class ParseError(Exception):
    pass


def fail(text):
    print(f"timers: FAIL {text}", file=sys.stderr)
    sys.exit(2)


def parse_path(lines, where):
    """Split one full_clock_expanded setup report into its terms, in ps."""
    path = {key: 0.0 for key, _ in TERMS}
    path["cells"] = 0
    state = "launch"
    start = end = None
    clock_time = edge = None
    for number, line in lines:
        place = f"{where}, line {number}"
        if line.startswith("Startpoint: "):
            start = line.split()[1]
            continue
        if line.startswith("Endpoint: "):
            end = line.split()[1]
            continue
        if HEADER.match(line):
            continue
        row = ROW.match(line)
        if row:
            values = [float(value) for value in row.group(1).split()]
            delay, time = values[-2], values[-1]
            pin = row.group(3)
            output = len(values) == 4
            if state in ("launch", "capture"):
                if state == "launch" and start and pin.startswith(start + "/") and output:
                    path["launch_latency"] = clock_time - edge
                    state = "data"
                else:
                    clock_time = time
                    continue
            if state == "data":
                path["cell" if output else "net"] += delay
                path["cells"] += output
                continue
            raise ParseError(f"{place}: pin row out of place: {line.strip()}")
        match = LINE.match(line)
        if not match:
            raise ParseError(f"{place}: unparsed line: {line.strip()}")
        values = [float(value) for value in match.group(1).split()]
        text = match.group(2)
        if re.fullmatch(r"clock \S+ \((rise|fall) edge\)", text):
            edge = clock_time = values[-1]
            if state == "arrival":
                path["capture_edge"] = edge
                state = "capture"
            else:
                path["launch_edge"] = edge
        elif text == "clock source latency":
            clock_time = values[-1]
        elif text == "input external delay" and state == "launch":
            path["launch_latency"] = clock_time - edge
            path["external"] = values[0]
            state = "data"
        elif text == "data arrival time" and state == "data":
            path["arrival"] = values[-1]
            state = "arrival"
        elif text == "data arrival time" and state == "required":
            pass
        elif text == "clock uncertainty" and state == "capture":
            path["capture_latency"] = clock_time - path["capture_edge"]
            path["uncertainty"] = values[0]
            state = "required"
        elif text == "clock reconvergence pessimism" and state == "required":
            path["crpr"] = values[0]
        elif text == "library setup time" and state == "required":
            path["setup"] = values[0]
        elif text == "data required time" and state == "required":
            path["required"] = values[-1]
        elif re.fullmatch(r"slack \((MET|VIOLATED)\)", text) and state == "required":
            path["slack"] = values[0]
            state = "done"
        else:
            raise ParseError(f"{place}: unexpected line in {state}: {line.strip()}")
    if state != "done" or start is None or end is None:
        raise ParseError(f"{where}: incomplete path report (stopped in {state})")
    path["start"], path["end"] = start, end

    # The terms must add up to the reported times
    arrival = path["launch_edge"] + sum(path[key] for key in ("launch_latency", "external", "cell", "net"))
    required = path["capture_edge"] + sum(path[key] for key in ("capture_latency", "crpr", "uncertainty", "setup"))
    tolerance = 0.001 * (path["cells"] * 2 + 10)
    if abs(arrival - path["arrival"]) > tolerance or abs(required - path["required"]) > tolerance:
        raise ParseError(f"{where}: terms add up to {arrival:.3f} / {required:.3f}, "
                         f"the report gives {path['arrival']:.3f} / {path['required']:.3f}")
    if abs(path["required"] - path["arrival"] - path["slack"]) > 0.002:
        raise ParseError(f"{where}: slack {path['slack']:.3f} is not required less arrival")
    return path


def read_report(name):
    """Paths and worst slacks of one timer session, by reading and label."""
    paths, worst = {}, {}
    ended = False
    try:
        handle = open(name)
    except OSError as error:
        fail(f"cannot read {name}: {error}")
    block, key = [], None

    def close():
        if key is not None:
            try:
                paths[key] = parse_path(block, f"{name} {key[0]} {key[1]}")
            except ParseError as error:
                fail(str(error))

    with handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("timers: "):
                close()
                block, key = [], None
                words = line.split()
                if ended:
                    fail(f"{name}, line {number}: line after the end: {line}")
                if words[1] == "end" and len(words) == 2:
                    ended = True
                elif words[1] == "path" and len(words) == 4:
                    key = (words[2], words[3])
                elif words[1] == "worst" and len(words) == 7 and words[3] == "clk" and words[5] == "period":
                    worst[words[2]] = (float(words[4]), float(words[6]))
                else:
                    fail(f"{name}, line {number}: unparsed line: {line}")
            elif key is None:
                if line.strip():
                    fail(f"{name}, line {number}: line outside a path: {line}")
            else:
                block.append((number, line))
        close()
    if not ended:
        fail(f"{name} stops before its end line")
    if not paths:
        fail(f"{name} holds no path")
    return paths, worst


def swaps(arguments):
    """Cells whose masters differ between the base netlist and the ECO netlist, all of them by threshold voltage."""
    def masters(name):
        cells = {}
        with open(name) as handle:
            for line in handle:
                match = INSTANCE.match(line)
                if match:
                    cells[match.group(2).strip()] = match.group(1)
        if not cells:
            fail(f"no cells in {name}")
        return cells

    base, eco = masters(arguments.base), masters(arguments.eco)
    rows = []
    for name, master in sorted(eco.items()):
        if name not in base or base[name] == master:
            continue
        stem = SWAP.match(base[name])
        if not stem or master != stem.group(1) + "SL":
            fail(f"{name} changed from {base[name]} to {master}, which is no swap to SLVT")
        rows.append(f"{name}\t{base[name]}\t{master}")
    if not rows:
        fail(f"no cell of {arguments.eco} changed its threshold voltage")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(rows) + "\n")
    print(f"timers: {len(rows)} cells taken to SLVT between {arguments.base} and {arguments.eco}")


def signoff_slacks(name):
    """Setup slack of every endpoint in sign-off's timing table, in ps."""
    slacks = {}
    with open(name) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[:3] == ["slack", "max", "setup"]:
                if len(fields) != 7:
                    fail(f"{name}: unparsed slack row: {line.strip()}")
                slacks[fields[5]] = float(fields[4]) * 1000
    if not slacks:
        fail(f"{name} holds no setup slack")
    return slacks


def table(arguments):
    reports = {
        "sign-off": arguments.signoff,
        "sign-off, router SPEF": arguments.signoff_stage_spef,
        "router, sign-off SPEF": arguments.router_signoff_spef,
        "router": arguments.router,
    }
    sessions = {title: read_report(name) for title, name in reports.items()}
    paths_given = {}
    with open(arguments.paths) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                fail(f"{arguments.paths}: unparsed line: {line.strip()}")
            paths_given[fields[0]] = fields[1:]
    worst_labels = [label for label in paths_given if label.startswith("worst")]
    if "patch" not in paths_given or not worst_labels:
        fail(f"{arguments.paths} lacks the patch path or the worst paths")

    # Every reading of every session must be whole
    for title, (paths, worst) in sessions.items():
        for reading in READINGS[title.split(",")[0]]:
            for variant, labels in ((reading, paths_given), (reading + "/base", ["patch"]),
                                    (reading + "/underated", paths_given)):
                missing = [label for label in ["patch_own", *labels] if (variant, label) not in paths]
                if variant not in worst or missing:
                    fail(f"{reports[title]} lacks reading {variant} or its paths {' '.join(missing)}")

    def get(session, reading, label):
        try:
            return sessions[session][0][(reading, label)]
        except KeyError:
            fail(f"no path {label} in reading {reading} of session {session}")

    # Sign-off's own table must hold the same worst endpoints with the same slacks as the reference session
    signoff = signoff_slacks(arguments.signoff_table)
    worst_gap = 0.0
    for label in worst_labels:
        endpoint = paths_given[label][3]
        if endpoint not in signoff:
            fail(f"{endpoint} is not in {arguments.signoff_table}")
        worst_gap = max(worst_gap, abs(signoff[endpoint] - get("sign-off", "signoff", label)["slack"]))
    if worst_gap > 0.05:
        fail(f"the reference session differs from sign-off's table by up to {worst_gap:.3f} ps")
    table_worst = sorted(signoff.values())[:len(worst_labels)]
    session_worst = sorted(get("sign-off", "signoff", label)["slack"] for label in worst_labels)
    if max(abs(a - b) for a, b in zip(table_worst, session_worst)) > 0.05:
        fail(f"the reference session's worst paths are not the worst of {arguments.signoff_table}")

    lines = []
    out = lines.append
    out(f"Sign-off's table {arguments.signoff_table}: its {len(worst_labels)} worst setup endpoints agree with "
        f"sign-off's timer in this run within {worst_gap:.3f} ps")
    out("")

    # Worst slack of clk and the minimum period it implies, for every session and reading
    out("Worst setup slack of clk and the period less that slack (ps)")
    out(f"{'session':24s} {'reading':28s} {'slack':>9s} {'period':>9s}")
    for session, (_, worst) in sessions.items():
        for reading, (slack, period) in worst.items():
            out(f"{session:24s} {reading:28s} {slack:9.1f} {period - slack:9.1f}")
    out("")

    # Slack of the patch path in each session and reading, own worst and sign-off's path
    out("Paths through eco_erase_select/Y (ps): the session's own worst, and sign-off's worst path")
    out(f"{'session':24s} {'reading':28s} {'own':>9s} {'endpoint':34s} {'signoff path':>12s}")
    for session, (paths, _) in sessions.items():
        for (reading, label), path in paths.items():
            if label != "patch_own":
                continue
            fixed = paths.get((reading, "patch"))
            fixed_text = f"{fixed['slack']:12.1f}" if fixed else f"{'-':>12s}"
            out(f"{session:24s} {reading:28s} {path['slack']:9.1f} {path['end']:34s} {fixed_text}")
    out("")

    # Break each path down over the columns
    summary = {}

    def breakdown(label):
        values = {}
        for title, reading in COLUMNS:
            session = title if title in sessions else "router"
            path = get(session, reading, label)
            underated = get(session, reading + "/underated", label)
            values[title] = dict(path, derates=path["slack"] - underated["slack"])
        return values

    def delta(values, key, high, low):
        return values[high][key] - values[low][key]

    for label in ["patch"] + worst_labels:
        values = breakdown(label)
        entry = summary.setdefault(label, {})
        for key, _ in ROWS:
            entry[key] = {cause: delta(values, key, high, low) for cause, (high, low) in CAUSES.items()}
        if label != "patch":
            continue
        path = values["sign-off"]
        out(f"Breakdown of sign-off's worst path through the patch, {path['start']} to {path['end']} (ps)")
        out(f"{'term':40s}" + "".join(f"{title:>23s}" for title, _ in COLUMNS))
        for key, text in ROWS:
            out(f"{text:40s}" + "".join(f"{values[title][key]:23.1f}" for title, _ in COLUMNS))
        out(f"{'cells on the data path':40s}" + "".join(f"{values[title]['cells']:23d}" for title, _ in COLUMNS))
        out("")
        out("Difference, router less sign-off, by cause (ps)")
        out(f"{'term':40s}" + "".join(f"{cause:>13s}" for cause in CAUSES))
        for key, text in ROWS:
            out(f"{text:40s}" + "".join(f"{entry[key][cause]:13.1f}" for cause in CAUSES))
        out("")

    # The worst endpoints, one line each, and the spread of each difference over them
    out(f"The {len(worst_labels)} worst setup paths by sign-off (slack in ps)")
    out(f"{'path':8s} {'endpoint':48s}" + "".join(f"{title:>23s}" for title, _ in COLUMNS))
    for label in worst_labels:
        values = breakdown(label)
        out(f"{label:8s} {values['sign-off']['end']:48s}" + "".join(f"{values[title]['slack']:23.1f}" for title, _ in COLUMNS))
    out("")
    out(f"Difference over the {len(worst_labels)} paths, router less sign-off, min / median / max (ps)")
    out(f"{'term':40s}" + "".join(f"{cause:>24s}" for cause in CAUSES))
    for key, text in ROWS:
        cells = []
        for cause in CAUSES:
            spread = [summary[label][key][cause] for label in worst_labels]
            cells.append(f"{min(spread):.1f} / {statistics.median(spread):.1f} / {max(spread):.1f}")
        out(f"{text:40s}" + "".join(f"{cell:>24s}" for cell in cells))

    text = "\n".join(lines) + "\n"
    print(text, end="")
    with open(arguments.out, "w") as handle:
        handle.write(text)
    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump({"differences": summary,
                       "worst": {session: worst for session, (_, worst) in sessions.items()}}, handle, indent=1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    swap = commands.add_parser("swaps", help="cells taken to SLVT between two netlists")
    swap.add_argument("--base", required=True)
    swap.add_argument("--eco", required=True)
    swap.add_argument("--out", required=True)
    tables = commands.add_parser("table", help="breakdown of the timer sessions' reports")
    tables.add_argument("--signoff", required=True, help="report of sign-off's timer on sign-off's parasitics")
    tables.add_argument("--signoff-stage-spef", required=True, help="report of sign-off's timer on the router's parasitics")
    tables.add_argument("--router-signoff-spef", required=True, help="report of the router's timer on sign-off's parasitics")
    tables.add_argument("--router", required=True, help="report of the router's timer on its own parasitics")
    tables.add_argument("--paths", required=True, help="the paths that the sessions timed")
    tables.add_argument("--signoff-table", required=True, help="sign-off's own timing table of the same mode and corner")
    tables.add_argument("--out", required=True)
    tables.add_argument("--json")
    arguments = parser.parse_args()
    if arguments.command == "swaps":
        swaps(arguments)
    else:
        table(arguments)


if __name__ == "__main__":
    main()
