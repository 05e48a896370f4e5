#!/usr/bin/env python3
"""Scan input and scan enable paths of a flat netlist"""

import argparse
import collections
import fnmatch
import json
import re
import sys
from pathlib import Path

BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_(R|L|SL)$")
TIE = re.compile(r"^TIE(LO|HI)x\w+_ASAP7_75t_(R|L|SL)$")
CONSTANTS = {"1'b0": 0, "1'b1": 1}
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
DECLARATION = re.compile(r"^(input|output|inout)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)


class CannotRun(Exception):
    pass


def say(text):
    print(f"scan in paths: {text}", flush=True)


def name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_lef(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] in (pin, macro):
                if words[1] == macro:
                    macro = None
                pin = None
    return directions


class Netlist:
    def __init__(self, path, directions):
        self.masters = {}
        self.pins = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.ports = {}
        aliases = {}

        text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        modules = re.findall(r"^\s*module\s", text, re.M)
        if len(modules) != 1:
            raise CannotRun(f"{path} holds {len(modules)} modules, give a flat netlist")
        body = text.split(";", 1)[1].rsplit("endmodule", 1)[0]

        # Read ports, aliases and instances
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith(("wire ", "wire[", "reg ")):
                continue
            declared = DECLARATION.match(statement)
            if declared:
                direction, msb, lsb, names = declared.groups()
                for port in names.split(","):
                    port = name(port)
                    if msb is None:
                        self.ports[port] = direction
                    else:
                        low, high = sorted((int(msb), int(lsb)))
                        for bit in range(low, high + 1):
                            self.ports[f"{port}[{bit}]"] = direction
                continue
            if statement.startswith("assign "):
                left, _, right = statement[len("assign "):].partition("=")
                if "{" in statement or not right:
                    raise CannotRun(f"{path}: cannot read the statement {statement[:80]!r}")
                aliases[name(left)] = name(right)
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise CannotRun(f"{path}: cannot read the statement {statement[:80]!r}")
            master, inst = instance.group(1), name(instance.group(2))
            if master not in directions:
                raise CannotRun(f"{path}: cell {master} of {inst} is in no LEF file given")
            self.masters[inst] = master
            connections = {}
            for pin, nets in CONNECTION.findall(instance.group(3)):
                nets = [name(net) for net in nets.strip().strip("{}").split(",") if net.strip()]
                if pin in directions[master] or not nets:
                    connections[pin] = nets
                    continue

                # Split a bus pin into its bits, most significant first
                bits = sorted((int(bit.group(1)) for bit in (re.fullmatch(re.escape(pin) + r"\[(\d+)\]", known)
                                                              for known in directions[master]) if bit), reverse=True)
                if len(bits) != len(nets):
                    raise CannotRun(f"{path}: {inst} ({master}) connects {len(nets)} nets to the bus {pin}")
                for bit, net in zip(bits, nets):
                    connections[f"{pin}[{bit}]"] = [net]
            self.pins[inst] = connections

        # Join assigned nets to their source
        def resolve(net):
            seen = set()
            while net in aliases and net not in seen:
                seen.add(net)
                net = aliases[net]
            return net

        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[resolve(port)] = ("port", port)
            elif direction == "output":
                self.loads[resolve(port)].append(("port", port))
        for inst, connections in self.pins.items():
            master = self.masters[inst]
            for pin in connections:
                direction = directions[master].get(pin)
                if direction is None:
                    raise CannotRun(f"{path}: {inst} ({master}) has no pin {pin} in the LEF files")
                connections[pin] = [resolve(net) for net in connections[pin]]
                for net in connections[pin]:
                    if direction == "OUTPUT":
                        self.drivers[net] = (inst, pin)
                    elif direction == "INPUT":
                        self.loads[net].append((inst, pin))

    def net(self, inst, pin):
        nets = self.pins[inst].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def forward(self, net):
        """Leaf loads of a net past buffers and inverters: (kind, inst or port, pin, stages, inversions)"""
        leaves = []
        pending = [(net, 0, 0)]
        seen = set()
        while pending:
            net, stages, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in self.loads.get(net, []):
                if inst == "port":
                    leaves.append(("port", pin, None, stages, inversions))
                    continue
                master = self.masters[inst]
                repeater = BUFFER.match(master) or INVERTER.match(master)
                if repeater and pin == "A":
                    following = self.net(inst, "Y")
                    if following is not None:
                        pending.append((following, stages + 1, inversions + bool(INVERTER.match(master))))
                    continue
                leaves.append(("pin", inst, pin, stages, inversions))
        return leaves

    def source(self, net):
        """Driver of a net behind buffers and inverters: (kind, what, stages, inversions)"""
        stages = inversions = 0
        seen = set()
        while True:
            if net in CONSTANTS:
                return "constant", CONSTANTS[net] ^ (inversions % 2), stages, inversions
            if net in seen or net not in self.drivers:
                return "undriven", net, stages, inversions
            seen.add(net)
            inst, pin = self.drivers[net]
            if inst == "port":
                return "port", pin, stages, inversions
            master = self.masters[inst]
            tie = TIE.match(master)
            if tie:
                return "constant", (tie.group(1) == "HI") ^ (inversions % 2), stages, inversions
            if BUFFER.match(master) or INVERTER.match(master):
                inversions += bool(INVERTER.match(master))
                stages += 1
                net = self.net(inst, "A")
                if net is None:
                    return "undriven", f"{inst}/A", stages, inversions
                continue
            return "cell", f"{inst}/{pin} ({master})", stages, inversions


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with every cell's pin directions")
    parser.add_argument("--chains", type=Path, help="scan chains of the layout, to name each port's first flip-flop")
    parser.add_argument("--spare", default="spare_*", help="name pattern of the spare flip-flops")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    args = parser.parse_args()

    say(f"reading {args.netlist}")
    netlist = Netlist(args.netlist, read_lef(args.lef))
    flops = sorted(inst for inst, master in netlist.masters.items() if SCAN_FLOP.match(master))
    spares = {inst for inst in flops if fnmatch.fnmatchcase(inst, args.spare)}
    scan_ins = sorted((port for port in netlist.ports if port.startswith(f"{args.scan_in}[")),
                      key=lambda port: int(port[len(args.scan_in) + 1:-1]))
    say(f"{len(netlist.masters)} instances, {len(flops)} scan flip-flops ({len(spares)} named {args.spare}), "
        f"{len(scan_ins)} {args.scan_in} ports")
    if not flops or not scan_ins or args.scan_enable not in netlist.ports:
        raise CannotRun(f"no scan flip-flops, no {args.scan_in} ports or no {args.scan_enable} port")
    problems = []

    # Name each chain's first flip-flop
    first_flops = {}
    if args.chains:
        chains = json.loads(args.chains.read_text())["chains"]
        first_flops = {chain["index"]: (chain["flops"][0] if chain["flops"] else None) for chain in chains}
        say(f"{args.chains}: {len(chains)} chains, {sum(1 for flop in first_flops.values() if flop is None)} empty")
        if len(chains) != len(scan_ins):
            problems.append(f"{len(chains)} chains against {len(scan_ins)} {args.scan_in} ports")

    # Follow each scan input to its leaf pins
    empty = 0
    for port in scan_ins:
        index = int(port[len(args.scan_in) + 1:-1])
        leaves = netlist.forward(port)
        inputs = [leaf for leaf in leaves
                  if leaf[0] == "pin" and leaf[2] == "SI" and SCAN_FLOP.match(netlist.masters[leaf[1]])]
        outputs = [leaf for leaf in leaves if leaf[0] == "port" and leaf[1].startswith(f"{args.scan_out}[")]
        for leaf in leaves:
            if leaf in inputs or leaf in outputs:
                continue
            if leaf[0] == "port":
                problems.append(f"{port} reaches the port {leaf[1]}")
            else:
                master = netlist.masters[leaf[1]]
                problems.append(f"{port} reaches {leaf[1]}/{leaf[2]} ({master}), which is no scan input")
        for leaf in inputs:
            say(f"{port} reaches {leaf[1]}/SI through {plural(leaf[3], 'stage')}, {leaf[4]} inverting")
        for leaf in outputs:
            say(f"{port} reaches the port {leaf[1]} through {plural(leaf[3], 'stage')}, {leaf[4]} inverting")
        if outputs:
            if inputs:
                problems.append(f"{port} reaches both scan flip-flops and {outputs[0][1]}")
            elif index in first_flops and first_flops[index] is not None:
                problems.append(f"{port} passes straight to {outputs[0][1]}, but chain {index} is not empty")
            else:
                empty += 1
        elif not inputs:
            problems.append(f"{port} reaches no scan flip-flop and no {args.scan_out} port")
        if index in first_flops and first_flops[index] is not None:
            reached = sorted(leaf[1] for leaf in inputs)
            if reached != [first_flops[index]]:
                problems.append(f"{port} reaches {', '.join(reached) or 'no SI'}, not chain {index}'s first flip-flop "
                                f"{first_flops[index]}")
    say(f"{len(scan_ins) - empty} {args.scan_in} ports reach scan flip-flop SI pins alone, "
        f"{empty} pass straight to a {args.scan_out} port (empty chains)")

    # Trace every scan enable back to its source
    enabled = tied = 0
    deepest = inverted_paths = 0
    for flop in flops:
        net = netlist.net(flop, "SE")
        kind, what, stages, inversions = netlist.source(net) if net else ("undriven", "no net", 0, 0)
        if kind == "port" and what == args.scan_enable and inversions % 2 == 0:
            enabled += 1
            deepest = max(deepest, stages)
            inverted_paths += inversions > 0
        elif kind == "port" and what == args.scan_enable:
            problems.append(f"the SE of {flop} is {args.scan_enable} inverted, through {inversions} inverters")
        elif kind == "constant" and what == 0 and flop in spares:
            tied += 1
            si = netlist.net(flop, "SI")
            if not si or netlist.source(si)[:2] != ("constant", 0):
                problems.append(f"the spare {flop} has its SE tied low but not its SI")
        elif kind == "constant" and what == 0:
            problems.append(f"the SE of {flop} is tied low, and it is no spare flip-flop")
        elif kind == "constant":
            problems.append(f"the SE of {flop} is tied high")
        else:
            problems.append(f"the SE of {flop} comes from {kind} {what}, not from {args.scan_enable}")
    say(f"SE pins: {enabled} driven by {args.scan_enable} through up to {deepest} stages "
        f"({inverted_paths} of them through inverter pairs), {tied} spare flip-flops with SE and SI tied low")
    untied = len(spares) - tied
    if untied:
        say(f"{plural(untied, 'flip-flop')} named {args.spare} not tied, counted with the others")

    # List where else the scan enable goes
    others = collections.Counter()
    for kind, inst, pin, stages, inversions in netlist.forward(args.scan_enable):
        if kind == "port":
            others[f"port {inst}"] += 1
        elif not (pin == "SE" and SCAN_FLOP.match(netlist.masters[inst])):
            base = re.sub(r"_ASAP7_75t_\w+$", "", netlist.masters[inst])
            others[f"{base}/{pin}{' inverted' if inversions % 2 else ''}"] += 1
    for where, count in sorted(others.items()):
        say(f"{args.scan_enable} also reaches {count} x {where}")

    for problem in problems:
        say(problem)
    if problems:
        say(f"FAIL {plural(len(problems), 'problem')}, first: {problems[0]}")
        return 1
    passing = f" or, on {plural(empty, 'empty chain')}, its {args.scan_out} port" if empty else ""
    say(f"PASS every {args.scan_in} port reaches scan flip-flop SI pins alone{passing}, the SE pins of "
        f"{plural(len(flops) - tied, 'flip-flop')} come from {args.scan_enable} uninverted, {tied} spares tied low")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CannotRun, OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        say(f"FAIL cannot run: {error}")
        sys.exit(1)
