#!/usr/bin/env python3
"""Reference and eqcheck job for the netlist against the RTL."""

import argparse
import collections
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

TOP = "galax_harq"
CLOCKS = ["clk", "clk_ring", "clk_sns"]
HELD_INPUTS = {"scan_en": 0, "scan_mode": 0}
X_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}
WALL_SECONDS = 3600
SCAN_OUTPUT = "scan_out"


def libraries():
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lib" / "NLDM"
    files = []
    for vt in ("LVT", "RVT", "SLVT"):
        files += [
            platform / f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib",
            platform / f"asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz",
            platform / f"asap7sc7p5t_SIMPLE_{vt}_SS_nldm_211120.lib.gz",
            platform / f"asap7sc7p5t_AO_{vt}_SS_nldm_211120.lib.gz",
            platform / f"asap7sc7p5t_OA_{vt}_SS_nldm_211120.lib.gz",
        ]
    files += [platform / "fakeram7_2048x39.lib", platform / "fakeram7_64x28.lib"]
    files.append(Path("views/pvt_sensor_slow.lib").resolve())
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        sys.exit(f"eqcheck_job: missing libraries: {', '.join(missing)}")
    return [str(path.resolve()) for path in files]


def without_scan_outputs(text):
    # The chains drive the scan outputs, which the RTL ties low: make them inner wires of the top.
    header = re.search(rf"module {TOP}\s*\((.*?)\);", text, re.S)
    declaration = re.search(rf"\n\s*output\s+\[17:0\]\s+{SCAN_OUTPUT}\s*;", text)
    if not header or not declaration:
        sys.exit(f"eqcheck_job: no port {SCAN_OUTPUT} in the top of the netlist")
    ports = [port.strip() for port in header.group(1).split(",")]
    if SCAN_OUTPUT not in ports:
        sys.exit(f"eqcheck_job: {SCAN_OUTPUT} is not in the port list")
    ports.remove(SCAN_OUTPUT)
    text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
    return re.sub(rf"\n(\s*)output(\s+\[17:0\]\s+{SCAN_OUTPUT}\s*;)", r"\n\1wire\2", text, count=1)


