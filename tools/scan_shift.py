#!/usr/bin/env python3
"""Scan shift simulation of the final netlist"""

import argparse
import fnmatch
import json
import math
import os
import re
import subprocess
import sys
import threading
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 18
FLAVORS = ("R", "L", "SL")
CELL_MODELS = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
)
MACRO_MODELS = ("tb/models/fakeram7_2048x39.sv", "tb/models/fakeram7_64x28.sv", "tb/models/pvt_sensor.sv")
BENCH = "tests/scan/scan_shift_tb.sv"

REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF([HL])x\d+_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)")


class CannotRun(Exception):
    pass


def say(message):
    print(f"scan shift: {message}", flush=True)


def plain(name):
    return name.strip().lstrip("\\").strip()


def read_model_outputs(paths):
    """Output pins of every cell model, by module name."""
    outputs = {}
    for path in paths:
        text = path.read_text()
        for module, body in re.findall(r"^\s*module\s+(\w+)\b(.*?)^\s*endmodule", text, re.S | re.M):
            names = set()
            for declaration in re.findall(r"\boutput\b(.*?)(?=\binput\b|\boutput\b|\binout\b|;)", body, re.S):
                declaration = re.sub(r"\b(reg|wire|logic)\b|\[[^\]]*\]|\)", " ", declaration)
                names.update(word for word in re.split(r"[\s,]+", declaration) if word)
            outputs[module] = names
    return outputs


