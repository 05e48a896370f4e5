#!/usr/bin/env python3
"""Four-state reset check of the RTL and the routed netlist.

Each case holds one reset, or all three together, low for the specification's
minimum of 100 ns with every clock at its period, and the bench judges the
control outputs at every rising edge of their own clock from the fourth edge
after the reset ports fall. Ingress stays idle; after a core reset the decoder
returns its eight credits, after a ring reset two frames pass.

A domain that the case does not reset starts from the simulator's random
two-state start (--two-state=random:SEED on its part) with its synchronizer
held out of reset, so it runs from an arbitrary 0/1 state; the domains that
are reset start from X, as at power-up. On the netlist the parts are the cells
that hold state, placed by the clock port that clocks them; on the RTL they
are module instances, placed by the clocks they see (see rtl_setup).

The netlist is simulated with the kit's cell models read in place, without
specify blocks, its LVT and SLVT cells renamed onto the RVT models in a copy
under the output folder. --cut-reset INSTANCE simulates a copy in which one
flip-flop no longer sees its reset, as a bad input that must fail.
"""

import argparse
import fnmatch
import gzip
import json
import os
import re
import subprocess
import sys
import threading
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import CELL_MODELS, MACRO_MODELS, Netlist, read_model_outputs  # noqa: E402  the netlist reader of the scan shift check

BENCH = "tests/xcheck/reset_xcheck_tb.sv"
TOP = "reset_xcheck_tb"
DUT = f"{TOP}.dut"
PLATFORM = "platforms/asap7"
CLOCK_GATE_MODEL = f"{PLATFORM}/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
# Combinational cell functions for the reset trace of --cut-reset; SEQ is left out
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE")

# Domain, clock port, reset port, as the bench numbers them
DOMAINS = (("core", "clk", "rst_n"), ("ring", "clk_ring", "rst_ring_n"), ("sensor", "clk_sns", "rst_sns_n"))
DOMAIN_OF_CLOCK = {clock: name for name, clock, _ in DOMAINS}
CASES = {"all": {"core", "ring", "sensor"}, "core": {"core"}, "ring": {"ring"}, "sensor": {"sensor"}}
CASE_RESETS = {"all": "rst_n + rst_ring_n + rst_sns_n", "core": "rst_n", "ring": "rst_ring_n", "sensor": "rst_sns_n"}

REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_R$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_R$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_R$")
FLAVOR = re.compile(r"^(\s*\w+_ASAP7_75t_)(L|SL)(\s)", re.M)
KEYWORDS = {"assert", "assume", "cover", "property", "module", "function", "task", "if", "for", "while", "case",
            "return", "else", "begin", "end", "always", "always_ff", "always_comb", "initial", "assign"}
NESTED = r"(?:[^()]|\((?:[^()]|\([^()]*\))*\))*"
INSTANCE_TEXT = re.compile(rf"\b(\w+)\s*(?:#\s*\({NESTED}\)\s*)?(\w+)\s*\(({NESTED})\)\s*;", re.S)


class CannotRun(Exception):
    pass


def say(message):
    print(f"reset xcheck: {message}", flush=True)


def flow_home():
    return Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))


def modules_of(path):
    return set(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)


def file_list(root, design_path):
    """The RTL and the bench's macro models, each model in place of an RTL module of its name."""
    if not design_path.is_file():
        raise CannotRun(f"{design_path} is missing")
    design = json.loads(design_path.read_text())
    rtl = [root / name for name in design["files"]]
    bench = [root / name for name in design["bench"]["files"] if "tb/models/" in name or name.endswith("_pkg.sv")]
    for path in rtl + bench + [root / BENCH]:
        if not path.is_file():
            raise CannotRun(f"{path} is missing")
    modeled = set().union(*(modules_of(path) for path in bench))
    replaced = [path for path in rtl if modules_of(path) and modules_of(path) <= modeled]
    for path in replaced:
        say(f"{path.relative_to(root)} is replaced by the bench's model")
    return design, [path for path in rtl if path not in replaced] + bench + [root / BENCH]


