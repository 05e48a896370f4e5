#!/usr/bin/env python3
"""Galax-HARQ timing models against sign-off"""

import argparse
import json
import sys
from pathlib import Path

from views_check import (COMPARED_PORTS, CORNERS, TOP, Results, ViewError, digest, flat_environment, is_input,
                         model_slack, read_ports, tool_step)


def signoff_slacks(tsv):
    """Worst listed sign-off slack in ps of each compared port, by side. The table lists each endpoint's worst path
    alone, so a port whose paths all end where another start is worse has no line, and its figure is then missing."""
    found = {}
    with open(tsv) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or len(fields) < 7:
                continue
            side, kind, value, endpoint, startpoint = fields[1], fields[2], float(fields[4]) * 1000, fields[5], fields[6]
            port = endpoint if kind.startswith("output") else startpoint
            if port in COMPARED_PORTS and (is_input(port) != kind.startswith("output")):
                key = (port, side)
                found[key] = min(found.get(key, value), value)
    if not found:
        raise ViewError(f"{tsv} lists no slack of the compared ports")
    missing = [f"{port} {side}" for port in COMPARED_PORTS for side in ("max", "min") if (port, side) not in found]
    if missing:
        print(f"views compare: {tsv} lists no path of {', '.join(missing)}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", required=True, help="output folder of the view check, with its timing-model figures")
    parser.add_argument("--signoff", required=True, help="a sign-off run folder of the same layout")
    parser.add_argument("--views", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    check = Path(args.check)
    run = Path(args.signoff)
    views = Path(args.views)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    here = Path(__file__).resolve().parent
    results = Results()

    # The sign-off run must be of the layout that the views were built from
    def same_layout():
        summary = json.loads((check / "summary.json").read_text())
        signed = digest(run / "layout" / "final.def")
        if signed != summary["layout_md5"]:
            raise ViewError(f"the sign-off run's DEF (md5 {signed}) is not the views' layout (md5 {summary['layout_md5']})")
        return f"DEF md5 {signed}"
    if results.step("sign-off run of the views' layout", same_layout) is None:
        print(f"views compare: {len(results.passed)} passed, {len(results.failed)} failed")
        sys.exit(1)

    # Flat timing of the netlist with the sign-off parasitics, for arrivals and port budgets
    sta = [args.sta, "-no_init", "-exit", "-threads", args.threads, here / "views_sta.tcl"]
    for corner, kit in CORNERS.items():
        label = f"flat_{corner}_signoff"
        env = flat_environment(views, Path(args.platform), corner, views / "constraints" / f"{TOP}_func.sdc",
                               run / "parasitics" / f"{kit}.spef", out / f"{label}.tsv",
                               f"netlist with the sign-off {kit} parasitics and the committed func constraints")
        results.step(f"timer: {env['VIEWS_LABEL']}", tool_step, results, label, sta, out / f"{label}.log", env,
                     "views_sta: wrote")

    rows = []
    for corner, kit in CORNERS.items():
        def compare(corner=corner, kit=kit):
            signed = signoff_slacks(run / "timing" / "func" / kit / "sta.tsv")
            flat = read_ports(out / f"flat_{corner}_signoff.tsv")
            model = read_ports(check / f"model_{corner}.tsv")
            for port in COMPARED_PORTS:
                for side in ("max", "min"):
                    lib = model_slack(flat[(port, side)], model[(port, side)], port, side)
                    arrivals = ("", "") if is_input(port) else (
                        f"{float(flat[(port, side)]['end_arrival']):.1f}", f"{float(model[(port, side)]['end_arrival']):.1f}")
                    listed = f"{signed[(port, side)]:.1f}" if (port, side) in signed else "-"
                    reference = float(flat[(port, side)]["slack"])
                    rows.append([corner, port, "setup" if side == "max" else "hold", listed, f"{reference:.1f}",
                                 f"{lib:.1f}", f"{lib - reference:+.1f}", *arrivals])
            return f"{len(COMPARED_PORTS)} ports"
        results.step(f"timing model {corner} against sign-off {kit}", compare)

    if rows:
        with open(out / "compare.tsv", "w") as handle:
            handle.write("corner\tport\tcheck\tsignoff_listed_slack\tsignoff_parasitics_slack\tmodel_slack\tdifference\t"
                         "flat_arrival\tmodel_arrival\n")
            handle.writelines("\t".join(row) + "\n" for row in rows)
        print("views compare: slack in ps at the block's port budgets, as the sign-off table lists it, as the timer gives it "
              "with the sign-off parasitics, and as the timing model gives it; arrival of each output at its port")
        print(f"  {'corner':8} {'port':14} {'check':6} {'sign-off':>9} {'flat':>8} {'model':>8} {'diff':>7} "
              f"{'flat at':>8} {'model at':>8}")
        for row in rows:
            print(f"  {row[0]:8} {row[1]:14} {row[2]:6} {row[3]:>9} {row[4]:>8} {row[5]:>8} {row[6]:>7} {row[7]:>8} {row[8]:>8}")
    print(f"views compare: {len(results.passed)} passed, {len(results.failed)} failed")
    sys.exit(1 if results.failed else 0)


if __name__ == "__main__":
    main()
