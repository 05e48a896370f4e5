#!/usr/bin/env python3
"""Clock tree of a speed grade against its targets"""

import argparse
import json
import re
import sys
from pathlib import Path

from tree_targets import LEAD_LINE, CannotRun, figure, match, pending_keys, sink_spread

LEVEL_CORNERS = {"SS": "slow", "FF": "fast"}
HEADER_LINE = re.compile(r"^clock levels: (\S+ at the \w+ corner, .*)$", re.M)


def say(text):
    print(f"grade tree: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", type=Path, required=True, help="sign-off run folder")
    parser.add_argument("--reports", type=Path, required=True, help="the layout's reports folder")
    parser.add_argument("--targets", type=Path, required=True)
    parser.add_argument("--pending", type=Path, required=True, help="a miss whose key this file lists is open")
    parser.add_argument("--key", default="grade", help="stem of the pending keys: grade, or a derivative's name")
    args = parser.parse_args()

    targets = json.loads(args.targets.read_text())
    say(f"targets from {args.targets}")
    open_keys = pending_keys(args.pending)
    results = []

    def judge(key, name, read, limit=None, least=False):
        try:
            value, detail = read()
        except (CannotRun, OSError, ValueError) as error:
            results.append(("FAIL", name, None, limit))
            say(f"FAIL {name}: missing, {error}")
            return
        if limit is None:
            verdict, target = "INFO", "reported"
        elif least:
            verdict, target = ("PASS" if value >= limit else "FAIL"), f"at least {limit:g} ps"
        else:
            verdict, target = ("PASS" if value <= limit else "FAIL"), f"at most {limit:g} ps"
        if verdict == "FAIL" and key in open_keys:
            verdict, target = "OPEN", f"{target}, open as {key} in {args.pending}"
        results.append((verdict, name, value, target))
        say(f"{verdict} {name}{detail}: {value:.1f} ps, {target}")

    # Sign-off's figures, as tree-targets reads them
    report_path = args.run / "report.json"
    say(f"reading {report_path}")
    figures = {}
    try:
        figures = json.loads(report_path.read_text()).get("figures") or {}
        period = figures.get("period_clk_ns")
        say(f"clk period {period * 1000:.1f} ps" if period else "no clk period in the run")
    except (OSError, ValueError) as error:
        say(f"cannot read {report_path}: {error}")

    def skew(corner):
        spread, sinks = sink_spread(args.run / "timing" / "func" / corner / "sta.tsv")
        return spread, f" over {sinks} registers"

    for corner, limit in targets["skew_max_ps"].items():
        judge(f"{args.key}-skew-{corner}", f"clk skew at {corner}", lambda: skew(corner), limit)
    for corner, limit in targets["insertion_max_ps"].items():
        judge(f"{args.key}-insertion-{corner}", f"clk insertion delay at {corner}",
              lambda: (1000 * figure(figures, f"clock_arrival_clk_func_{corner}_ns"), ""), limit)

    # SRAM clock lead from make clock-levels on the routed layout
    def lead(corner):
        if corner not in LEVEL_CORNERS:
            raise CannotRun(f"the clock level reports hold no {corner} corner")
        path = args.reports / f"final.clock_levels.{LEVEL_CORNERS[corner]}.rpt"
        header = match(HEADER_LINE, path)[0]
        say(f"reading {path}: {header}")
        return float(match(LEAD_LINE, path)[0]), ""

    for corner, limit in targets["sram_lead_min_ps"].items():
        judge(f"{args.key}-sram-lead-{corner}", f"least SRAM clock lead at {corner}", lambda: lead(corner), limit, least=True)

    failed = [result for result in results if result[0] == "FAIL"]
    opened = sum(1 for result in results if result[0] == "OPEN")
    judged = [result for result in results if result[0] != "INFO"]
    if failed:
        verdict, name, value, target = failed[0]
        first = f"{name} {value:.1f} ps, {target}" if value is not None else f"{name} missing"
        say(f"FAIL {len(failed)} of {len(judged)} figures missed or missing, first: {first}")
        return 1
    say(f"PASS {len(judged) - opened} figures within their targets, {opened} open, {len(results) - len(judged)} reported")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CannotRun, OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        say(f"FAIL cannot run: {error}")
        sys.exit(1)