def f_escape(word):
    """A word for a -f file, whose reader takes $ and backslashes as its own."""
    return word.replace("\\", "\\\\").replace("$", "\\$")


def sv_name(name):
    """A hierarchical name part, escaped where it is no plain identifier."""
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


# ---------------------------------------------------------------- RTL parts

def rtl_modules(design, root):
    """Module bodies of the design files, without comments, and the integer localparams they declare."""
    modules, constants = {}, {}
    for name in design["files"]:
        text = strip_comments((root / name).read_text())
        for constant, value in re.findall(r"\blocalparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text):
            constants[constant] = int(value)
        for match in re.finditer(r"^\s*module\s+(\w+)\b(.*?)^\s*endmodule\b", text, re.S | re.M):
            modules[match.group(1)] = match.group(2)
    return modules, constants


def instances_in(body, constants):
    """Instances in a module body: module, paths below it (generate loops unrolled) and connections by port."""
    loops = []
    for header in re.finditer(r"\bfor\s*\(\s*genvar\s+(\w+)\s*=\s*0\s*;\s*\1\s*<\s*(\w+)\s*;[^)]*\)\s*begin\s*:\s*(\w+)", body):
        depth = 1
        for word in re.finditer(r"\b(begin|end)\b", body[header.end():]):
            depth += 1 if word.group(1) == "begin" else -1
            if depth == 0:
                bound = int(header.group(2)) if header.group(2).isdigit() else constants.get(header.group(2))
                loops.append((header.end(), header.end() + word.start(), header.group(3), bound))
                break
    found = []
    for match in INSTANCE_TEXT.finditer(body):
        module, name, connections = match.groups()
        if module in KEYWORDS or name in KEYWORDS:
            continue
        ports = {port: signal.strip() for port, signal in re.findall(rf"\.(\w+)\s*\(({NESTED})\)", connections)}
        loop = next((loop for loop in loops if loop[0] <= match.start() < loop[1]), None)
        if loop and loop[3] is None:
            raise CannotRun(f"cannot read the bound of generate loop {loop[2]}, which holds {name}")
        paths = [f"{loop[2]}[{i}].{name}" for i in range(loop[3])] if loop else [name]
        found.append((module, paths, ports))
    return found


def rtl_setup(design, root):
    """The two-state parts of each case and the synchronizer outputs that the bench holds.

    A module instance that sees one clock belongs to that clock's domain. One that sees several is opened:
    its sub-instances are placed the same way, and its own registers stay in four states whenever the case
    resets one of its clocks, so a register of a running domain that shares such an instance starts from X
    instead of a random value, which can only add unknowns."""
    modules, constants = rtl_modules(design, root)
    top = design["top"]
    if top not in modules:
        raise CannotRun(f"no file of design.json holds module {top}")
    reset_sync, sync_cell = modules.get("reset_sync", ""), modules.get("sync_cell", "")
    if not re.search(r"\bsync_cell\b[^;]*\bu_sync\s*\(", reset_sync, re.S) or not re.search(r"\bq\s*<=", sync_cell):
        raise CannotRun("reset_sync no longer holds sync_cell u_sync with its register q")

    # Walk the hierarchy with each instance's clock ports mapped onto the top's clocks
    leaves, mixed = [], []

    def walk(module, clocks, prefix):
        for child, paths, ports in instances_in(modules[module], constants):
            child_clocks = {port: clocks[signal] for port, signal in ports.items() if signal in clocks}
            domains = {DOMAIN_OF_CLOCK[clock] for clock in child_clocks.values()}
            for path in paths:
                full = f"{prefix}{path}"
                if len(domains) <= 1:
                    resets = sorted(port for port, signal in ports.items() if signal in ("rst_n", "rst_ring_n", "rst_sns_n"))
                    leaves.append({"path": full, "module": child, "domains": domains,
                                   "reset_port": [ports[port] for port in resets]})
                    continue
                if child not in modules:
                    raise CannotRun(f"{full} sees clocks {sorted(domains)} but its module {child} is no design module")
                own = set()
                for clock in re.findall(r"\balways\w*\s*@\s*\(\s*(?:posedge|negedge)\s+(\w+)", modules[child]):
                    if clock not in child_clocks:
                        raise CannotRun(f"cannot tell the domain of clock {clock} in {full}")
                    own.add(DOMAIN_OF_CLOCK[child_clocks[clock]])
                mixed.append({"path": full, "module": child, "domains": domains, "own": own})
                walk(child, child_clocks, f"{full}.")

    walk(top, {clock: clock for _, clock, _ in DOMAINS}, "")

    hooks = {}
    for domain, clock, port in DOMAINS:
        found = [item for item in leaves if item["module"] == "reset_sync" and item["reset_port"] == [port]]
        if len(found) != 1 or found[0]["domains"] != {domain}:
            raise CannotRun(f"expected one reset_sync on {port} and {clock}, found {[item['path'] for item in found]}")
        hooks[domain] = (f"dut.{found[0]['path']}.u_sync.q", "1'b1")

    cases = {}
    for case, reset in CASES.items():
        running = {name for name, _, _ in DOMAINS} - reset
        two_state = [item["path"] for item in leaves if item["domains"] and item["domains"] <= running]
        # A mixed instance wholly in running domains is one two-state part
        for item in mixed:
            if item["domains"] <= running and not any(item["path"].startswith(f"{other['path']}.") for other in mixed
                                                      if other["domains"] <= running):
                two_state = [path for path in two_state if not path.startswith(f"{item['path']}.")] + [item["path"]]
        notes = [f"{item['path']} ({'+'.join(sorted(item['own'] & running))})" for item in mixed
                 if not item["domains"] <= running and item["own"] & running
                 and not any(item["path"].startswith(f"{other['path']}.") for other in mixed if other["domains"] <= running)]
        cases[case] = {"two_state": sorted(two_state), "mixed": notes}
    stateless = [item["path"] for item in leaves if not item["domains"]]
    return leaves + mixed, hooks, cases, stateless


# ------------------------------------------------------------ netlist parts

def cell_models():
    source = flow_home() / PLATFORM / "verilog/stdcell"
    paths = [source / name for name in CELL_MODELS]
    for path in paths:
        if not path.is_file():
            raise CannotRun(f"no cell model {path}")
    return paths


def parse_function(text):
    """A Liberty function as a closure over a dict of pin values, each 0, 1 or None for unknown."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            inner = primary()
            node = ("not", inner)
        elif token == "(":
            node = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def expression():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = expression()
    if position != len(tokens):
        raise ValueError(f"cannot read function {text!r}")

    def evaluate(node, values):
        kind = node[0]
        if kind == "const":
            return node[1]
        if kind == "pin":
            return values.get(node[1])
        if kind == "not":
            value = evaluate(node[1], values)
            return None if value is None else 1 - value
        left, right = evaluate(node[1], values), evaluate(node[2], values)
        if kind == "and":
            return 0 if 0 in (left, right) else (1 if left == right == 1 else None)
        if kind == "or":
            return 1 if 1 in (left, right) else (0 if left == right == 0 else None)
        return None if None in (left, right) else left ^ right

    return lambda values: evaluate(tree, values)


def read_functions():
    """Output functions of the kit's combinational RVT cells, by cell and pin."""
    folder = flow_home() / PLATFORM / "lib/NLDM"
    functions = {}
    for group in LIBERTY_GROUPS:
        found = sorted(folder.glob(f"asap7sc7p5t_{group}_RVT_TT_nldm_*.lib*"))
        if not found:
            raise CannotRun(f"no Liberty file for {group} in {folder}")
        opener = gzip.open if found[0].suffix == ".gz" else open
        with opener(found[0], "rt") as handle:
            cell = pin = None
            for line in handle:
                if (match := re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)):
                    cell, pin = match.group(1), None
                elif (match := re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)):
                    pin = match.group(1)
                elif cell and pin and (match := re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)):
                    functions.setdefault(cell, {})[pin] = parse_function(match.group(1))
    return functions


