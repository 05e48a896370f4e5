#!/usr/bin/env python3
"""Sign-off's clock arrival figures of a run against a recorded run"""

import argparse
import json
import sys
from pathlib import Path

CLOCKS = ("clk", "clk_ring")
CORNERS = ("SS", "TT", "FF")
TOLERANCE_NS = 1e-6


def fail(text):
    print(f"clock arrival: FAIL {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off run folder with report.json")
    parser.add_argument("--reference", required=True, help="recorded figures of the earlier run")
    args = parser.parse_args()

    report_path = Path(args.run) / "report.json"
    if not report_path.is_file():
        fail(f"{report_path} is missing")
    figures = json.loads(report_path.read_text()).get("figures", {})
    reference = json.loads(Path(args.reference).read_text())
    expected = reference["figures"]

    # Every clock, mode and corner that the comparison needs must be there on both sides
    names = [f"clock_arrival_{clock}_{mode}_{corner}_ns" for clock in CLOCKS for mode in ("func", "shift")
             for corner in CORNERS] + ["clock_skew_ns", "clock_latency_ns"]
    differences = []
    for name in names:
        if name not in expected:
            fail(f"{args.reference} has no {name}")
        if name not in figures:
            fail(f"{report_path} has no {name}")
        delta = figures[name] - expected[name]
        print(f"clock arrival: {name} {figures[name] * 1000:.3f} ps, {reference['run']} {expected[name] * 1000:.3f} ps, "
              f"difference {delta * 1000:+.4f} ps")
        if abs(delta) > TOLERANCE_NS:
            differences.append(name)
    if differences:
        fail(f"{len(differences)} figures differ from {reference['run']}, such as {differences[:3]}")
    print(f"clock arrival: PASS clk and clk_ring arrive at SS, TT and FF as in {reference['run']}, skew equal")


if __name__ == "__main__":
    main()
