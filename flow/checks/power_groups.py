#!/usr/bin/env python3
"""Power by group of a sign-off run"""

import argparse
import json
import re
import shlex
import sys
import tomllib
from pathlib import Path

NAME = "power groups"
STANDARD_CELL = re.compile(r".+_ASAP7_75t_[A-Z]+$")
SRAM_GATES = (r"g_bank\[\d+\]\.u_bank\.u_gate\.u_cell", r"u_table\.u_gate\.u_cell", r"memory_clock_")
ADD_UP_MW = 0.05
FIGURES = ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
           "pad_power_mw")
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
LOG_MESSAGE = re.compile(r"^\[(INFO|WARNING) [A-Z]+-\d+\] ")


class CannotRun(Exception):
    pass


def read_table(path):
    try:
        with open(path, "rb") as file:
            power = tomllib.load(file)["power"]
    except (OSError, tomllib.TOMLDecodeError, KeyError) as error:
        raise CannotRun(f"cannot read the [power] table of {path}: {error}")
    loads = power.get("macro_mw")
    if not isinstance(loads, dict) or not loads:
        raise CannotRun(f"{path} gives no macro_mw in its [power] table")
    return power, {kind: float(value) for kind, value in loads.items()}


def read_groups(path):
    sequential, clock = set(), set()
    messages = 0
    finished = False
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split(" ", 2)
        if fields[0] == "GROUP" and len(fields) == 3 and fields[1] in ("sequential", "clock"):
            (sequential if fields[1] == "sequential" else clock).add(fields[2])
        elif fields[0] == "CLOCK" and len(line.split()) == 4:
            continue
        elif line == "SCRIPT FINISHED":
            finished = True
        elif LOG_MESSAGE.match(line):
            messages += 1
        else:
            raise CannotRun(f"{path}:{number}: unparsed line: {line[:100]}")
    if not finished:
        raise CannotRun(f"{path} does not end in SCRIPT FINISHED")
    if not sequential or not clock:
        raise CannotRun(f"{path} lists no sequential or no clock instance")
    return sequential, clock, messages