class NetlistCopy:
    """The routed netlist with its cells renamed onto the kit's RVT models, its domains and its reset trees."""

    def __init__(self, source, out, models):
        if not source.is_file():
            raise CannotRun(f"netlist {source} is missing")
        self.source = source
        self.text = FLAVOR.sub(r"\g<1>R\3", source.read_text())
        out.mkdir(parents=True, exist_ok=True)
        self.path = out / "netlist.v"
        self.path.write_text(self.text)
        outputs = read_model_outputs(models + [ROOT / path for path in MACRO_MODELS])
        self.netlist = Netlist(self.path, outputs)
        if self.netlist.clashes:
            raise CannotRun(f"{len(self.netlist.clashes)} instances share a wire's name, such as {self.netlist.clashes[0]}")
        self.functions = None

    def clock_port(self, instance):
        pins = self.netlist.pins[instance]
        net = pins.get("CLK", pins.get("clk"))
        for _ in range(256):
            if net in self.netlist.ports and self.netlist.ports[net][0] == "input":
                return net
            source = self.netlist.driver.get(net)
            if source is None:
                return None
            master = self.netlist.master[source[0]]
            if not (REPEATER.match(master) or CLOCK_GATE.match(master)):
                return None
            net = self.netlist.input_of(source[0])
        return None

    def domains(self, spare=None):
        """Every cell that holds state (flip-flops, clock gates, macros), by the domain of its clock port. Spare
        flip-flops, whose clock is tied off, are counted apart."""
        by_domain = {name: [] for name, _, _ in DOMAINS}
        self.spares = []
        for instance, pins in self.netlist.pins.items():
            if "CLK" not in pins and "clk" not in pins:
                continue
            if spare and fnmatch.fnmatchcase(instance, spare):
                self.spares.append(instance)
                continue
            port = self.clock_port(instance)
            if port not in DOMAIN_OF_CLOCK:
                raise CannotRun(f"{instance} ({self.netlist.master[instance]}) is clocked from no clock port")
            by_domain[DOMAIN_OF_CLOCK[port]].append(instance)
        return by_domain

    def combinational(self, instance):
        return self.netlist.master[instance] in self.functions

    def evaluate(self, fixed):
        """Known values of nets from fixed nets through the combinational cells, X everywhere else."""
        if self.functions is None:
            self.functions = read_functions()
        netlist = self.netlist
        values = dict(fixed)
        pending = list(fixed)

        # Cells without inputs, such as tie cells, drive their constants
        for instance, master in netlist.master.items():
            if master in self.functions and all(pin in self.functions[master] for pin in netlist.pins[instance]):
                for output, function in self.functions[master].items():
                    target = netlist.pins[instance].get(output)
                    if target is not None and target not in values and function({}) is not None:
                        values[target] = function({})
                        pending.append(target)
        while pending:
            net = pending.pop()
            for instance, _ in netlist.loads.get(net, []):
                master = netlist.master[instance]
                if master not in self.functions:
                    continue
                pins = netlist.pins[instance]
                inputs = {name: values.get(value, self.constant(value)) for name, value in pins.items() if name not in self.functions[master]}
                for output, function in self.functions[master].items():
                    target = pins.get(output)
                    if target is None or target in values:
                        continue
                    result = function(inputs)
                    if result is not None:
                        values[target] = result
                        pending.append(target)
        return values

    @staticmethod
    def constant(net):
        match = re.fullmatch(r"1'b([01])", net or "")
        return int(match.group(1)) if match else None

    def synchronizer(self, instance_path):
        """The two flip-flops of a reset synchronizer and the value of the output flip-flop's QN out of reset."""
        flops = {}
        for stage in ("capture", "q"):
            pattern = re.compile(rf"^{re.escape(instance_path)}\.u_sync\.{stage}(\$\w+)?$")
            found = [name for name in self.netlist.master if pattern.match(name)]
            if len(found) != 1 or not SCAN_FLOP.match(self.netlist.master[found[0]]):
                raise CannotRun(f"expected one scan flip-flop {instance_path}.u_sync.{stage}, found {found}")
            flops[stage] = found[0]
        return flops

    def idle_value(self, flops, reset_port):
        """QN of the synchronizer's output flip-flop once the reset port has been high for two edges."""
        fixed = {"scan_mode": 0, "scan_en": 0, reset_port: 1}
        for stage in ("capture", "q"):
            values = self.evaluate(fixed)
            pins = self.netlist.pins[flops[stage]]
            if values.get(pins["SE"]) != 0 or values.get(pins["D"]) is None:
                raise CannotRun(f"cannot follow {reset_port} into {flops[stage]}")
            fixed[pins["QN"]] = 1 - values[pins["D"]]
        return fixed[self.netlist.pins[flops["q"]]["QN"]]

    def reset_tree(self, qn_net, idle, reset_port):
        """Nets that, in functional mode, are a function of the synchronized reset alone, with their value out of reset."""
        base = {"scan_mode": 0, "scan_en": 0, reset_port: 1}
        out_of_reset = self.evaluate({**base, qn_net: idle})
        in_reset = self.evaluate({**base, qn_net: 1 - idle})
        return {net: value for net, value in out_of_reset.items()
                if net in in_reset and in_reset[net] != value and net not in base}

    def cut(self, flop, tree, path):
        """Write a copy in which this flip-flop alone no longer sees its reset.

        The combinational cells between a reset-tree net and the flip-flop's D are copied for it, each reset-tree
        input of a copy is tied to its value out of reset, and D is moved onto the copies, so that every other
        flip-flop keeps its reset. Returns the tied pins and the number of cells copied."""
        netlist = self.netlist
        if flop not in netlist.master:
            raise CannotRun(f"--cut-reset: no instance {flop} in {self.source}")
        if "D" not in netlist.pins[flop]:
            raise CannotRun(f"--cut-reset: {flop} ({netlist.master[flop]}) has no D input")

        # Cells of the D cone that lie on a path from a reset-tree net
        sys.setrecursionlimit(max(sys.getrecursionlimit(), 20000))
        on_path = {}

        def reaches_reset(cell):
            if cell in on_path:
                return on_path[cell]
            on_path[cell] = False
            found = False
            for pin, net in netlist.pins[cell].items():
                if pin in self.functions[netlist.master[cell]]:
                    continue
                source = netlist.driver.get(net)
                if net in tree:
                    found = True
                elif source is not None and self.combinational(source[0]) and reaches_reset(source[0]):
                    found = True
            on_path[cell] = found
            return found

        d_net = netlist.pins[flop]["D"]
        copies, ties = {}, []
        if d_net in tree:
            ties.append((flop, "D", d_net, tree[d_net]))
            new_d = f"1'b{tree[d_net]}"
        else:
            source = netlist.driver.get(d_net)
            if source is None or not self.combinational(source[0]) or not reaches_reset(source[0]):
                raise CannotRun(f"--cut-reset: no reset net of its domain enters the D cone of {flop}")
            for cell in sorted(cell for cell, found in on_path.items() if found):
                copies[cell] = f"xcheck_cut_{len(copies)}"
            new_d = f"{copies[source[0]]}_{source[1]}"

        # Write the copies with their own output nets, and move D onto them
        lines, wires = [], []
        for cell, name in copies.items():
            master = netlist.master[cell]
            connections = []
            for pin, net in netlist.pins[cell].items():
                if pin in self.functions[master]:
                    wires.append(f"{name}_{pin}")
                    connections.append(f".{pin}({name}_{pin})")
                    continue
                source = netlist.driver.get(net)
                if net in tree:
                    ties.append((cell, pin, net, tree[net]))
                    connections.append(f".{pin}(1'b{tree[net]})")
                elif source is not None and source[0] in copies:
                    connections.append(f".{pin}({copies[source[0]]}_{source[1]})")
                else:
                    connections.append(f".{pin}({sv_name(net)})")
            lines.append(f" {master} {name} ({', '.join(connections)});")
        pattern = re.compile(rf"(^\s*\w+\s+{re.escape(sv_name(flop).strip())}\s*\((?:[^;])*?\.D\s*\()\s*{re.escape(sv_name(d_net).strip())}\s*(\))",
                             re.M | re.S)
        text, count = pattern.subn(lambda match: f"{match.group(1)}{new_d}{match.group(2)}", self.text, count=1)
        if count != 1:
            raise CannotRun(f"--cut-reset: cannot find pin D of {flop} in the copy")
        end = text.rindex("endmodule")
        added = "".join(f" wire {wire};\n" for wire in wires) + "\n".join(lines) + "\n"
        path.write_text(text[:end] + " // --cut-reset " + flop + "\n" + added + text[end:])
        self.path = path
        return ties, len(copies)


