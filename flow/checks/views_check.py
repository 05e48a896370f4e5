#!/usr/bin/env python3
"""Galax-HARQ hand-off view check"""

import argparse
import csv
import filecmp
import hashlib
import json
import os
import re
import subprocess
import sys
import time
import traceback
from collections import Counter
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from views_gds import def_placements, kit_layers, lef_sizes, placement_key, ORIENTATIONS  # noqa: E402

TOP = "galax_harq"
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
MODES = ("func", "shift")
CLOCKS = ("clk", "clk_ring", "clk_sns")
SUPPLIES = ("VDD", "VSS", "VDDS")
SUPPLY_LAYER = "M9"
# The signal layers M1 to M7 and the block's own mesh on M8 and M9
OBSTRUCTED = tuple(f"M{number}" for number in range(1, 10))
# Widest opening in nm that an obstruction may leave around a pin
OPENING = 200
COMPARED_PORTS = ("in_llr[0]", "in_valid", "in_ready", "out_llr[0]", "out_valid", "out_credit",
                  "ring_in[0]", "ring_in_valid", "ring_out[0]", "sns_alarm")
# Shift mode times the chains alone, one of each clock
SHIFT_PORTS = ("scan_in[0]", "scan_out[0]", "scan_in[16]", "scan_out[16]", "scan_in[17]", "scan_out[17]")
ERROR = re.compile(r"^\s*(\[ERROR\b|ERROR\b|Error\b|%Error)")
WARNING = re.compile(r"^\s*(\[WARNING\b|WARNING\b|Warning\b|%Warning)")
TOOL_TIMEOUT = 3600


class ViewError(Exception):
    pass


class Results:
    def __init__(self):
        self.passed = []
        self.failed = []
        self.warnings = 0

    def step(self, name, function, *args):
        print(f"views check: {name}", flush=True)
        try:
            detail = function(*args)
        except (ViewError, SystemExit) as error:
            self.failed.append(name)
            print(f"views check: FAIL {name}: {error}", flush=True)
            return None
        except Exception:
            self.failed.append(name)
            print(f"views check: FAIL {name}: the check itself stopped", flush=True)
            traceback.print_exc()
            return None
        self.passed.append(name)
        print(f"views check: pass {name}" + (f", {detail}" if isinstance(detail, str) else ""), flush=True)
        return detail


