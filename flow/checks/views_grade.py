#!/usr/bin/env python3
# Hand-off views of a speed grade or a derivative against the release before

import argparse
import json
import re
import sys
from pathlib import Path

from grade_timing import CLASSES as JUDGE_CLASSES, path_class
from views_diff import ViewError, braced, interpolate, numbers, read, spef_nets, table_delta, templates
import views_check
from views_check import netlist_ports, read_lef_macro
from views_gds import def_placements

TOP = "galax_harq"
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
CLOCKS = ("clk", "clk_ring", "clk_sns")
MACROS = re.compile(r"fakeram7_\w+|pvt_sensor")
EARLY_NOTE = "Early times stand in the groups with an sdf_cond."
MOVE_LIMIT = 2.0
INPUT_CHECKS = ("setup_rising", "setup_falling", "hold_rising", "hold_falling")
OUTPUT_ARCS = ("rising_edge", "falling_edge")
CLOCK_ARCS = ("min_pulse_width", "minimum_period", "max_clock_tree_path", "min_clock_tree_path")

# The judge's classes of paths between clk registers and SRAM pins, whose worst path sets the model's minimum period
REGISTER_CLASSES = ("compress distance to index", "other register to register", "SRAM input pins")

# Allowance for the model's figure against the router's own worst path and for the judge reading the router's wires
ALLOWANCE = 2.0

PREFIX = "views grade"


def say(text=""):
    print(f"{PREFIX}: {text}" if text else "", flush=True)


def group_name(pin, clock):
    base = re.sub(r"\[\d+\]", "", pin)
    return f"{base} on {clock}"


def is_scan(pin):
    return pin.startswith(("scan_in", "scan_out"))


# Liberty

