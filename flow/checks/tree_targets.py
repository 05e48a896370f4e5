#!/usr/bin/env python3
"""Clock tree and hold repair against the release 1.1 targets"""

import argparse
import json
import re
import sys
from pathlib import Path

# Release 1.0 (commit 853c1cb, sign-off run signoff-02), which the targets hold the block to
RELEASE_SKEW_PS = {"SS": 32.9, "FF": 18.1}
RELEASE_POWER_MW = 23.47

# Release 1.0's 2.982 mW less the sensor's 0.7 mW, which its Liberty views counted a second time
RELEASE_LEAKAGE_MW = 2.282
RELEASE_CELL_AREA_UM2 = 7669.7

INSERTION_LIMIT_PS = {"SS": 300.0, "FF": 190.0}
CLOCK_BUFFER_LIMIT = 700
HOLD_BUFFER_LIMIT = 4500
HOLD_MARGIN_PS = 5.0
SRAM_LEAD_PS = 63.0
GATED_BALANCE_PS = 5.0

BUFFERS_LINE = re.compile(r"^clock levels: (\d+) buffers and (\d+) gates on clk$", re.M)
INSERTION_LINE = re.compile(r"^clock levels: insertion ([\d.]+) ps, gated ([\d.]+) ps, ungated ([\d.]+) ps, skew ([\d.]+) ps", re.M)
LEAD_LINE = re.compile(r"^clock levels: SRAM clock lead ([\d.-]+) / ([\d.-]+) / ([\d.-]+) ps$", re.M)
HOLD_BUFFERS_LINE = re.compile(r"^hold buffers: +(\d+) in all classes$", re.M)


class CannotRun(Exception):
    pass


def say(message):
    print(f"tree targets: {message}", flush=True)


def figure(figures, name):
    if name not in figures:
        raise CannotRun(f"the sign-off run has no figure {name}")
    return float(figures[name])


def sink_spread(table):
    arrivals = []
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "sink" and fields[1] == "clk":
            if len(fields) != 4:
                raise CannotRun(f"{table}: unread sink line {line!r}")
            arrivals.append(float(fields[3]))
    if not arrivals:
        raise CannotRun(f"{table}: no clk sinks")
    return 1000 * (max(arrivals) - min(arrivals)), len(arrivals)


def match(pattern, path):
    found = pattern.search(path.read_text())
    if not found:
        raise CannotRun(f"{path}: no line like {pattern.pattern!r}")
    return found.groups()


def pending_keys(path):
    keys = set()
    for line in path.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", type=Path, required=True, help="sign-off run folder")
    parser.add_argument("--reports", type=Path, required=True, help="the layout's reports folder")
    parser.add_argument("--pending", type=Path, required=True)
    args = parser.parse_args()

    report = json.loads((args.run / "report.json").read_text())
    figures = report.get("figures")
    if not figures:
        raise CannotRun(f"{args.run / 'report.json'} has no figures")
    open_keys = pending_keys(args.pending)
    levels = {corner: args.reports / f"final.clock_levels.{corner}.rpt" for corner in ("slow", "fast")}
    items = []

    def item(key, name, value, limit, passed):
        items.append((key, name, value, limit, passed))

    # Insertion delay and skew, as sign-off times the routed tree
    say(f"reading {args.run}")
    for corner in ("SS", "FF"):
        insertion = 1000 * figure(figures, f"clock_arrival_clk_func_{corner}_ns")
        item(f"tree-insertion-{corner}", f"clk insertion delay at {corner}", f"{insertion:.1f} ps",
             f"<= {INSERTION_LIMIT_PS[corner]:g} ps", insertion <= INSERTION_LIMIT_PS[corner])
        spread, sinks = sink_spread(args.run / "timing" / "func" / corner / "sta.tsv")
        item(f"tree-skew-{corner}", f"clk skew at {corner} over {sinks} registers", f"{spread:.1f} ps",
             f"<= {RELEASE_SKEW_PS[corner]:g} ps", spread <= RELEASE_SKEW_PS[corner])

    # Clock buffers, gated balance and SRAM lead, from the clock level reports
    say(f"reading {levels['slow']} and {levels['fast']}")
    buffers, gates = (int(value) for value in match(BUFFERS_LINE, levels["slow"]))
    item("tree-buffers", f"clock buffers on clk ({gates} gates)", str(buffers), f"<= {CLOCK_BUFFER_LIMIT}",
         buffers <= CLOCK_BUFFER_LIMIT)
    for corner, path in levels.items():
        _, gated, ungated, _ = (float(value) for value in match(INSERTION_LINE, path))
        item(f"tree-gated-{corner}", f"gated against ungated mean at the {corner} corner",
             f"{gated - ungated:+.1f} ps", f"within {GATED_BALANCE_PS:g} ps", abs(gated - ungated) <= GATED_BALANCE_PS)
    lead = float(match(LEAD_LINE, levels["fast"])[0])
    item("tree-sram-lead", "least SRAM clock lead at the fast corner", f"{lead:.1f} ps", f">= {SRAM_LEAD_PS:g} ps",
         lead >= SRAM_LEAD_PS)

    # Hold buffers of the routed layout
    hold_buffers = int(match(HOLD_BUFFERS_LINE, args.reports / "hold" / "final.buffers.txt")[0])
    item("tree-hold-buffers", "hold buffers", str(hold_buffers), f"<= {HOLD_BUFFER_LIMIT}", hold_buffers <= HOLD_BUFFER_LIMIT)

    # Slack in both modes
    for mode in ("func", "shift"):
        setup = 1000 * figure(figures, f"setup_slack_{mode}_SS_ns")
        item(f"tree-setup-{mode}", f"setup slack at SS, {mode}", f"{setup:+.1f} ps", ">= 0 ps", setup >= 0)
        for corner in ("SS", "FF"):
            hold = 1000 * figure(figures, f"hold_slack_{mode}_{corner}_ns")
            item(f"tree-hold-{mode}-{corner}", f"hold slack at {corner}, {mode}", f"{hold:+.1f} ps",
                 f">= {HOLD_MARGIN_PS:g} ps", hold >= HOLD_MARGIN_PS)

    # Power, leakage and area against release 1.0
    power = figure(figures, "power_mw") - figure(figures, "macro_power_mw")
    item("tree-power", "workload power without the macros", f"{power:.2f} mW", f"< {RELEASE_POWER_MW} mW",
         power < RELEASE_POWER_MW)
    leakage = figure(figures, "leakage_power_mw")
    item("tree-leakage", "leakage", f"{leakage:.3f} mW", f"< {RELEASE_LEAKAGE_MW} mW", leakage < RELEASE_LEAKAGE_MW)
    area = figure(figures, "cell_area_um2")
    item("tree-area", "cell area", f"{area:.1f} um2", f"< {RELEASE_CELL_AREA_UM2} um2", area < RELEASE_CELL_AREA_UM2)

    # A miss counts as open only where signoff/pending lists its key
    failed = 0
    opened = 0
    for key, name, value, limit, passed in items:
        if passed:
            verdict = "PASS"
        elif key in open_keys:
            verdict = "OPEN"
            opened += 1
        else:
            verdict = "FAIL"
            failed += 1
        print(f"{verdict:<5} {key:<22} {name}: {value} ({limit})")
    if failed:
        say(f"FAIL {failed} missed, {opened} open in {args.pending}")
        return 1
    say(f"PASS {len(items) - opened} met, {opened} open in {args.pending}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CannotRun, OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        say(f"ERROR {error}")
        sys.exit(2)