def netlist_setup(args, models, rtl_paths):
    """The netlist copy, the two-state parts of each case and the synchronizer nets that the bench holds."""
    out = args.out / "netlist"
    say(f"netlist {args.netlist}")
    copy = NetlistCopy(args.netlist, out, models)
    netlist = copy.netlist
    say(f"{netlist.top}: {len(netlist.master)} instances, cells renamed onto the kit's RVT models in {copy.path}")
    if netlist.top != "galax_harq":
        raise CannotRun(f"the netlist's top is {netlist.top}")
    for port in ("scan_en", "scan_mode", "rst_n", "rst_ring_n", "rst_sns_n"):
        if netlist.ports.get(port, ("",))[0] != "input":
            raise CannotRun(f"the netlist has no input {port}")
    by_domain = copy.domains(args.spare)
    if args.spare:
        if not copy.spares:
            raise CannotRun(f"no clocked cell matches the spare pattern {args.spare}")
        say(f"{len(copy.spares)} spare flip-flops ({args.spare}) have their clock tied off and join no domain")
    say("state-holding cells by clock: " + ", ".join(f"{name} {len(cells)}" for name, cells in by_domain.items()))

    hooks, sync = {}, {}
    for domain, _, port in DOMAINS:
        flops = copy.synchronizer(rtl_paths[domain])
        idle = copy.idle_value(flops, port)
        qn = netlist.pins[flops["q"]]["QN"]
        hooks[domain] = (f"dut.{sv_name(qn)}", f"1'b{idle}")
        sync[domain] = (flops, qn, idle)
        say(f"{domain} synchronizer {flops['q']}, QN net {qn} is {idle} out of reset")

    if args.cut_reset:
        flop = args.cut_reset
        domain = next((name for name, cells in by_domain.items() if flop in cells), None)
        if domain is None:
            raise CannotRun(f"--cut-reset: {flop} is no state-holding cell of the netlist")
        flops, qn, idle = sync[domain]
        port = next(port for name, _, port in DOMAINS if name == domain)
        tree = copy.reset_tree(qn, idle, port)
        ties, copied = copy.cut(flop, tree, out / "netlist_cut.v")
        for cell, pin, net, value in ties:
            say(f"CUT {flop}: pin {pin} of {'its copy of ' if cell != flop else ''}{cell} ({netlist.master[cell]}) "
                f"tied to 1'b{value}, was {domain} reset net {net}")
        say(f"CUT {flop}: {copied} cells of its D cone copied for it alone; every other flip-flop keeps its reset")
        say(f"cut copy in {copy.path}")

    cases = {}
    for case, reset in CASES.items():
        running = [name for name, _, _ in DOMAINS if name not in reset]
        cases[case] = {"two_state": [cell for name in running for cell in by_domain[name]], "mixed": []}
    return copy, hooks, cases