class Netlist:
    def __init__(self, path, outputs):
        text = path.read_text()
        header = re.search(r"^\s*module\s+(\w+)\s*\((.*?)\);", text, re.S | re.M)
        if not header:
            raise CannotRun(f"{path} has no module header")
        self.top = header.group(1)
        self.wires = set(plain(name) for name in re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;", text, re.M))
        self.ports = {}
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in re.split(r"\s*,\s*", names.strip()):
                self.ports[plain(name)] = (direction, width)
        if text.count("endmodule") != 1:
            raise CannotRun(f"{path} is not one flat module")
        if re.search(r"^\s*assign\b", text, re.M):
            raise CannotRun(f"{path} holds assign statements, which the chain trace does not follow")

        self.master = {}
        self.pins = {}
        self.loads = {}
        self.driver = {}
        body = text[header.end():text.rindex("endmodule")]
        unknown = set()
        for master, name, connections in INSTANCE.findall(body):
            if master in ("input", "output", "wire", "module"):
                continue
            name = plain(name)
            self.master[name] = master
            pins = {pin: plain(net) for pin, net in CONNECTION.findall(connections)}
            self.pins[name] = pins
            if master not in outputs:
                unknown.add(master)
                continue
            for pin, net in pins.items():
                if not net or net.startswith("{") or "'" in net:
                    continue
                if pin in outputs[master]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        if unknown:
            raise CannotRun(f"no model for {sorted(unknown)[:5]}")
        self.clashes = sorted(name for name in self.master if name in self.wires)

    def input_of(self, instance):
        pins = self.pins[instance]
        for pin in ("A", "CLK"):
            if pin in pins:
                return pins[pin]
        return None

    def output_of(self, instance):
        pins = self.pins[instance]
        for pin in ("Y", "GCLK"):
            if pin in pins:
                return pins[pin]
        return None

    def clock_inversions(self, instance):
        """Inversions between a clock port and the flip-flop, or None where the clock comes from logic."""
        net = self.pins[instance].get("CLK")
        inversions = 0
        for _ in range(256):
            if net in self.ports and self.ports[net][0] == "input":
                return inversions
            source = self.driver.get(net)
            if source is None:
                return None
            master = self.master[source[0]]
            if not (REPEATER.match(master) or CLOCK_GATE.match(master)):
                return None
            inversions += bool(INVERTER.match(master))
            net = self.input_of(source[0])
        return None

    def trace(self, index):
        """The scan flip-flops from scan_in[index] to scan_out[index], and the inverters between them."""
        net = f"scan_in[{index}]"
        end = f"scan_out[{index}]"
        flops = []
        inverters = 0
        for _ in range(len(self.master) + 1):
            pending = [(net, 0)]
            reached = []
            ends = None
            while pending:
                current, parity = pending.pop()
                if current == end:
                    ends = parity
                for instance, pin in self.loads.get(current, []):
                    master = self.master[instance]
                    if REPEATER.match(master) and pin == "A":
                        pending.append((self.output_of(instance), parity + bool(INVERTER.match(master))))
                    elif SCAN_FLOP.match(master) and pin == "SI":
                        reached.append((instance, parity))
            if ends is not None and not reached:
                return flops, inverters + ends, None
            if len(reached) != 1 or ends is not None:
                where = flops[-1] if flops else f"scan_in[{index}]"
                problem = "reaches no scan input" if not reached else f"reaches {len(reached)} scan inputs" + (" and the port" if ends is not None else "")
                return flops, inverters, f"after {where} the chain {problem}"
            instance, parity = reached[0]
            if instance in flops:
                return flops, inverters, f"the chain loops at {instance}"
            flops.append(instance)
            inverters += parity
            net = self.pins[instance].get("QN")
            if net is None:
                return flops, inverters, f"{instance} drives nothing"
        return flops, inverters, "the chain does not end"


def latency_of(edges):
    """Rising edges from driving scan_in, just after an edge, to the first sample of scan_out, just before one."""
    time = 0.2
    for falling in edges:
        step = 0.5 if falling else 0.0
        time = math.floor(time - step) + 1 + step
    return math.floor(time)


def prepare_models(out):
    """The kit's cell models, which exist for RVT only, and renamed copies for the other flavours."""
    source = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    out.mkdir(parents=True, exist_ok=True)
    models = []
    for name in CELL_MODELS:
        path = source / name
        if not path.is_file():
            raise CannotRun(f"no cell model {path}")
        models.append(path)

        # Rename the cells and leave out the primitives, which the original already defines
        text = re.sub(r"^primitive\b.*?^endprimitive\b", "", path.read_text(), flags=re.S | re.M)
        for flavor in FLAVORS[1:]:
            copy = out / f"{path.stem}_{flavor}.v"
            copy.write_text(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavor}"))
            models.append(copy)
    return models


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, default=ROOT / "build/layout/final.v")
    parser.add_argument("--chains", type=Path, default=ROOT / "build/layout/scan_chains.json")
    parser.add_argument("--out", type=Path, default=ROOT / "build/checks/scan")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--simulator", default=os.environ.get("SIM", "poppy"))
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the simulation")
    parser.add_argument("--spare", help="name pattern (fnmatch) of spare flip-flops, which are on no chain")
    args = parser.parse_args()
    args.out = args.out.resolve()

    failures = []

    # Read the stitched chains
    for path in (args.netlist, args.chains, ROOT / BENCH):
        if not path.is_file():
            raise CannotRun(f"{path} is missing")
    say(f"chains from {args.chains}")
    report = json.loads(args.chains.read_text())
    chains = report.get("chains")
    if not isinstance(chains, list) or not isinstance(report.get("inverting"), bool):
        raise CannotRun(f"{args.chains} has no chain list or no inverting flag")
    if len(chains) != CHAINS or [chain.get("index") for chain in chains] != list(range(CHAINS)):
        failures.append(f"{len(chains)} chains listed, {CHAINS} expected in index order")
    for chain in chains:
        if chain.get("length") != len(chain.get("flops", [])):
            failures.append(f"chain {chain.get('index')} gives length {chain.get('length')} for {len(chain.get('flops', []))} flip-flops")

    # Prepare the cell models and read the netlist
    args.out.mkdir(parents=True, exist_ok=True)
    say(f"cell models into {args.out / 'cells'}")
    models = prepare_models(args.out / "cells")
    outputs = read_model_outputs(models + [ROOT / path for path in MACRO_MODELS])
    say(f"reading {args.netlist}")
    netlist = Netlist(args.netlist, outputs)
    say(f"{netlist.top}: {len(netlist.master)} instances, {len(netlist.wires)} wires")
    width = netlist.ports.get("scan_in", (None, None))[1]
    if width != f"[{CHAINS - 1}:0]" or netlist.ports.get("scan_out", (None, None))[1] != width:
        failures.append(f"scan ports are {width}, expected [{CHAINS - 1}:0]")

    # Trace each chain and hold it to the list
    latencies = []
    inverts = []
    for chain in chains[:CHAINS]:
        index = chain["index"]
        listed = [plain(name) for name in chain["flops"]]
        traced, inverters, problem = netlist.trace(index)
        if problem:
            failures.append(f"chain {index}: {problem}")
        if traced != listed:
            first = next((i for i, pair in enumerate(zip(traced, listed)) if pair[0] != pair[1]), min(len(traced), len(listed)))
            failures.append(f"chain {index}: traced {len(traced)} flip-flops, listed {len(listed)}, first difference at position {first}")
        missing = [name for name in listed if name not in netlist.master]
        if missing:
            raise CannotRun(f"chain {index}: {len(missing)} listed flip-flops are not in the netlist, such as {missing[0]}")
        edges = []
        for name in listed:
            flop = SCAN_FLOP.match(netlist.master[name])
            inversions = netlist.clock_inversions(name)
            if flop is None or inversions is None:
                raise CannotRun(f"chain {index}: {name} is not a scan flip-flop on a clock port")
            edges.append((flop.group(1) == "L") != (inversions % 2 == 1))
        traced_parity = (len(traced) + inverters) % 2
        expected_parity = len(listed) % 2 if report["inverting"] else 0
        if not problem and traced_parity != expected_parity:
            failures.append(f"chain {index}: {len(traced)} stages and {inverters} inverters invert {traced_parity}, list says {expected_parity}")
        latencies.append(latency_of(edges))
        inverts.append(expected_parity)
        say(f"chain {index:2d} on {chain.get('clock', '?'):8s} {len(listed):5d} flip-flops, {sum(edges)} on the falling edge, "
            f"traced {len(traced)}, output inverted {expected_parity}")

    # Count the scan flip-flops left off the chains
    listed_all = {plain(name) for chain in chains for name in chain.get("flops", [])}
    left_out = sorted(name for name, master in netlist.master.items() if SCAN_FLOP.match(master) and name not in listed_all)
    if args.spare:
        spares = [name for name in left_out if fnmatch.fnmatchcase(name, args.spare)]
        left_out = [name for name in left_out if name not in spares]
        say(f"{len(spares)} spare flip-flops ({args.spare}) are on no chain by design and are left out of this count")
        if not spares:
            raise CannotRun(f"no spare flip-flop matches {args.spare}")
    if left_out:
        failures.append(f"{len(left_out)} scan flip-flops are on no listed chain, such as {left_out[0]}")
    say(f"{len(listed_all)} flip-flops listed on chains, {len(left_out)} scan flip-flops left out")

    # Copy the netlist, renaming instances that share a wire's name
    netlist_copy = args.out / "netlist.v"
    text = args.netlist.read_text()
    if netlist.clashes:
        say(f"note: {len(netlist.clashes)} instances share a wire's name, such as {netlist.clashes[0]}; renamed in the copy")
        for name in netlist.clashes:
            text = re.sub(rf"^(\s*\w+\s+){re.escape(name)}(\s*\()", rf"\g<1>{name}_instance\2", text, flags=re.M)
    netlist_copy.write_text(text)

    # Simulate all chains at once
    file_list = args.out / "files.f"
    lines = ["--timescale 1ns/1ps", "-nospecify"]
    lines += [f"-v {path}" for path in models]
    lines += [str(ROOT / "rtl/galax_harq_pkg.sv"), str(ROOT / "tb/galax_harq_tb_pkg.sv")]
    lines += [str(ROOT / path) for path in MACRO_MODELS]
    lines += [str(netlist_copy), str(ROOT / BENCH)]
    file_list.write_text("\n".join(lines) + "\n")
    plusargs = [f"+latency{i}={latency}" for i, latency in enumerate(latencies)]
    plusargs += [f"+invert{i}={invert}" for i, invert in enumerate(inverts)]
    command = [args.simulator, "sim", "-f", str(file_list), "--top", "scan_shift_tb", "--threads", str(args.threads), "--seed", "1"] + plusargs
    (args.out / "sim.cmd").write_text(" ".join(command) + "\n")
    say(f"simulating, log in {args.out / 'sim.log'}")
    passed = False
    summary = None
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=args.out)
    except OSError as error:
        raise CannotRun(f"cannot start {args.simulator}: {error}")

    # End the simulation from a timer, because a hung run prints nothing that the loop below could wait for
    watchdog = threading.Timer(args.timeout, process.kill)
    watchdog.daemon = True
    watchdog.start()
    with open(args.out / "sim.log", "w") as log:
        for line in process.stdout:
            log.write(line)
            if line.startswith(("scan:", "SCAN")) or re.search(r"\b(error|fatal)\b", line, re.I):
                print(line.rstrip(), flush=True)
            if line.startswith("SCAN PASS"):
                passed = True
            if line.startswith(("SCAN PASS", "SCAN FAIL")):
                summary = line.strip()
    code = process.wait()
    timed_out = not watchdog.is_alive()
    watchdog.cancel()
    if timed_out:
        raise CannotRun(f"the simulation ran past {args.timeout} s")
    if summary is None:
        raise CannotRun(f"the simulation ended with exit code {code} and no result line; see {args.out / 'sim.log'}")
    if code != 0 or not passed:
        failures.append(f"simulation: {summary}, exit code {code}")

    for failure in failures:
        say(f"FAIL {failure}")
    if failures:
        say(f"{len(failures)} failed")
        return 1
    say(f"PASS {CHAINS} chains of {min(len(c['flops']) for c in chains)} to {max(len(c['flops']) for c in chains)} flip-flops shift as stitched")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CannotRun, OSError, ValueError, KeyError) as error:
        say(f"ERROR {error}")
        sys.exit(2)