def instance_pin(text, spec, value, what):
    # Put VALUE on one pin of one instance: a constant for --tie, a net for --rewire.
    target, _, _ = spec.partition("=")
    instance, _, pin = target.rpartition("/")
    if not instance or not pin:
        sys.exit(f"eqcheck_job: {what} {spec} is not INSTANCE/PIN=VALUE")
    name = re.escape(instance if instance.isidentifier() else "\\" + instance)
    match = re.search(rf"\n\s*\w+\s+{name}\s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"eqcheck_job: no instance {instance} for {what} {spec}")
    body = match.group(1)
    connection = re.search(rf"\.{pin}\(([^()]*)\)", body)
    if not connection:
        sys.exit(f"eqcheck_job: instance {instance} has no pin {pin} for {what} {spec}")
    print(f"eqcheck_job: {what} {instance}/{pin}, was {connection.group(1).strip()}, now {value}")
    body = body[:connection.start(1)] + value + body[connection.end(1):]
    return text[:match.start(1)] + body + text[match.end(1):]


def yaml_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--stages", type=Path, help="stages folder of the synthesis run, as hints")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--golden", type=Path,
                        help="a netlist already proved equal to the RTL, compared register by register")
    parser.add_argument("--scan", action="store_true",
                        help="the netlist has stitched chains: compare without the scan outputs")
    parser.add_argument("--cloned-gates", action="store_true",
                        help="the netlist holds copies of clock gates, each on the enable of its original")
    parser.add_argument("--free-scan", action="store_true",
                        help="hold no input and compare the scan outputs, so that the chains are proved too")
    parser.add_argument("--tie", action="append", default=[], metavar="INSTANCE/PIN=0|1",
                        help="hold one pin of the candidate at a constant")
    parser.add_argument("--rewire", action="append", default=[], metavar="INSTANCE/PIN=NET",
                        help="move one pin of the candidate to another net, to see the proof fail")
    parser.add_argument("rtl", nargs="*", type=Path)
    arguments = parser.parse_args()
    if arguments.free_scan and arguments.scan:
        parser.error("--free-scan compares the scan outputs, which --scan takes off")

    # Work in the real folder with the inputs one level below, because eqcheck refuses linked paths.
    work = arguments.out.resolve()
    inputs = work / "in"
    if inputs.exists():
        shutil.rmtree(inputs)
    inputs.mkdir(parents=True)
    liberty = libraries()

    # copy the candidate
    netlist = inputs / arguments.netlist.name
    text = arguments.netlist.read_text()
    if arguments.scan:
        text = without_scan_outputs(text)
    for spec in arguments.tie:
        value = spec.partition("=")[2]
        if value not in ("0", "1"):
            sys.exit(f"eqcheck_job: --tie {spec} needs 0 or 1")
        text = instance_pin(text, spec, f"1'b{value}", "tie")
    for spec in arguments.rewire:
        text = instance_pin(text, spec, spec.partition("=")[2], "rewire")
    netlist.write_text(text)
    print(f"eqcheck_job: candidate {arguments.netlist}")

    # Compare with a proved netlist, register by register, where one is given
    if arguments.golden:
        golden = inputs / "golden.v"
        text = arguments.golden.read_text()
        if arguments.scan:
            text = without_scan_outputs(text)
        golden.write_text(text)
        print(f"eqcheck_job: golden {arguments.golden}, registers paired")
        held = {} if arguments.free_scan else HELD_INPUTS
        held = ", ".join(f"{name}: {value}" for name, value in held.items())
        lines = [
            "input_paths:",
            "  - ['in/golden.v']",
            f"  - ['in/{netlist.name}']",
            f"verilog_design1_top: '{TOP}'",
            f"verilog_design2_top: '{TOP}'",
            f"liberty_files: {yaml_list(liberty)}",
            "registers: paired",
            *(["cloned_gates: allow"] if arguments.cloned_gates else []),
            f"clock: {yaml_list(CLOCKS)}",
            "control_rule: off",
            *([f"constants: {{{held}}}"] if held else []),
            f"threads: {arguments.threads}",
            f"budget_wall_s: {WALL_SECONDS}",
            "report_json: 'report.json'",
            "log_file: 'eqcheck.log'",
        ]
        job = work / "job.yaml"
        job.write_text("\n".join(lines) + "\n")
        print(f"eqcheck_job: wrote {job}")
        return 0

    if not arguments.rtl:
        sys.exit("eqcheck_job: give the RTL files, or a golden netlist")

    # write the reference from the RTL
    reference = inputs / "ref.v"
    findings = inputs / "ref.found"
    command = ["gatesyn", "ref", "--top", TOP, "-o", str(reference), "--findings", str(findings),
               "--threads", str(arguments.threads)]
    if arguments.scan:
        command += ["--remove-port", SCAN_OUTPUT]
    for path in liberty:
        command += ["--lib", path]
    command += [str(path.resolve()) for path in arguments.rtl]
    print(f"eqcheck_job: writing the reference from {len(arguments.rtl)} RTL files")
    result = subprocess.run(command)
    if result.returncode != 0 or not reference.is_file():
        sys.exit(f"eqcheck_job: gatesyn ref failed with exit code {result.returncode}")

    # Let an x of the RTL take any value where the findings show one, since the netlist has picked a value there.
    kinds = collections.Counter(line.split()[0] for line in findings.read_text().splitlines() if line.strip())
    for kind, count in sorted(kinds.items()):
        print(f"eqcheck_job: finding {kind}: {count}")
    golden_x = "dont_care" if X_FINDINGS & kinds.keys() else "free"
    print(f"eqcheck_job: golden_x {golden_x}")

    # copy the hints
    hints = []
    if arguments.stages:
        if not arguments.stages.is_dir():
            sys.exit(f"eqcheck_job: no stages folder {arguments.stages}")
        shutil.copytree(arguments.stages, inputs / "stages")
        hints.append("in/stages")

    # write the job
    boxes = "in/ref.v.boxes"
    held = ", ".join(f"{name}: {value}" for name, value in HELD_INPUTS.items())
    lines = [
        "input_paths:",
        f"  - ['in/ref.v', '{boxes}']",
        f"  - ['in/{netlist.name}', '{boxes}']",
        f"verilog_design1_top: '{TOP}'",
        f"verilog_design2_top: '{TOP}'",
        f"liberty_files: {yaml_list(liberty)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {yaml_list(CLOCKS)}",
        "control_rule: off",
        f"constants: {{{held}}}",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {WALL_SECONDS}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if hints:
        lines.append(f"hints: {yaml_list(hints)}")
    job = work / "job.yaml"
    job.write_text("\n".join(lines) + "\n")
    print(f"eqcheck_job: wrote {job}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