def digest(path):
    hasher = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def run_tool(results, label, command, log, env_extra=None, done_marker=None):
    """Runs one tool session, prints each of its warnings and fails on an error line, an exit code or no end."""
    env = dict(os.environ, **(env_extra or {}))
    start = time.time()
    try:
        finished = subprocess.run([str(word) for word in command], env=env, stdout=subprocess.PIPE,
                                  stderr=subprocess.STDOUT, text=True, timeout=TOOL_TIMEOUT)
    except FileNotFoundError:
        raise ViewError(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired as expired:
        Path(log).write_text(expired.stdout or "")
        raise ViewError(f"{label} did not end within {TOOL_TIMEOUT} s, log in {log}")
    output = finished.stdout
    Path(log).write_text(output)
    lines = output.splitlines()
    warnings = Counter(line.strip() for line in lines if WARNING.match(line))
    for line, count in warnings.items():
        print(f"views check: warning, {label}: {line}" + (f" ({count} times)" if count > 1 else ""))
    results.warnings += sum(warnings.values())
    errors = [line.strip() for line in lines if ERROR.match(line)]
    print(f"views check: {label}: exit code {finished.returncode}, {len(errors)} errors, "
          f"{sum(warnings.values())} warnings, {time.time() - start:.0f} s, log in {log}", flush=True)
    if errors:
        raise ViewError(f"{label}: {errors[0]}")
    if finished.returncode != 0:
        raise ViewError(f"{label} ended with exit code {finished.returncode}")
    if done_marker and done_marker not in output:
        raise ViewError(f"{label} stopped before '{done_marker}'")
    return output


def expected_views(sensor_files):
    names = [f"{TOP}.gds", f"{TOP}.lef", f"{TOP}.v", f"{TOP}_pg.v"]
    names += [f"{TOP}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    names += [f"{TOP}_{mode}.sdc" for mode in MODES]
    names += [f"constraints/{TOP}_{name}.sdc" for name in (*MODES, "common")]
    names += [Path(path).name for path in sensor_files]
    return names


def corner_libraries(platform, corner):
    nldm = Path(platform) / "lib" / "NLDM"
    groups = ("AO_{}_{}_nldm_211120.lib.gz", "INVBUF_{}_{}_nldm_220122.lib.gz", "OA_{}_{}_nldm_211120.lib.gz",
              "SEQ_{}_{}_nldm_220123.lib", "SIMPLE_{}_{}_nldm_211120.lib.gz")
    return [nldm / f"asap7sc7p5t_{group.format(vt, CORNERS[corner])}" for vt in ("RVT", "LVT", "SLVT") for group in groups]


def driver_library(platform, corner):
    """The kit library that holds the port driver of the block's constraints, BUFx2_ASAP7_75t_R."""
    return next(path for path in corner_libraries(platform, corner) if path.name.startswith("asap7sc7p5t_INVBUF_RVT_"))


# Liberty

def liberty_groups(text):
    """Yields (kind, name, enclosing pin, text) for every group of a Liberty file."""
    stack = []
    for match in re.finditer(r'(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{|\}', text):
        if match.group(0) == "}":
            if not stack:
                raise ViewError(f"unbalanced brace at offset {match.start()}")
            kind, name, start, pin = stack.pop()
            yield kind, name, pin, text[start:match.end()]
        else:
            kind, name = match.group(1), match.group(2)
            pin = name if kind == "pin" else (stack[-1][3] if stack else None)
            stack.append((kind, name, match.start(), pin))
    if stack:
        raise ViewError("the file ends inside a group")


def check_liberty(path, corner, lef_pins):
    """Library name and units, one cell with the abstract's pins, and check, output and insertion arcs on each clock."""
    text = Path(path).read_text()
    header = {key: re.search(rf"^\s*{key}\s*:\s*([^;]+);", text, re.M) for key in ("time_unit", "nom_voltage", "nom_temperature")}
    if not re.search(rf"^library \({TOP}_{corner}\)", text, re.M):
        raise ViewError(f"{path} is not the library {TOP}_{corner}")
    if any(value is None for value in header.values()) or header["time_unit"].group(1).strip('" ') != "1ps":
        raise ViewError(f"{path} lacks a time unit of 1ps, a voltage or a temperature")
    arcs = Counter()
    insertion = {}
    pins = set()
    cells = 0
    for kind, name, pin, group in liberty_groups(text):
        if kind == "cell":
            cells += 1
        elif kind == "pin":
            pins.add(name)
        elif kind == "timing":
            timing_type = re.search(r"timing_type\s*:\s*(\w+)\s*;", group)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            timing_type = timing_type.group(1) if timing_type else "combinational"
            if timing_type in ("max_clock_tree_path", "min_clock_tree_path"):
                values = re.search(r'cell_rise\([^)]*\)\s*\{\s*values\("([^"]+)"', group)
                insertion[(pin, timing_type)] = float(values.group(1).split(",")[0])
            elif related:
                arcs[(related.group(1), timing_type)] += 1
    if cells != 1:
        raise ViewError(f"{path} holds {cells} cells")
    if lef_pins is None:
        raise ViewError("the abstract could not be read, so the pins were not held against it")
    if pins != lef_pins:
        raise ViewError(f"{path} pins differ from the abstract's: {sorted(pins ^ lef_pins)[:5]}")
    summary = []
    for clock in CLOCKS:
        checks = sum(count for (related, kind), count in arcs.items() if related == clock and kind.startswith(("setup", "hold")))
        outputs = sum(count for (related, kind), count in arcs.items() if related == clock and kind.endswith("_edge"))
        late = insertion.get((clock, "max_clock_tree_path"))
        early = insertion.get((clock, "min_clock_tree_path"))
        if not checks or not outputs or late is None or early is None:
            raise ViewError(f"{path}: {clock} has {checks} check arcs, {outputs} clock-to-output arcs and "
                            f"insertion delay {late} / {early}")
        summary.append(f"{clock} {checks} checks, {outputs} outputs, insertion {early:.1f} to {late:.1f} ps")
    voltage = header["nom_voltage"].group(1).strip()
    temperature = header["nom_temperature"].group(1).strip()
    return f"{voltage} V, {temperature} C; " + "; ".join(summary)


# Abstract

def read_lef_macro(path, macro):
    text = Path(path).read_text()
    match = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.M | re.S)
    if not match:
        raise ViewError(f"{path} has no complete MACRO {macro}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        use = re.search(r"USE (\w+)", pin.group(2))
        ports = []
        for port in re.finditer(r"PORT(.*?)END", pin.group(2), re.S):
            layer = None
            for line in port.group(1).splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    ports.append((layer, tuple(float(value) for value in words[1:5])))
        pins[pin.group(1)] = {"use": use.group(1) if use else "SIGNAL", "rects": ports}
    obstructions = {}
    block = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    if block:
        layer = None
        for line in block.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
                obstructions[layer] = []
            elif words[:1] == ["RECT"]:
                obstructions[layer].append(tuple(float(value) for value in words[1:5]))
    if not size:
        raise ViewError(f"{path}: {macro} has no SIZE")
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


def to_box(rect):
    return db.Box(*(round(value * 1000) for value in rect))


def check_abstract(path, die, plan, bump_files):
    size, pins, obstructions = read_lef_macro(path, TOP)
    if abs(size[0] - die.width()) > 1e-3 or abs(size[1] - die.height()) > 1e-3:
        raise ViewError(f"size {size} is not the die {die.width()} x {die.height()}")

    # Signal pins on their planned edge and layer
    planned = {pin["name"]: pin for pin in plan["pins"]}
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    if set(planned) != set(signals):
        raise ViewError(f"pins differ from the floorplan: {sorted(set(planned) ^ set(signals))[:5]}")
    edges = {"west": lambda r: r[0] == 0, "east": lambda r: abs(r[2] - size[0]) < 1e-3,
             "north": lambda r: abs(r[3] - size[1]) < 1e-3, "south": lambda r: r[1] == 0}
    for name, pin in signals.items():
        want = planned[name]
        if len(pin["rects"]) != 1:
            raise ViewError(f"pin {name} has {len(pin['rects'])} shapes")
        layer, rect = pin["rects"][0]
        center = ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
        along = center[1] - want["y"] if want["edge"] in ("west", "east") else center[0] - want["x"]
        if layer != want["layer"] or not edges[want["edge"]](rect) or abs(along) > 0.05:
            raise ViewError(f"pin {name} is {layer} {rect}, planned {want['layer']} on the {want['edge']} edge "
                            f"at {want['x']}, {want['y']}")

    # Supply pins under the bumps
    counts = []
    for net in SUPPLIES:
        if net not in pins or pins[net]["use"] not in ("POWER", "GROUND"):
            raise ViewError(f"no supply pin {net}")
        pads = []
        for line in Path(bump_files[net]).read_text().split("\n"):
            if line.strip():
                x, y, side, _ = (float(value) for value in line.split(","))
                # Put the pad's edges on the abstract's 1 nm grid, which the sums of decimals miss by a rounding step
                edges = (x - side / 2, y - side / 2, x + side / 2, y + side / 2)
                pads.append(db.DBox(*(round(value, 3) for value in edges)))
        rects = pins[net]["rects"]
        if len(rects) != len(pads) or any(layer != SUPPLY_LAYER for layer, _ in rects):
            raise ViewError(f"{net} has {len(rects)} pin shapes for {len(pads)} bumps")
        for _, rect in rects:
            if not any(db.DBox(*rect).inside(pad) for pad in pads):
                raise ViewError(f"{net} pin {rect} lies under no {net} bump")
        counts.append(f"{net} {len(rects)}")

    # Obstructions over every layer, opened only around the pins
    if tuple(sorted(obstructions, key=lambda layer: int(layer[1:]))) != OBSTRUCTED:
        raise ViewError(f"obstructions on {sorted(obstructions)}, not {' '.join(OBSTRUCTED)}")
    die_box = to_box((0, 0, size[0], size[1]))
    covered = []
    for layer, rects in obstructions.items():
        region = db.Region([to_box(rect) for rect in rects])
        pin_shapes = db.Region([to_box(rect) for pin in pins.values() for shape_layer, rect in pin["rects"]
                                if shape_layer == layer])
        if not (region & pin_shapes).is_empty():
            raise ViewError(f"the {layer} obstruction covers a pin")
        opened = db.Region(die_box) - region
        if not (opened - pin_shapes.sized(OPENING)).is_empty():
            raise ViewError(f"the {layer} obstruction leaves open more than {OPENING} nm around the pins")
        covered.append(f"{layer} {region.merged().area() / die_box.area():.2%}")
    return (f"{size[0]} x {size[1]} um, {len(signals)} signal pins as planned, supply pins {', '.join(counts)}, "
            f"obstructions {', '.join(covered)}")


# Layout

def check_layout(path, die, def_file, black_boxes, lyp, lefs):
    layout = db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        raise ViewError(f"top cells {tops}")
    top = layout.cell(TOP)
    if top.dbbox() != die:
        raise ViewError(f"box {top.dbbox()} is not the die {die}")
    allowed = kit_layers(lyp)
    used = sorted({(layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()})
    stray = [f"{layer}/{datatype}" for layer, datatype in used if (layer, datatype) not in allowed]
    if stray:
        raise ViewError(f"layers outside the kit: {', '.join(stray)}")
    _, placements = def_placements(def_file, re.compile(black_boxes))
    masters = sorted({master for master, *_ in placements.values()})
    sizes = lef_sizes(lefs, masters)
    found = []
    for master in masters:
        cell = layout.cell(master)
        if cell is None or not cell.is_empty():
            raise ViewError(f"{master} is {'missing' if cell is None else 'not empty'}")
        expected = set()
        for _, x, y, orient in (place for place in placements.values() if place[0] == master):
            turn = db.DCplxTrans(db.DTrans.from_s(ORIENTATIONS[orient]))
            box = turn * db.DBox(0, 0, *sizes[master])
            expected.add(placement_key(db.DCplxTrans(x - box.left, y - box.bottom) * turn))
        placed = {placement_key(instance.dcplx_trans) for instance in top.each_inst() if instance.cell.name == master}
        if placed != expected:
            raise ViewError(f"{master} placed at {len(placed)} places, the DEF has {len(expected)} others")
        found.append(f"{master} x{len(placed)}")
    return f"top {TOP} {top.dbbox()}, {len(used)} layers of the kit, empty black boxes {', '.join(found)}"


# Netlist and top

def netlist_ports(path):
    with open(path) as handle:
        head = handle.read(400000)
    match = re.search(rf"^module {TOP}\s*\((.*?)\);(.*?)^\s*(wire|[A-Za-z_]\w*\s+\\?\S+\s*\()", head, re.M | re.S)
    if not match:
        raise ViewError(f"{path} has no module {TOP} header")
    ports = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", match.group(2), re.M)
    if not ports:
        raise ViewError(f"{path}: module {TOP} declares no ports")
    return ports


def write_top(ports, path):
    names = [name for _, _, name in ports]
    lines = ["// Top that holds one block, for the view check", f"module views_top ({', '.join(names)});"]
    lines += [f"  {kind} {width + ' ' if width else ''}{name};" for kind, width, name in ports]
    lines.append(f"  {TOP} u_block (" + ", ".join(f".{name}({name})" for name in names) + ");")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def bit_names(ports):
    names = set()
    for _, width, name in ports:
        if width:
            high, low = (int(value) for value in width.strip("[]").split(":"))
            names |= {f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)}
        else:
            names.add(name)
    return names


def write_top_sdc(tool_sdc, source_common, port_clocks, path):
    """Clocks, uncertainty, drivers and loads of the block's own constraints, and a zero budget at each compared port."""
    keep = re.compile(r"^(create_clock|set_clock_uncertainty|set_case_analysis|set_load)\b")
    lines = ["# Top constraints for the view check"]
    lines += [line for line in Path(tool_sdc).read_text().splitlines() if keep.match(line)]
    lines += [line.strip() for line in Path(source_common).read_text().splitlines() if line.strip().startswith("set_driving_cell")]
    for port, (direction, clock) in port_clocks.items():
        command = "set_input_delay" if direction == "input" else "set_output_delay"
        lines.append(f"{command} 0 -clock [get_clocks {clock}] [get_ports {{{port}}}]")
    if not any(line.startswith("create_clock") for line in lines):
        raise ViewError(f"{tool_sdc} creates no clock")
    Path(path).write_text("\n".join(lines) + "\n")


def read_ports(path):
    if not Path(path).exists():
        raise ViewError(f"no port figures in {path}")
    with open(path) as handle:
        return {(row["port"], row["side"]): row for row in csv.DictReader(handle, delimiter="\t")}


def is_input(port):
    return port.startswith(("in_", "ring_in", "out_credit", "scan_in")) and port != "in_ready"


def model_slack(block, model, port, side):
    """Slack that the timing model gives at the block's own port budgets, taken from the flat timing."""
    block_slack, block_start, block_end = (float(block[key]) for key in ("slack", "port_arrival", "end_arrival"))
    model_slack, model_start, model_end = (float(model[key]) for key in ("slack", "port_arrival", "end_arrival"))
    if is_input(port):
        if side == "max":
            return model_start + model_slack - block_start
        return block_start - (model_start - model_slack)
    if side == "max":
        return block_end + block_slack - model_end
    return model_end - (block_end - block_slack)


def tool_step(results, label, command, log, env=None, done_marker=None):
    run_tool(results, label, command, log, env, done_marker)
    return "read without error"


def flat_environment(views, platform, corner, sdc, spef, out_tsv, label, ports=COMPARED_PORTS):
    macros = [platform / "lib" / "NLDM" / f"{name}.lib" for name in ("fakeram7_2048x39", "fakeram7_64x28")]
    return {
        "VIEWS_LABEL": label,
        "VIEWS_TOP": TOP,
        "VIEWS_LIBS": " ".join(str(path) for path in [*corner_libraries(platform, corner), *macros, views / f"pvt_sensor_{corner}.lib"]),
        "VIEWS_NETLIST": str(views / f"{TOP}.v"),
        "VIEWS_SPEF": str(spef),
        "VIEWS_SDC": str(sdc),
        "VIEWS_PORTS": " ".join(ports),
        "VIEWS_PORTS_OUT": str(out_tsv),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the final layout")
    parser.add_argument("--plan", required=True, help="floorplan.json of the layout")
    parser.add_argument("--bumps", nargs=3, required=True, help="bumps_VDD, bumps_VSS and bumps_VDDS files")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--black-boxes", required=True, help="black-box masters, as a regular expression")
    parser.add_argument("--sensor", nargs="+", required=True, help="the sensor views as the repository holds them")
    parser.add_argument("--sensor-packages", nargs="*", default=[], help="packages that the sensor model imports")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    views = Path(args.views)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    here = Path(__file__).resolve().parent
    platform = Path(args.platform)
    sta = [args.sta, "-no_init", "-exit", "-threads", args.threads, here / "views_sta.tcl"]
    results = Results()
    started = time.time()
    print(f"views check: {views}, layout {args.def_file} (md5 {digest(args.def_file)})", flush=True)
    die, _ = def_placements(args.def_file, re.compile(r"(?!)"))
    plan = json.loads(Path(args.plan).read_text())
    bump_files = {Path(path).stem.split("_", 1)[1]: path for path in args.bumps}

    # Every view in place, the sensor's as delivered
    def present():
        names = expected_views(args.sensor)
        missing = [name for name in names if not (views / name).is_file() or not (views / name).stat().st_size]
        if missing:
            raise ViewError(f"missing or empty: {', '.join(missing)}")
        changed = [path for path in args.sensor if not filecmp.cmp(path, views / Path(path).name, shallow=False)]
        if changed:
            raise ViewError(f"sensor views differ from the repository's: {', '.join(changed)}")
        return f"{len(names)} files, sensor views as delivered"
    results.step("views present", present)

    # Abstract and timing models by their contents
    lef = views / f"{TOP}.lef"
    try:
        lef_pins = {name for name, pin in read_lef_macro(lef, TOP)[1].items() if pin["use"] not in ("POWER", "GROUND")}
    except (ViewError, OSError):
        lef_pins = None
    results.step("abstract: size, pins, bumps and obstructions", check_abstract, lef, die, plan, bump_files)
    for corner in CORNERS:
        results.step(f"timing model {corner}: arcs and insertion delay", check_liberty, views / f"{TOP}_{corner}.lib",
                     corner, lef_pins)

    # Layout in KLayout
    kit_lefs = [platform / "lef" / f"{name}.lef" for name in ("fakeram7_2048x39", "fakeram7_64x28")]
    results.step("layout in KLayout", check_layout, views / f"{TOP}.gds", die, args.def_file, args.black_boxes,
                 platform / "KLayout" / "asap7.lyp", [*kit_lefs, views / "pvt_sensor.lef"])

    # Netlist ports against the abstract, and a top that holds one block
    top_netlist = out / "views_top.v"

    def netlist():
        ports = netlist_ports(views / f"{TOP}.v")
        write_top(ports, top_netlist)
        if lef_pins is None:
            raise ViewError("the abstract could not be read, so its pins were not held against the ports")
        if bit_names(ports) != lef_pins:
            raise ViewError(f"ports differ from the abstract's: {sorted(bit_names(ports) ^ lef_pins)[:5]}")
        return f"{len(bit_names(ports))} port bits as in the abstract, top written to {top_netlist}"
    results.step("netlist ports", netlist)

    # Flat timing of the netlist with each corner's parasitics
    flat_runs = [(corner, "func", views / "constraints" / f"{TOP}_func.sdc", corner) for corner in CORNERS]
    flat_runs.append(("slow", "shift", views / "constraints" / f"{TOP}_shift.sdc", "slow"))
    flat_runs += [("slow", mode, views / f"{TOP}_{mode}.sdc", "slow") for mode in MODES]
    for corner, mode, sdc, extraction in flat_runs:
        kind = "committed" if sdc.parent.name == "constraints" else "written"
        label = f"flat_{corner}_{mode}_{kind}"
        description = f"netlist with {extraction} parasitics and the {kind} {mode} constraints at {corner}"
        env = flat_environment(views, platform, corner, sdc, views / f"{TOP}_{extraction}.spef", out / f"{label}.tsv",
                               description, SHIFT_PORTS if mode == "shift" else COMPARED_PORTS)
        def flat(label=label, env=env, mode=mode):
            run_tool(results, label, sta, out / f"{label}.log", env, "views_sta: wrote")
            untimed = sorted({port for (port, side), row in read_ports(out / f"{label}.tsv").items() if row["slack"] == "none"})
            if untimed and mode == "func":
                raise ViewError(f"no path through {', '.join(untimed)}")
            if untimed:
                return f"read without error; untimed in this timer: {', '.join(untimed)}"
            return "read without error"
        results.step(f"timer: {description}", flat)

    # Each timing model in the top, with the block's clocks, drivers and loads
    for corner in CORNERS:
        def model(corner=corner, label=f"model_{corner}"):
            block = read_ports(out / f"flat_{corner}_func_committed.tsv")
            port_clocks = {port: ("input", block[(port, "max")]["start_clock"]) if is_input(port)
                           else ("output", block[(port, "max")]["end_clock"]) for port in COMPARED_PORTS}
            write_top_sdc(views / f"{TOP}_func.sdc", views / "constraints" / f"{TOP}_common.sdc", port_clocks,
                          out / f"{label}.sdc")
            env = {
                "VIEWS_LABEL": f"top with the {corner} timing model",
                "VIEWS_TOP": "views_top",
                "VIEWS_LIBS": f"{driver_library(platform, corner)} {views / f'{TOP}_{corner}.lib'}",
                "VIEWS_NETLIST": str(top_netlist),
                "VIEWS_SPEF": "",
                "VIEWS_SDC": str(out / f"{label}.sdc"),
                "VIEWS_PORTS": " ".join(COMPARED_PORTS),
                "VIEWS_PORTS_OUT": str(out / f"{label}.tsv"),
            }
            return tool_step(results, label, sta, out / f"{label}.log", env, "views_sta: wrote")
        results.step(f"timer: top with the {corner} timing model", model)

    # Abstracts and the slow model in the router, with every port of a top routed to the block
    def routed_top():
        if not (out / "model_slow.sdc").exists() or not top_netlist.exists():
            raise ViewError("no top netlist or constraints, since an earlier step failed")
        env = {
            "VIEWS_LABEL": "block and sensor abstracts, slow timing model, routed top",
            "VIEWS_PLATFORM": str(platform),
            "VIEWS_LEFS": f"{lef} {views / 'pvt_sensor.lef'}",
            "VIEWS_MACROS": f"{TOP} pvt_sensor",
            "VIEWS_LIBS": f"{driver_library(platform, 'slow')} {views / f'{TOP}_slow.lib'}",
            "VIEWS_NETLIST": str(top_netlist),
            "VIEWS_SDC": str(out / "model_slow.sdc"),
            "VIEWS_DIE": f"0 0 {die.width() + 192:.3f} {die.height() + 240:.3f}",
            "VIEWS_PLACE": "96 120",
            "VIEWS_DRC": str(out / "top_route.drc.rpt"),
        }
        output = run_tool(results, "top_route", [args.openroad, "-no_init", "-exit", "-threads", args.threads,
                          here / "views_openroad.tcl"], out / "top_route.log", env, "views_openroad: routed")
        routed = re.search(r"routed (\d+) nets to the block, (\d+) without wire, (\d+) routing markers", output)
        if int(routed.group(2)) or int(routed.group(3)):
            raise ViewError(routed.group(0))
        return "; ".join(re.findall(r"views_openroad: (macro .*)", output) + [routed.group(0)])
    results.step("router: abstracts, model and a routed top", routed_top)

    # The sensor's simulation model with the packages it imports
    lint = [args.verilator, "--lint-only", "-Wno-fatal", "--timescale", "1ns/1ps", "--top-module", "pvt_sensor",
            *args.sensor_packages, views / "pvt_sensor.sv"]
    results.step("sensor model in Verilator's lint", tool_step, results, "sensor_lint", lint, out / "sensor_lint.log")

    # Timing models against the flat timing of the same netlist and parasitics
    rows = []
    for corner in CORNERS:
        try:
            block = read_ports(out / f"flat_{corner}_func_committed.tsv")
            model = read_ports(out / f"model_{corner}.tsv")
        except ViewError as error:
            print(f"views check: no model comparison at {corner}: {error}")
            continue
        for port in COMPARED_PORTS:
            for side in ("max", "min"):
                flat = float(block[(port, side)]["slack"])
                lib = model_slack(block[(port, side)], model[(port, side)], port, side)
                arrivals = ("", "") if is_input(port) else (block[(port, side)]["end_arrival"], model[(port, side)]["end_arrival"])
                rows.append([corner, port, "setup" if side == "max" else "hold", f"{flat:.1f}", f"{lib:.1f}",
                             f"{lib - flat:+.1f}", *(f"{float(value):.1f}" if value else "" for value in arrivals)])
    if rows:
        with open(out / "model_against_flat.tsv", "w") as handle:
            handle.write("corner\tport\tcheck\tflat_slack\tmodel_slack\tdifference\tflat_arrival\tmodel_arrival\n")
            handle.writelines("\t".join(row) + "\n" for row in rows)
        print("views check: timing model at the block's port budgets against the flat timing (ps)")
        print(f"  {'corner':8} {'port':14} {'check':6} {'flat':>8} {'model':>8} {'diff':>7} {'flat at':>8} {'model at':>8}")
        for row in rows:
            print(f"  {row[0]:8} {row[1]:14} {row[2]:6} {row[3]:>8} {row[4]:>8} {row[5]:>7} {row[6]:>8} {row[7]:>8}")

    summary = {"layout": str(args.def_file), "layout_md5": digest(args.def_file), "passed": results.passed,
               "failed": results.failed, "warnings": results.warnings}
    (out / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(f"views check: {results.warnings} warnings, {time.time() - started:.0f} s")
    print(f"views check: {len(results.passed)} passed, {len(results.failed)} failed")
    sys.exit(1 if results.failed else 0)


if __name__ == "__main__":
    main()