def liberty_pins(path):
    """Each pin's direction and timing groups. A group with an sdf_cond holds the early times."""
    text = read(path)
    if EARLY_NOTE not in text[:2000]:
        raise ViewError(f"{path} does not say which groups hold the early times")
    indexes = templates(text)
    axes = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{", text):
        axes[match.group(1)] = re.findall(r"variable_\d\s*:\s*(\w+)", braced(text, match.end()))
    pins = {}
    for match in re.finditer(r"\n\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text):
        body = braced(text, match.end())
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        groups = []
        for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", body):
            group = braced(body, timing.end())
            related = re.search(r"related_pin\s*:\s*\"?([^\";]+)\"?", group)
            kind = re.search(r"timing_type\s*:\s*\"?(\w+)", group)
            tables = {}
            for table in re.finditer(r"(\w+)\s*\(\s*(\w*)\s*\)\s*\{", group):
                table_body = braced(group, table.end())
                values = re.search(r"values\s*\((.*?)\)\s*;", table_body, re.S)
                if not values:
                    continue
                if "index_" in table_body:
                    raise ViewError(f"{path}: {match.group(1)} has a table with breakpoints of its own")
                index_1, index_2 = indexes.get(table.group(2), ([0.0], None))
                flat = numbers(values.group(1))
                if len(flat) != len(index_1) * (len(index_2) if index_2 else 1):
                    raise ViewError(f"{path}: {table.group(1)} of {match.group(1)} has {len(flat)} values")
                tables[table.group(1)] = (axes.get(table.group(2), []), (index_1, index_2, flat))
            groups.append({"related": related.group(1) if related else match.group(1),
                           "kind": kind.group(1) if kind else "combinational",
                           "early": bool(re.search(r"\bsdf_cond\s*:", group)), "tables": tables})
        pins[match.group(1)] = {"direction": direction.group(1) if direction else "", "groups": groups}
    if not pins:
        raise ViewError(f"{path} has no pin groups")
    return pins


def table_values(entry, point):
    """The table at every combination of the operating point's candidate values."""
    variables, (index_1, index_2, values) = entry
    if len(values) == 1:
        return [values[0]]
    if len(variables) != (2 if index_2 else 1) or any(name not in point for name in variables):
        raise ViewError(f"no operating point for a table over {variables}")
    firsts = point[variables[0]]
    seconds = point[variables[1]] if index_2 else [0.0]
    return [interpolate(index_1, index_2, values, first, second) for first in firsts for second in seconds]


def delay_tables(group):
    return {name: entry for name, entry in group["tables"].items()
            if name.startswith("cell_") or name.endswith("_constraint")}


def arc_keys(pins):
    """Every timing group by pin, related pin, kind and early or late."""
    keyed = {}
    for pin, info in pins.items():
        for group in info["groups"]:
            key = (pin, group["related"], group["kind"], "early" if group["early"] else "late")
            if key in keyed:
                raise ViewError(f"two groups for {key}")
            keyed[key] = group
    return keyed


# Constraints as the router resolved them

def resolved_sdc(path):
    text = re.sub(r"\\\n\s*", " ", read(path))
    periods = {name: float(period) for name, period in re.findall(r"^create_clock -name (\S+) -period ([\d.]+)", text, re.M)}
    uncertainty = {(clock, side): float(value) for side, value, clock in
                   re.findall(r"^set_clock_uncertainty -(setup|hold) ([\d.]+) (\S+)", text, re.M)}
    delays = {}
    for kind, value, clock, options, ports in re.findall(
            r"^set_(input|output)_delay (-?[\d.]+) -clock \[get_clocks \{(\S+)\}\](.*?)\[get_ports \{([^}]+)\}\]\s*$", text, re.M):
        if "-clock_fall" in options:
            raise ViewError(f"{path}: a budget on a falling clock edge is not read here")
        side = "max" if "-max" in options else "min"
        for port in ports.split():
            delays.setdefault(port, {"kind": kind, "clock": clock})[side] = float(value)
    loads = {port: float(value) for value, ports in re.findall(r"^set_load -pin_load ([\d.]+) \[get_ports \{([^}]+)\}\]", text, re.M)
             for port in ports.split()}
    bounds = {port: float(value) for port, value in
              re.findall(r"^set_max_delay -ignore_clock_latency -from \[get_ports \{(\S+)\}\] ([\d.]+)", text, re.M)}
    if not periods or not delays:
        raise ViewError(f"{path} creates no clock or sets no port budget")
    return {"periods": periods, "uncertainty": uncertainty, "delays": delays, "loads": loads, "bounds": bounds}


# Sign-off run

def signoff_figures(run):
    path = run / "report.json"
    try:
        return json.loads(path.read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise ViewError(f"cannot read the figures of {path}: {error}")


def figure(figures, name):
    if not isinstance(figures.get(name), (int, float)):
        raise ViewError(f"the sign-off run has no figure {name}")
    return figures[name]


def port_rows(run, mode, kit):
    """Slew and delay in ps at each clock port on its rising edge, and the slews at the data ports, as sign-off's
    path reports give them."""
    clocks, data = {}, []
    row = re.compile(r"^\s*\d+\s+[\d.]+\s+([\d.]+)\s+([\d.]+)\s+[\d.]+\s+([v^])\s+(\S+)\s+\(in\)\s*$")
    for name in ("setup.rpt", "hold.rpt"):
        path = run / "timing" / mode / kit / name
        text = read(path)
        if not re.search(r"Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description", text):
            raise ViewError(f"{path} has no path with slew and delay columns")
        for line in text.splitlines():
            match = row.match(line)
            if not match:
                continue
            slew, delay, edge, port = float(match.group(1)) * 1000, float(match.group(2)) * 1000, match.group(3), match.group(4)
            if port in CLOCKS and edge == "^":
                clocks.setdefault(port, set()).add((slew, delay))
            elif port not in CLOCKS:
                data.append(slew)
    missing = [clock for clock in CLOCKS if clock not in clocks]
    if missing:
        raise ViewError(f"the {mode} {kit} path reports of {run} show no clock port row of {', '.join(missing)}")
    return clocks, data


def operating_points(run, figures, modes):
    """Per mode, corner and clock: the mean register arrival counted from the block's clock pin, the late and early
    slew there, and the range of slews at the data ports."""
    points = {}
    for mode in modes:
        for corner, kit in CORNERS.items():
            clocks, data = port_rows(run, mode, kit)

            # Take the data pins up to the clk pin's slew where sign-off lists no data port, because every input has
            # the same port driver and the clk pin loads it most.
            if data:
                data_slews = [min(data), max(data)]
            else:
                data_slews = [0.0, max(slew for rows in clocks.values() for slew, _ in rows)]
                say(f"note: the {mode} {kit} path reports list no data port, so data pins are taken at 0 to "
                    f"{data_slews[1]:.1f} ps")
            for clock in CLOCKS:
                late = max(clocks[clock], key=lambda item: item[1])
                early = min(clocks[clock], key=lambda item: item[1])
                arrival = figure(figures, f"clock_arrival_{clock}_{mode}_{kit}_ns") * 1000

                # Take the port driver's delay off sign-off's mean arrival, because sign-off times the clock through
                # the driving cell of the constraints while the model's arcs count from the pin itself.
                driver = (late[1] + early[1]) / 2
                points[(mode, corner, clock)] = {
                    "arrival": arrival, "driver": driver, "pin_arrival": arrival - driver,
                    "late_slew": late[0], "early_slew": early[0], "data_slews": data_slews}
    return points


def worst_setup_path(run):
    """Worst setup slack in ps of sign-off's func SS table, with its endpoint and startpoint."""
    worst = None
    with open(run / "timing" / "func" / "SS" / "sta.tsv") as handle:
        for line in handle:
            if line.startswith("slack\tmax\t"):
                fields = line.rstrip("\n").split("\t")
                if len(fields) >= 7 and (worst is None or float(fields[4]) < worst[0]):
                    worst = (float(fields[4]), fields[5], fields[6])
    if worst is None:
        raise ViewError(f"{run}/timing/func/SS/sta.tsv lists no setup slack")
    return worst[0] * 1000, worst[1], worst[2]


def committed_period(path):
    """clk's period in ps as the committed functional constraints create it."""
    periods = re.findall(r"^\s*create_clock\s+-name\s+clk\s+-period\s+([\d.]+)\s", read(path), re.M)
    if len(periods) != 1:
        raise ViewError(f"{path} creates clk {len(periods)} times with a plain -period, not once")
    return float(periods[0])


# Timer difference from the judge of the final stage

def judge_worst(data, key, path, classes):
    """Worst slack, class, start and end of one reading of the judge over the given classes."""
    rows = data.get(key)
    if not isinstance(rows, dict):
        raise ViewError(f"{path} has no reading {key!r}")
    found = []
    for name in classes:
        entry = rows.get(name)
        if entry is None:
            continue
        if not isinstance(entry, dict) or not isinstance(entry.get("slack_ps"), (int, float)) \
                or not entry.get("start") or not entry.get("end"):
            raise ViewError(f"{path}: {key} of {name} has no slack, start and end")
        found.append((float(entry["slack_ps"]), name, entry["start"], entry["end"]))
    if not found:
        raise ViewError(f"{path}: {key} has none of the classes {', '.join(classes)}")
    return min(found)


def judge_endpoints(path, reading):
    """Worst setup slack at each endpoint of the judge's register classes in one reading of one of its tables."""
    slacks = {}
    if not path.is_file():
        raise ViewError(f"no judge table {path}")
    for number, line in enumerate(read(path).splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 6:
            raise ViewError(f"{path} line {number}: {len(fields)} fields, not 6")
        name, check, group, start, end, slack = fields
        if name != reading or check != "max" or path_class(group, start, end) not in REGISTER_CLASSES:
            continue
        try:
            value = float(slack)
        except ValueError:
            raise ViewError(f"{path} line {number}: slack {slack!r} is not a number")
        if end not in slacks or value < slacks[end][0]:
            slacks[end] = (value, start)
    if not slacks:
        raise ViewError(f"{path} has no setup endpoint of {reading} in the register classes")
    return slacks


def timer_difference(path, reading):
    """Sign-off's timer less the router's on the same final extraction, on the router's worst register path.

    The model's minimum period is the period less the router's worst register slack, and sign-off's is the period less
    sign-off's worst, which is at most sign-off's slack on the router's worst endpoint. On the same wires the model can
    therefore lie at most sign-off's slack less the router's at that endpoint above sign-off's figure."""
    missing = sorted(set(REGISTER_CLASSES) - set(JUDGE_CLASSES))
    if missing:
        raise ViewError(f"the judge has no class {', '.join(missing)}")
    if path.name != "final.json":
        raise ViewError(f"{path} is not the judge's file of the final stage")
    try:
        data = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise ViewError(f"cannot read the judge's file {path}: {error}")
    if not isinstance(data, dict):
        raise ViewError(f"{path} holds no readings")
    router = judge_worst(data, f"{reading} setup", path, REGISTER_CLASSES)
    signoff = judge_worst(data, "signoff setup", path, REGISTER_CLASSES)
    extracted = judge_worst(data, "extracted setup", path, JUDGE_CLASSES)

    # Sign-off's slack at the router's worst endpoint, and the router's at sign-off's worst, from the judge's tables
    signoff_at = judge_endpoints(path.with_name("final.signoff.tsv"), "signoff")
    router_at = judge_endpoints(path.with_name("final.router.tsv"), reading)
    for slacks, worst, table in ((router_at, router, "final.router.tsv"), (signoff_at, signoff, "final.signoff.tsv")):
        if abs(slacks.get(worst[3], (float("inf"),))[0] - worst[0]) > 0.005:
            raise ViewError(f"{path.with_name(table)} does not hold the worst endpoint {worst[3]} at {worst[0]:+.2f} ps "
                            f"of {path}")
    for slacks, worst, table in ((signoff_at, router, "final.signoff.tsv"), (router_at, signoff, "final.router.tsv")):
        if worst[3] not in slacks:
            raise ViewError(f"{path.with_name(table)} has no endpoint {worst[3]}")
    return {"judge": str(path), "reading": reading,
            "router": {"slack_ps": router[0], "class": router[1], "start": router[2], "end": router[3],
                       "signoff_slack_ps": signoff_at[router[3]][0], "signoff_start": signoff_at[router[3]][1]},
            "signoff": {"slack_ps": signoff[0], "class": signoff[1], "start": signoff[2], "end": signoff[3],
                        "router_slack_ps": router_at[signoff[3]][0], "router_start": router_at[signoff[3]][1]},
            "extracted_ps": extracted[0], "extracted_path": [extracted[2], extracted[3]],
            "difference_ps": signoff_at[router[3]][0] - router[0], "worst_against_worst_ps": signoff[0] - router[0]}


# Abstract, layout and netlists

def compare_outline(args, faults):
    """With a floorplan of its own (--floorplan own) the outline, pin shapes and macro places are listed, and only the
    pin names and uses, the obstruction layers, the macro names and the netlist ports must be the base's."""
    own = args.floorplan == "own"
    base_size, base_pins, base_obstructions = read_lef_macro(args.base / f"{TOP}.lef", TOP)
    new_size, new_pins, new_obstructions = read_lef_macro(args.new / f"{TOP}.lef", TOP)
    shapes = {name: (pin["use"], sorted(pin["rects"])) for name, pin in new_pins.items()}
    base_shapes = {name: (pin["use"], sorted(pin["rects"])) for name, pin in base_pins.items()}
    moved = sorted(pin for pin in set(shapes) | set(base_shapes) if shapes.get(pin) != base_shapes.get(pin))
    renamed = sorted(pin for pin in set(shapes) | set(base_shapes) if pin not in shapes or pin not in base_shapes
                     or shapes[pin][0] != base_shapes[pin][0])
    layers = sorted(new_obstructions, key=lambda layer: int(re.sub(r"\D", "", layer) or 0))
    base_layers = sorted(base_obstructions, key=lambda layer: int(re.sub(r"\D", "", layer) or 0))
    if new_size != base_size and not own:
        faults.append(f"LEF size {new_size[0]:g} x {new_size[1]:g}, the base has {base_size[0]:g} x {base_size[1]:g}")
    if moved and not own:
        faults.append(f"LEF pins differ: {', '.join(moved[:8])}{' and more' if len(moved) > 8 else ''}")
    if renamed and own:
        faults.append(f"LEF pin names or uses differ: {', '.join(renamed[:8])}{' and more' if len(renamed) > 8 else ''}")
    if own:
        say(f"floorplan of its own: the base's LEF is {base_size[0]:g} x {base_size[1]:g} um; outline, pin shapes and "
            f"macro places are listed, not compared")
    if layers != base_layers:
        faults.append(f"LEF obstructions on {' '.join(layers)}, the base has {' '.join(base_layers)}")
    differ = f"{len(renamed)} differ in name or use, {len(moved)} in name, use, layer or shape" if own else \
        f"{len(moved)} differ in layer or shape"
    say(f"LEF: {new_size[0]:g} x {new_size[1]:g} um, {len(new_pins)} pins, {differ}; "
        f"obstructions on {' '.join(layers)}, their shapes {'as' if new_obstructions == base_obstructions else 'other than'} "
        f"the base's")

    try:
        base_die, base_macros = def_placements(args.base_def, MACROS)
        new_die, new_macros = def_placements(args.new_def, MACROS)
    except SystemExit as error:
        raise ViewError(str(error))
    if new_die != base_die and not own:
        faults.append(f"die {new_die}, the base has {base_die}")
    placed = sorted(name for name in set(base_macros) | set(new_macros) if base_macros.get(name) != new_macros.get(name))
    named = sorted(name for name in set(base_macros) | set(new_macros) if name not in base_macros
                   or name not in new_macros or base_macros[name][0] != new_macros[name][0])
    if not new_macros:
        raise ViewError(f"{args.new_def} places no SRAM or sensor")
    if placed and not own:
        faults.append(f"macro placement differs: {', '.join(placed[:6])}")
    if named and own:
        faults.append(f"macro names differ: {', '.join(named[:6])}")
    say(f"DEF: die {new_die}, {len(new_macros)} SRAMs and sensor, {len(placed)} placed otherwise than in the base")

    for name in (f"{TOP}.v", f"{TOP}_pg.v"):
        try:
            base_ports = netlist_ports(args.base / name)
            new_ports = netlist_ports(args.new / name)
        except views_check.ViewError as error:
            raise ViewError(str(error))
        changed = sorted(set(base_ports) ^ set(new_ports), key=lambda port: port[2])
        if changed:
            faults.append(f"{name} ports differ: {', '.join(' '.join(filter(None, port)) for port in changed[:6])}")
        order = "" if new_ports == base_ports else ", in another order"
        say(f"{name}: {len(new_ports)} ports, {len(changed)} differ in name, width or direction{order}")
    return {"lef_size": new_size, "lef_pins": len(new_pins), "pins_changed": moved, "obstruction_layers": layers,
            "macros": len(new_macros), "macros_changed": placed}


# Budgets

def budget_rows(pins, sdc, points, corner, faults):
    """Worst margin of each port group and check at one corner, from the arcs and the port budgets."""
    rows = {}
    unbudgeted = set()

    def record(group, check, clock, budget, pin, margin, figure_text):
        key = (group, check)
        if key not in rows or margin < rows[key]["margin"]:
            rows[key] = {"group": group, "check": check, "clock": clock, "budget": budget, "pin": pin,
                         "margin": margin, "figure": figure_text, "arcs": rows.get(key, {}).get("arcs", 0)}
        rows[key]["arcs"] += 1

    for pin, info in sorted(pins.items()):
        mode = "shift" if is_scan(pin) else "func"
        constraints = sdc[mode]
        for group in info["groups"]:
            kind, clock, tables = group["kind"], group["related"], delay_tables(group)
            if kind in CLOCK_ARCS:
                continue
            if clock not in CLOCKS:
                faults.append(f"{corner}: {pin} has an arc of {kind} from {clock}, which no rule here covers")
                continue
            point = points[(mode, corner, clock)]
            period = constraints["periods"][clock]
            arrival = point["pin_arrival"]
            budget = constraints["delays"].get(pin)
            name = group_name(pin, clock)

            # operating point at the pins
            late = {"related_pin_transition": [point["late_slew"]], "input_net_transition": [point["late_slew"]],
                    "constrained_pin_transition": point["data_slews"],
                    "total_output_net_capacitance": [constraints["loads"].get(pin, 0.0)]}
            early = dict(late, related_pin_transition=[point["early_slew"]], input_net_transition=[point["early_slew"]])

            # Add the constraints' uncertainty to every margin, as sign-off does at the ports.
            setup_uncertainty = constraints["uncertainty"][(clock, "setup")]
            hold_uncertainty = constraints["uncertainty"][(clock, "hold")]

            # Bound asynchronous inputs from the port
            if pin in constraints["bounds"] and kind.startswith("setup"):
                bound = constraints["bounds"][pin]
                value = max(value for entry in tables.values() for value in table_values(entry, late))
                record(name, "max delay", clock, f"{bound:g} bound", pin, bound - value - arrival,
                       f"{value:.1f} + {arrival:.1f}")
                continue
            if budget is None or budget["clock"] != clock or "max" not in budget or "min" not in budget:
                unbudgeted.add(f"{pin} ({kind} from {clock})")
                continue

            # Time inputs from the neighbour's launch
            if kind in INPUT_CHECKS and info["direction"] == "input":
                capture = period if kind.endswith("rising") else period / 2
                if kind.startswith("setup"):
                    value = max(value for entry in tables.values() for value in table_values(entry, late))
                    margin = capture - setup_uncertainty - budget["max"] - arrival - value
                    record(name, "setup", clock, f"{budget['max']:g} of {capture:g}", pin, margin,
                           f"{value:.1f} + {arrival:.1f}")
                else:
                    value = max(value for entry in tables.values() for value in table_values(entry, early))
                    margin = arrival + budget["min"] - (capture - period) - value - hold_uncertainty
                    record(name, "hold", clock, f"min {budget['min']:g}", pin, margin, f"{value:.1f} - {arrival:.1f}")

            # Time outputs to the neighbour's capture
            elif kind in OUTPUT_ARCS and info["direction"] == "output":
                launch = 0.0 if kind == "rising_edge" else period / 2
                if group["early"] or not any(other["early"] for other in info["groups"] if other["related"] == clock):
                    value = min(value for entry in tables.values() for value in table_values(entry, early))
                    margin = launch + value - (arrival - budget["min"]) - hold_uncertainty
                    record(name, "early output", clock, f"min {budget['min']:g}", pin, margin,
                           f"{value:.1f} - {arrival:.1f}")
                if not group["early"]:
                    value = max(value for entry in tables.values() for value in table_values(entry, late))
                    margin = period - budget["max"] - setup_uncertainty - (launch + value - arrival)
                    record(name, "late output", clock, f"{budget['max']:g} of {period:g}", pin, margin,
                           f"{value:.1f} - {arrival:.1f}")
            else:
                faults.append(f"{corner}: {pin} has an arc of {kind}, which no rule here covers")
    for item in sorted(unbudgeted):
        faults.append(f"{corner}: {item} has no budget on its clock in the constraints")
    return sorted(rows.values(), key=lambda row: (row["check"] not in ("hold", "early output"), row["group"], row["check"]))


def clock_checks(pins, sdc, points, corner, faults):
    """Pulse width, minimum period and insertion of each clock at one corner."""
    found = {}
    for clock in CLOCKS:
        groups = {group["kind"]: group for group in pins.get(clock, {"groups": []})["groups"]}
        point = points[("func", corner, clock)]
        at_pin = {"related_pin_transition": [point["late_slew"]], "input_net_transition": [point["late_slew"]]}
        period = sdc["func"]["periods"][clock]
        entry = {}
        for kind in CLOCK_ARCS:
            if kind not in groups:
                raise ViewError(f"{corner} model: {clock} has no {kind} arc")
            values = [value for table in delay_tables(groups[kind]).values() for value in table_values(table, at_pin)]
            entry[kind] = max(values) if kind != "min_clock_tree_path" else min(values)
        if entry["minimum_period"] > period:
            faults.append(f"{corner} model: {clock} minimum_period {entry['minimum_period']:.1f} ps is above the period {period:.1f} ps")
        if entry["min_pulse_width"] > period / 2:
            faults.append(f"{corner} model: {clock} min_pulse_width {entry['min_pulse_width']:.1f} ps is above half the period")
        entry["pin_arrival"] = point["pin_arrival"]
        found[clock] = entry
        say(f"{corner} {clock}: minimum_period {entry['minimum_period']:.1f} of {period:.1f} ps, pulse width "
            f"{entry['min_pulse_width']:.1f} ps; insertion in the model {entry['min_clock_tree_path']:.1f} to "
            f"{entry['max_clock_tree_path']:.1f} ps at {point['late_slew']:.1f} ps slew, mean register arrival "
            f"{point['pin_arrival']:.1f} ps from the pin ({point['arrival']:.1f} less {point['driver']:.1f} at the port)")
    return found


# Arcs against the base's

def arc_moves(base_pins, new_pins, points, corner, sdc):
    """Arcs whose delay or constraint tables moved by more than the limit, with the move at the operating point."""
    base_arcs, new_arcs = arc_keys(base_pins), arc_keys(new_pins)
    moves, other = [], []
    for key in sorted(set(base_arcs) & set(new_arcs)):
        pin, clock, kind, side = key
        old, new = delay_tables(base_arcs[key]), delay_tables(new_arcs[key])
        if set(old) != set(new):
            other.append(f"{pin} {kind} from {clock} ({side}) has other tables")
            continue
        deltas = [table_delta(old[name][1], new[name][1]) for name in new]
        if None in deltas:
            other.append(f"{pin} {kind} from {clock} ({side}) has tables of another dimension")
            continue
        largest = max(deltas, default=0.0)
        if largest <= MOVE_LIMIT:
            continue
        mode = "shift" if is_scan(pin) else "func"
        point = points.get((mode, corner, clock), points[("func", corner, "clk")])
        slew = point["early_slew"] if side == "early" else point["late_slew"]
        operating = {"related_pin_transition": [slew], "input_net_transition": [slew],
                     "constrained_pin_transition": point["data_slews"],
                     "total_output_net_capacitance": [sdc[mode]["loads"].get(pin, 0.0)]}
        pick = min if side == "early" and kind in OUTPUT_ARCS else max
        shift = (pick(value for entry in new.values() for value in table_values(entry, operating))
                 - pick(value for entry in old.values() for value in table_values(entry, operating)))
        if kind in OUTPUT_ARCS:
            label = f"{side} output"
        elif kind in INPUT_CHECKS:
            label = kind.split("_")[0]
        else:
            label = kind
        hold_risk = (label == "early output" and shift < 0) or (label == "hold" and shift > 0)
        moves.append({"pin": pin, "clock": clock, "kind": label, "group": group_name(pin, clock), "delta": largest,
                      "shift": shift, "hold_risk": hold_risk})
    gained = sorted(f"{pin} {kind} from {clock} ({side})" for pin, clock, kind, side in set(new_arcs) - set(base_arcs))
    lost = sorted(f"{pin} {kind} from {clock} ({side})" for pin, clock, kind, side in set(base_arcs) - set(new_arcs))
    return moves, gained, lost, other


def print_moves(corner, moves):
    summary = {}
    for move in moves:
        section = "hold risk" if move["hold_risk"] else ("noise" if move["clock"] != "clk" else "clk")
        key = (section, move["group"], move["kind"])
        entry = summary.setdefault(key, {"arcs": 0, "worst": move, "low": move["shift"], "high": move["shift"]})
        entry["arcs"] += 1
        entry["low"], entry["high"] = min(entry["low"], move["shift"]), max(entry["high"], move["shift"])
        if move["delta"] > entry["worst"]["delta"]:
            entry["worst"] = move
    titles = {"hold risk": "hold risk for the neighbours (early outputs faster, hold constraints larger)",
              "clk": "clk arcs", "noise": "clk_ring and clk_sns arcs (these move by noise)"}
    for section in ("hold risk", "clk", "noise"):
        keys = [key for key in summary if key[0] == section]
        if not keys:
            continue
        say(f"  {corner}, {titles[section]}")
        for key in sorted(keys, key=lambda key: -summary[key]["worst"]["delta"]):
            entry = summary[key]
            say(f"    {key[1]:28s} {key[2]:15s} {entry['arcs']:4d} arcs, largest {entry['worst']['delta']:5.1f} ps "
                f"({entry['worst']['pin']}), at the operating point {entry['low']:+.1f} to {entry['high']:+.1f} ps")
    return [{"section": key[0], "group": key[1], "kind": key[2], "arcs": entry["arcs"],
             "largest_ps": round(entry["worst"]["delta"], 2), "largest_pin": entry["worst"]["pin"],
             "shift_ps": [round(entry["low"], 2), round(entry["high"], 2)]} for key, entry in summary.items()]


def main():
    global PREFIX
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", type=Path, required=True, help="views of the release before")
    parser.add_argument("--new", type=Path, required=True, help="views of the grade or derivative")
    parser.add_argument("--base-def", type=Path, required=True, help="DEF of the base's layout")
    parser.add_argument("--new-def", type=Path, required=True, help="DEF of the new layout")
    parser.add_argument("--signoff", type=Path, required=True, help="the sign-off run whose extraction the views take")
    period = parser.add_mutually_exclusive_group(required=True)
    period.add_argument("--period", type=float, help="clk period in ps")
    period.add_argument("--sdc", type=Path, help="committed functional constraints that create clk with its period")
    parser.add_argument("--judge", type=Path, required=True,
                        help="the judge's final.json of the same layout, with final.router.tsv and final.signoff.tsv")
    parser.add_argument("--judge-reading", default="grade", help="the router's reading that wrote the views")
    parser.add_argument("--allowance", type=float, default=ALLOWANCE,
                        help="ps beyond sign-off's minimum period, below it, and above it and the timers' difference")
    parser.add_argument("--floorplan", choices=("same", "own"), default="same",
                        help="same: outline, pin shapes and macro places must be the base's; own: they are listed")
    parser.add_argument("--name", default=PREFIX, help="the name that starts each line")
    parser.add_argument("--json", type=Path, required=True)
    args = parser.parse_args()
    PREFIX = args.name
    faults = []
    result = {"allowance_ps": args.allowance, "floorplan": args.floorplan}

    try:
        for folder in (args.new, args.base, args.signoff):
            if not folder.is_dir():
                raise ViewError(f"no folder {folder}")
        if args.sdc:
            args.period = committed_period(args.sdc)
        result["period_ps"] = args.period
        say(f"{args.new} against {args.base}, clk at {args.period:g} ps"
            + (f" from {args.sdc}" if args.sdc else "") + f", sign-off run {args.signoff}")

        # Read the timers' difference on the same final extraction from the judge
        timers = timer_difference(args.judge, args.judge_reading)
        result["timers"] = timers

        # Compare outline, pins, macros and ports
        result["outline"] = compare_outline(args, faults)

        # Read budgets from the grade's constraints
        sdc = {mode: resolved_sdc(args.new / f"{TOP}_{mode}.sdc") for mode in ("func", "shift")}
        if abs(sdc["func"]["periods"].get("clk", 0.0) - args.period) > 0.05:
            faults.append(f"the views' func constraints put clk at {sdc['func']['periods'].get('clk')} ps, not {args.period:g}")
        uncertainty = sdc["func"]["uncertainty"]
        say("periods of the views' constraints: " + "; ".join(
            f"{mode} {', '.join(f'{clock} {period:g}' for clock, period in sdc[mode]['periods'].items())}" for mode in sdc)
            + f"; uncertainty {uncertainty.get(('clk', 'setup'), 0):g} setup, {uncertainty.get(('clk', 'hold'), 0):g} hold")

        # Read sign-off's period, slack and arrivals
        figures = signoff_figures(args.signoff)
        signoff_period = figure(figures, "period_clk_ns") * 1000
        worst_slack = figure(figures, "setup_slack_func_SS_ns") * 1000
        if abs(signoff_period - args.period) > 0.05:
            faults.append(f"the sign-off run has clk at {signoff_period:g} ps, not {args.period:g}")
        worst_path = worst_setup_path(args.signoff)
        points = operating_points(args.signoff, figures, ("func", "shift"))
        signed = args.signoff / "layout" / "final.def"
        if not signed.is_file() or views_check.digest(signed) != views_check.digest(args.new_def):
            say(f"note: the sign-off run's DEF is not {args.new_def}, so its clock arrivals are another layout's")

        result["corners"] = {}
        new_models, base_models = {}, {}
        for corner in CORNERS:
            new_models[corner] = liberty_pins(args.new / f"{TOP}_{corner}.lib")
            base_models[corner] = liberty_pins(args.base / f"{TOP}_{corner}.lib")

        # Check pulse width and minimum period
        say()
        for corner in CORNERS:
            result["corners"][corner] = {"clocks": clock_checks(new_models[corner], sdc, points, corner, faults)}
        minimum = result["corners"]["slow"]["clocks"]["clk"]["minimum_period"]
        implied = signoff_period - worst_slack
        router, signoff = timers["router"], timers["signoff"]
        say()
        say(f"timers on the router's final extraction ({args.judge}): the router's worst register path "
            f"{router['start']} to {router['end']} reads {router['slack_ps']:+.2f} ps in its {args.judge_reading} reading "
            f"and {router['signoff_slack_ps']:+.2f} ps in sign-off's timer, difference {timers['difference_ps']:+.2f} ps")
        say(f"  for information, worst against worst {signoff['slack_ps']:+.2f} less {router['slack_ps']:+.2f} = "
            f"{timers['worst_against_worst_ps']:+.2f} ps; sign-off's worst path {signoff['start']} to {signoff['end']} "
            f"reads {signoff['router_slack_ps']:+.2f} ps in the router")

        # The judge's sign-off timer on the sign-off run's DEF and extraction must give the run's worst slack, so that
        # the difference belongs to this layout
        if abs(timers["extracted_ps"] - worst_slack) > 0.05:
            faults.append(f"the judge's sign-off timer reads {timers['extracted_ps']:+.2f} ps on the sign-off run's "
                          f"extraction, the run {worst_slack:+.2f} ps: the judge timed another layout or run")

        # The model may lie above sign-off's figure by the timers' difference, and below it not at all, each with the
        # allowance
        measured = max(timers["difference_ps"], 0.0)
        low = implied - args.allowance
        high = implied + measured + args.allowance
        say(f"clk minimum period: slow model {minimum:.1f} ps; sign-off period_clk_ns less setup_slack_func_SS_ns "
            f"{signoff_period:.1f} - {worst_slack:.1f} = {implied:.1f} ps (worst path {worst_path[2]} to {worst_path[1]}), "
            f"difference {minimum - implied:+.1f} ps, allowed {low - implied:+.1f} to {high - implied:+.1f} ps "
            f"({low:.1f} to {high:.1f} ps: the timers' difference {measured:+.2f} and the "
            f"allowance {args.allowance:g} ps)")
        for corner in ("typical", "fast"):
            slack = figures.get(f"setup_slack_func_{CORNERS[corner]}_ns")
            if isinstance(slack, (int, float)):
                say(f"  for information, {corner} model {result['corners'][corner]['clocks']['clk']['minimum_period']:.1f} ps, "
                    f"sign-off {CORNERS[corner]} {signoff_period - slack * 1000:.1f} ps")
        if minimum > high:
            faults.append(f"clk minimum period of the slow model {minimum:.1f} ps is {minimum - implied:+.1f} ps from "
                          f"sign-off's {implied:.1f} ps, above the timers' difference {measured:+.2f} ps "
                          f"and the allowance {args.allowance:g} ps")
        if minimum < low:
            faults.append(f"clk minimum period of the slow model {minimum:.1f} ps is {minimum - implied:+.1f} ps from "
                          f"sign-off's {implied:.1f} ps, below it by more than the allowance {args.allowance:g} ps")
        result["minimum_period"] = {"model_ps": minimum, "signoff_ps": implied, "bound_ps": [low, high],
                                    "signoff_figures": ["period_clk_ns", "setup_slack_func_SS_ns"],
                                    "worst_path": list(worst_path)}

        # Hold every arc to its budget
        for corner in CORNERS:
            rows = budget_rows(new_models[corner], sdc, points, corner, faults)
            result["corners"][corner]["budgets"] = rows
            say()
            data = points[("func", corner, "clk")]["data_slews"]
            say(f"{corner}: worst margin in ps of each port group and check. Arcs count from the clock pin and budgets "
                f"from the mean register arrival there; data pins at {data[0]:.1f} to {data[1]:.1f} ps, outputs at their "
                f"set_load, scan ports in shift.")
            say(f"  {'group':28s} {'check':12s} {'budget':>14s} {'arc, arrival':>16s} {'margin':>8s}  worst arc")
            for row in rows:
                say(f"  {row['group']:28s} {row['check']:12s} {row['budget']:>14s} {row['figure']:>16s} "
                    f"{row['margin']:8.1f}  {row['pin']} (of {row['arcs']})")
                if row["margin"] < 0:
                    faults.append(f"{corner} {row['check']} of {row['pin']} on {row['clock']}: margin {row['margin']:.1f} ps "
                                  f"to its budget")

        # List arcs that moved
        say()
        say(f"arcs that moved by more than {MOVE_LIMIT:g} ps against the base, for information; the move at the operating "
            f"point is the new figure less the base's")
        for corner in CORNERS:
            moves, gained, lost, other = arc_moves(base_models[corner], new_models[corner], points, corner, sdc)
            result["corners"][corner]["moves"] = print_moves(corner, moves)
            result["corners"][corner].update({"arcs_gained": gained, "arcs_lost": lost, "arcs_other": other})
            say(f"  {corner}: {len(moves)} arcs moved, {len(gained)} gained, {len(lost)} lost, {len(other)} not comparable"
                + (f"; gained e.g. {', '.join(gained[:3])}" if gained else "") + (f"; lost e.g. {', '.join(lost[:3])}" if lost else ""))

        # Count nets against the base
        result["spef"] = {}
        for corner in CORNERS:
            base_nets = spef_nets(args.base / f"{TOP}_{corner}.spef")
            new_nets = spef_nets(args.new / f"{TOP}_{corner}.spef")
            added, removed = len(set(new_nets) - set(base_nets)), len(set(base_nets) - set(new_nets))
            result["spef"][corner] = {"nets": len(new_nets), "base_nets": len(base_nets), "added": added, "removed": removed}
            say(f"{corner} SPEF: {len(new_nets)} nets against {len(base_nets)} ({len(new_nets) - len(base_nets):+d}; "
                f"{added} added, {removed} removed)")
    except (ViewError, views_check.ViewError, OSError, KeyError, ValueError) as error:
        say(f"FAIL cannot read the inputs: {error}")
        sys.exit(2)

    result["faults"] = faults
    args.json.parent.mkdir(parents=True, exist_ok=True)
    args.json.write_text(json.dumps(result, indent=1) + "\n")
    say()
    for fault in faults:
        say(f"FAIL {fault}")
    if faults:
        say(f"FAIL {len(faults)} {'miss' if len(faults) == 1 else 'misses'}, first: {faults[0]}; wrote {args.json}")
        sys.exit(1)
    low, high = (value - result["minimum_period"]["signoff_ps"] for value in result["minimum_period"]["bound_ps"])
    layout = "pin names, macro names and ports" if args.floorplan == "own" else "outline, pins, macros and ports"
    say(f"PASS: {layout} as the base's, every arc within its budget at {args.period:g} ps, minimum period "
        f"{result['minimum_period']['model_ps'] - result['minimum_period']['signoff_ps']:+.1f} ps from sign-off's, within "
        f"{low:+.1f} to {high:+.1f} ps; wrote {args.json}")


if __name__ == "__main__":
    main()