# ------------------------------------------------------------------ runs

def write_hooks(path, hooks, netlist):
    lines = ["// Written by tools/reset_xcheck.py: the synchronizer outputs that the bench holds out of reset",
             "// in the domains that a case does not reset, and their value out of reset"]
    for domain, (name, value) in hooks.items():
        lines.append(f"`define XCHECK_SYNC_{domain.upper()} {name}")
        lines.append(f"`define XCHECK_SYNC_{domain.upper()}_IDLE {value}")
    if netlist:
        lines.append("`define XCHECK_NETLIST")
    path.write_text("\n".join(lines) + "\n")


def run(args, design, case, seed, files, scopes):
    """One simulation; returns (result, detail) with result PASS, FAIL or ERROR."""
    out = args.out / design / f"{case}-seed{seed}"
    out.mkdir(parents=True, exist_ok=True)
    lines = ["--timescale 1ns/1ps"] + files + [f"+incdir+{args.out / design}", f"-D XCHECK_HOOKS"]
    if scopes:
        lines += [f"--two-state=random:{seed}", "--two-state-no-assert"]
        lines += [f"--two-state-scope {f_escape(f'{DUT}.{path}')}" for path in scopes]
    (out / "files.f").write_text("\n".join(lines) + "\n")
    command = [args.simulator, "sim", "-f", str(out / "files.f"), "--top", TOP, "--seed", str(seed),
               "--threads", str(args.threads), f"+seed={seed}", f"+case={case}"]
    (out / "sim.cmd").write_text(" ".join(command) + "\n")
    say(f"{design} {case} seed {seed}: simulating, {len(scopes)} two-state instances, log in {out / 'sim.log'}")

    # The simulator starts more threads than --threads asks for while it builds, so hold it to as many CPUs
    cpus = sorted(os.sched_getaffinity(0))[:max(1, args.threads)] if hasattr(os, "sched_getaffinity") else None
    summary = None
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=out,
                                   preexec_fn=(lambda: os.sched_setaffinity(0, cpus)) if cpus else None)
    except OSError as error:
        return "ERROR", f"cannot start {args.simulator}: {error}"

    # End the simulation from a timer, because a hung run prints nothing that the loop below could wait for
    watchdog = threading.Timer(args.timeout, process.kill)
    watchdog.daemon = True
    watchdog.start()
    with open(out / "sim.log", "w") as log:
        for line in process.stdout:
            log.write(line)
            if line.startswith(("xcheck:", "XCHECK", "BENCH")) or re.search(r"\b(error|assert\w*|fatal)\b", line, re.I):
                print(f"  {line.rstrip()}", flush=True)
            if line.startswith(("XCHECK PASS", "XCHECK FAIL")):
                summary = line.strip()
    code = process.wait()
    timed_out = not watchdog.is_alive()
    watchdog.cancel()
    if timed_out:
        return "ERROR", f"the simulation ran past {args.timeout} s"
    if summary is None:
        return "ERROR", f"exit code {code} and no result line; see {out / 'sim.log'}"
    if code != 0 or not summary.startswith("XCHECK PASS"):
        return "FAIL", f"{summary}, exit code {code}"
    return "PASS", summary


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--root", type=Path, default=ROOT, help="project tree whose design.json, RTL and models are simulated")
    parser.add_argument("--design", type=Path, default=None,
                        help="design description, default design.json under the root; its paths count from the root")
    parser.add_argument("--netlist", type=Path, default=ROOT / "build/layout/final.v", help="routed netlist, read as it stands")
    parser.add_argument("--designs", nargs="+", choices=("rtl", "netlist"), default=["rtl", "netlist"])
    parser.add_argument("--cases", nargs="+", choices=tuple(CASES), default=list(CASES))
    parser.add_argument("--out", type=Path, default=None, help="default build/checks/xcheck, or build/checks/xcheck-cut with --cut-reset")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--simulator", default=os.environ.get("SIM", "poppy"))
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each simulation")
    parser.add_argument("--spare", help="name pattern (fnmatch) of spare flip-flops, whose clock is tied off")
    parser.add_argument("--cut-reset", metavar="INSTANCE",
                        help="bad input: simulate a copy of the netlist in which this flip-flop's reset is tied off (netlist only; "
                             "the check should fail)")
    args = parser.parse_args()
    args.root = args.root.resolve()
    args.netlist = args.netlist.resolve()
    if args.out is None:
        args.out = ROOT / ("build/checks/xcheck-cut" if args.cut_reset else "build/checks/xcheck")
    args.out = args.out.resolve()
    if args.cut_reset:
        args.designs = ["netlist"]
        args.cut_reset = args.cut_reset.lstrip("\\").strip()

    design_path = args.root / (args.design or "design.json")
    say(f"design from {design_path}")
    design, rtl_files = file_list(args.root, design_path)
    instances, rtl_hooks, rtl_cases, stateless = rtl_setup(design, args.root)
    rtl_paths = {domain: name.split(".")[1] for domain, (name, _) in rtl_hooks.items()}
    args.out.mkdir(parents=True, exist_ok=True)
    results = []
    setups = {}

    if "rtl" in args.designs:
        (args.out / "rtl").mkdir(parents=True, exist_ok=True)
        write_hooks(args.out / "rtl/xcheck_hooks.svh", rtl_hooks, False)
        clock_gate = flow_home() / CLOCK_GATE_MODEL
        setups["rtl"] = ([f"-v {clock_gate}"] + [str(path) for path in rtl_files], rtl_cases)
        say(f"RTL: {len(rtl_files)} files, {len(instances)} instances below the top, {len(stateless)} of them without a clock")
        for case in args.cases:
            if rtl_cases[case]["mixed"]:
                say(f"RTL {case}: registers of running domains that start from X, in instances shared with a reset domain: "
                    f"{', '.join(rtl_cases[case]['mixed'])}")

    if "netlist" in args.designs:
        try:
            models = cell_models()
            copy, net_hooks, net_cases = netlist_setup(args, models, rtl_paths)
            write_hooks(args.out / "netlist/xcheck_hooks.svh", net_hooks, True)
            files = ["-nospecify"] + [f"-v {path}" for path in models]
            files += [str(args.root / "rtl/galax_harq_pkg.sv"), str(args.root / "tb/galax_harq_tb_pkg.sv")]
            files += [str(args.root / path) for path in MACRO_MODELS] + [str(copy.path), str(args.root / BENCH)]
            setups["netlist"] = (files, net_cases)
        except CannotRun as error:
            say(f"ERROR netlist: {error}")
            results += [("netlist", case, seed, "ERROR", str(error)) for case in args.cases for seed in args.seeds]

    for design_name, (files, cases) in setups.items():
        for case in args.cases:
            for seed in args.seeds:
                result, detail = run(args, design_name, case, seed, files, cases[case]["two_state"])
                results.append((design_name, case, seed, result, detail))

    # Table of the matrix
    results.sort(key=lambda row: (("rtl", "netlist").index(row[0]), list(CASES).index(row[1]), row[2]))
    say("results")
    print(f"  {'design':8s} {'case':7s} {'resets held 100 ns':31s} {'seed':>4s}  result", flush=True)
    for design_name, case, seed, result, detail in results:
        print(f"  {design_name:8s} {case:7s} {CASE_RESETS[case]:31s} {seed:4d}  {result}" + ("" if result == "PASS" else f"  {detail}"), flush=True)
    (args.out / "results.json").write_text(json.dumps(
        [{"design": d, "case": c, "seed": s, "result": r, "detail": t} for d, c, s, r, t in results], indent=1) + "\n")

    failed = [row for row in results if row[3] == "FAIL"]
    errors = [row for row in results if row[3] == "ERROR"]
    if args.cut_reset:
        say(f"bad input: the cut copy of {args.netlist}, with the reset of {args.cut_reset} tied off")
    if errors:
        say(f"ERROR {len(errors)} of {len(results)} runs could not run, {len(failed)} failed")
        return 2
    if failed:
        say(f"FAIL {len(failed)} of {len(results)} runs left a control output unknown")
        return 1
    say(f"PASS no control output unknown after reset in {len(results)} runs")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CannotRun, OSError, ValueError, KeyError) as error:
        say(f"ERROR {error}")
        sys.exit(2)