def read_instances(path):
    instances = {}
    try:
        file = open(path)
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    with file:
        header = file.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise CannotRun(f"{path}: header {header}, expected {HEADER}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                watts = [float(value) for value in fields[2:]]
            except ValueError:
                raise CannotRun(f"{path}:{number}: unparsed line: {line.rstrip()[:100]}")
            internal, switching, leakage, total = watts
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                raise CannotRun(f"{path}:{number}: the parts of {fields[0]} do not add up to its total")
            if fields[0] in instances:
                raise CannotRun(f"{path}:{number}: {fields[0]} is listed twice")
            instances[fields[0]] = (fields[1], internal * 1e3, switching * 1e3, leakage * 1e3, total * 1e3)
    if not instances:
        raise CannotRun(f"{path} lists no instance")
    return instances


class Run:
    def __init__(self, folder, loads, gate_patterns):
        self.folder = Path(folder)
        report_path = self.folder / "report.json"
        try:
            figures = json.loads(report_path.read_text())["figures"]
        except (OSError, ValueError, KeyError) as error:
            raise CannotRun(f"cannot read the figures of {report_path}: {error}")
        missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
        if missing:
            raise CannotRun(f"{report_path} has no {', '.join(missing)}")
        self.figures = figures
        self.workload_ns = figures.get("workload_ns")

        sequential, clock, self.messages = read_groups(self.folder / "power" / "clocks.log")
        self.instances = read_instances(self.folder / "power" / "instances.tsv")
        absent = sorted((sequential | clock) - self.instances.keys())
        if absent:
            raise CannotRun(f"clocks.log groups {len(absent)} instances that instances.tsv lacks, such as {absent[0]}")

        # Sort every instance into sign-off's groups: macro first, then clock network, then register
        self.group_of = {}
        self.count = {kind: 0 for kind in loads}
        sums = {group: [0.0] * 4 for group in ("macro", "clock", "registers", "logic")}
        for name, (cell, *power) in self.instances.items():
            if cell in loads:
                group = "macro"
                self.count[cell] += 1
            elif not STANDARD_CELL.match(cell):
                raise CannotRun(f"{name} is a {cell}, neither a standard cell nor a macro of the power table")
            elif name in clock:
                group = "clock"
            elif name in sequential:
                group = "registers"
            else:
                group = "logic"
            self.group_of[name] = group
            sums[group] = [total + part for total, part in zip(sums[group], power)]
        unplaced = [kind for kind, count in self.count.items() if not count]
        if unplaced:
            raise CannotRun(f"no instance of {', '.join(unplaced)} from the power table in instances.tsv")
        self.sums = sums
        self.fixed = {kind: self.count[kind] * mw for kind, mw in loads.items()}

        # SRAM gates and their buffers, among the standard cells
        self.gates = sorted(name for name, group in self.group_of.items()
                            if group != "macro" and any(pattern.match(name) for pattern in gate_patterns))
        self.gates_mw = sum(self.instances[name][4] for name in self.gates)

    def rows(self, loads):
        figures = self.figures
        rows = []
        for kind, mw in loads.items():
            rows.append((f"fixed load {kind} ({self.count[kind]} x {mw:g} mW)", self.fixed[kind]))
        fixed = sum(self.fixed.values())
        macro = self.sums["macro"]
        standard = figures["clock_power_mw"] + figures["sequential_power_mw"] + figures["combinational_power_mw"]
        rows += [
            ("fixed loads", fixed),
            ("macro leakage", macro[2]),
            ("macro clock pin energy", macro[0]),
            ("macro switching", macro[1]),
            ("macros with fixed loads", fixed + macro[3]),
            ("clock network", figures["clock_power_mw"]),
            ("registers", figures["sequential_power_mw"]),
            ("combinational logic", figures["combinational_power_mw"]),
            ("standard cells", standard),
            ("pads", figures["pad_power_mw"]),
            ("sum of the groups", fixed + macro[3] + standard + figures["pad_power_mw"]),
            ("power_mw", figures["power_mw"]),
        ]
        return rows

    def consistency(self, label):
        """Pairs of (what, figures, from instances) that must agree within ADD_UP_MW"""
        figures = self.figures
        fixed = sum(self.fixed.values())
        return [
            (f"{label}groups add up to power_mw", figures["power_mw"],
             fixed + self.sums["macro"][3] + figures["clock_power_mw"] + figures["sequential_power_mw"]
             + figures["combinational_power_mw"] + figures["pad_power_mw"]),
            (f"{label}macro_power_mw is the fixed loads and the macros' own", figures["macro_power_mw"],
             fixed + self.sums["macro"][3]),
            (f"{label}clock network from clocks.log", figures["clock_power_mw"], self.sums["clock"][3]),
            (f"{label}registers from clocks.log", figures["sequential_power_mw"], self.sums["registers"][3]),
            (f"{label}combinational logic from clocks.log", figures["combinational_power_mw"], self.sums["logic"][3]),
        ]

    def standard_mw(self):
        figures = self.figures
        return figures["clock_power_mw"] + figures["sequential_power_mw"] + figures["combinational_power_mw"]


def signed(value):
    return f"{round(value, 3) + 0.0:+.3f}"


def top(run, count):
    ranked = sorted(run.instances.items(), key=lambda item: (-item[1][4], item[0]))
    return ranked[:count]


def report(args, loads, power, run, base):
    lines = []
    say = lines.append
    say(f"run: {run.folder}")
    if base:
        say(f"base: {base.folder}")
    say(f"power table: {args.table}, workload {power.get('workload', '?')} "
        f"from {power.get('from_ns', '?')} to {power.get('to_ns', '?')}"
        + (f", {run.workload_ns:g} ns counted" if isinstance(run.workload_ns, (int, float)) else ""))
    for subject in (run, base):
        if subject and subject.messages:
            say(f"{subject.folder}/power/clocks.log: {subject.messages} tool messages passed over")
    say("")

    # Groups
    if base:
        say(f"{'group':<52}{'base mW':>12}{'run mW':>12}{'difference':>12}")
        for (label, value), (_, base_value) in zip(run.rows(loads), base.rows(loads)):
            say(f"{label:<52}{base_value:>12.3f}{value:>12.3f}{signed(value - base_value):>12}")
    else:
        say(f"{'group':<52}{'mW':>12}")
        for label, value in run.rows(loads):
            say(f"{label:<52}{value:>12.3f}")
    say("")
    say("The fixed loads are the power table's macro_mw times the instances of each macro. The macro groups are")
    say("the macro instances' columns in power/instances.tsv: the clock pin energy is their internal power, which")
    say("the timer takes from the Liberty pin energies at the annotated toggle rates and of which the clk pin's")
    say("energy an edge is nearly all. The standard-cell groups are report.json's figures.")
    say("")

    # Heaviest instances
    say(f"top {args.top} instances by total power (mW, fixed loads not included)")
    if base:
        say(f"{'instance':<44}{'cell':<24}{'group':<11}{'internal':>10}{'switching':>10}{'leakage':>10}"
            f"{'total':>10}{'base':>10}")
    else:
        say(f"{'instance':<44}{'cell':<24}{'group':<11}{'internal':>10}{'switching':>10}{'leakage':>10}{'total':>10}")
    for name, (cell, internal, switching, leakage, total) in top(run, args.top):
        line = (f"{name:<44}{cell:<24}{run.group_of[name]:<11}{internal:>10.4f}{switching:>10.4f}{leakage:>10.4f}"
                f"{total:>10.4f}")
        if base:
            line += f"{base.instances[name][4]:>10.4f}" if name in base.instances else f"{'-':>10}"
        say(line)
    say("")
    return lines


def judge(args, run, base):
    results = []

    # Figures that must add up, on each run
    for label, subject in (("", run), ("base: ", base)):
        if subject is None:
            continue
        for what, figure, summed in subject.consistency(label):
            difference = summed - figure
            results.append((abs(difference) <= ADD_UP_MW, what,
                            f"{figure:.3f} mW reported, {summed:.3f} mW summed, difference {signed(difference)}, "
                            f"at most {ADD_UP_MW}"))

    if args.check:
        results.append((run.figures["power_mw"] <= args.max_total, "total",
                        f"power_mw {run.figures['power_mw']:.3f} mW, at most {args.max_total:g}"))

        # The base's SRAM clock buffers go and the new gates and buffers come, so only the rest is held to the base
        standard = run.standard_mw()
        limit = base.standard_mw() + run.gates_mw - base.gates_mw
        results.append((standard <= limit + 1e-9, "standard cells",
                        f"{standard:.3f} mW, at most {limit:.3f}: the base's {base.standard_mw():.3f} "
                        f"+ SRAM gates and buffers {run.gates_mw:.3f} ({len(run.gates)} instances) "
                        f"- the base's {base.gates_mw:.3f} ({len(base.gates)} instances)"))
    return results


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by group, in mW")
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("--table", default="signoff/galax_harq.modes.toml",
                        help="sign-off configuration file that holds the [power] table with macro_mw")
    parser.add_argument("--base", help="sign-off run folder to set beside the run")
    parser.add_argument("--top", type=int, default=20, help="instances to list")
    parser.add_argument("--check", action="store_true", help="hold the run to --max-total and to the base")
    parser.add_argument("--max-total", type=float, default=118.0, help="power_mw limit in mW")
    parser.add_argument("--gate", action="append", metavar="REGEX",
                        help="SRAM gate or buffer name, matched from the start of the name; replaces the defaults")
    parser.add_argument("--out", help="also write the report here, headed by its source and command")
    args = parser.parse_args()

    try:
        if args.check and not args.base:
            raise CannotRun("--check needs --base")
        gate_patterns = [re.compile(pattern) for pattern in (args.gate or SRAM_GATES)]
        power, loads = read_table(args.table)
        print(f"{NAME}: reading {args.run}" + (f" and {args.base}" if args.base else ""), flush=True)
        run = Run(args.run, loads, gate_patterns)
        base = Run(args.base, loads, gate_patterns) if args.base else None
    except CannotRun as error:
        print(f"{NAME}: FAIL cannot run: {error}")
        return 2

    lines = report(args, loads, power, run, base)
    results = judge(args, run, base)
    for passed, what, text in results:
        lines.append(f"{NAME}: {'PASS' if passed else 'FAIL'} {what}: {text}")
    if args.check:
        gates = ", ".join(run.gates[:4]) + (", ..." if len(run.gates) > 4 else "")
        lines.append(f"{NAME}: SRAM gates and buffers of the run: {gates or 'none'}")
    failed = [what for passed, what, _ in results if not passed]
    if failed:
        lines.append(f"{NAME}: FAIL {len(failed)} of {len(results)} checks ({'; '.join(failed)})")
    else:
        lines.append(f"{NAME}: PASS {len(results)} of {len(results)} checks")
    print("\n".join(lines))

    if args.out:
        command = shlex.join(["python3", "flow/checks/power_groups.py"] + sys.argv[1:])
        head = [f"Generated by flow/checks/power_groups.py from the sign-off run {args.run}.",
                f"Command: {command}", ""]
        Path(args.out).write_text("\n".join(head + lines) + "\n")
        print(f"{NAME}: wrote {args.out}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
