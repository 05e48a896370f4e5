#!/usr/bin/env python3
"""The 10 um windows that a metal-only change lies in, and whether sign-off's DRC sample held them"""

import argparse
import json
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "spares"))

import def_file  # noqa: E402
import wiring  # noqa: E402

WINDOW_UM = 10.0


def fail(text):
    print(f"change windows: FAIL {text}")
    sys.exit(1)


def changed_points(base_path, new_path, plan):
    """Points of every shape that a stated net gained or lost, in database units."""
    base = def_file.statements(base_path, "NETS")
    new = def_file.statements(new_path, "NETS")
    points = []
    for name, entry in plan["nets"].items():
        before = Counter() if entry["new"] else Counter(element.shape() for element in wiring.split_wiring(base[name])[1])
        elements = wiring.split_wiring(new[name])[1]
        after = Counter(element.shape() for element in elements)
        for element in elements:
            if element.shape() in after - before:
                points += element.points
        for text in entry["removed_shapes"]:
            points += wiring.Element(text).points
    return points


def sampled_windows(drc_dir):
    """Each sampled window, as the median extent of its layers along each axis, leaving out the layers whose shapes
    run across the die on that axis. Shapes that cross a window are kept whole, so no single layer gives its box."""
    import statistics

    import klayout.db as db
    boxes = []
    for path in sorted(Path(drc_dir).glob("window*.gds")):
        layout = db.Layout()
        layout.read(str(path))
        top = layout.top_cell()
        extents = [top.dbbox_per_layer(index) for index in layout.layer_indexes()]
        extents = [extent for extent in extents if not extent.empty()]
        across = [extent for extent in extents if extent.width() < 5 * WINDOW_UM]
        upright = [extent for extent in extents if extent.height() < 5 * WINDOW_UM]
        if not across or not upright:
            fail(f"{path} gives no window extent")
        box = (statistics.median(extent.left for extent in across), statistics.median(extent.bottom for extent in upright),
               statistics.median(extent.right for extent in across), statistics.median(extent.top for extent in upright))
        boxes.append((path.stem, box))
    if not boxes:
        fail(f"no window GDS in {drc_dir}")
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--drc", required=True, help="sign-off run's drc folder, with its window GDS files")
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    plan = json.loads(Path(args.plan).read_text())
    units, _ = def_file.header(args.new)
    points = changed_points(args.base, args.new, plan)
    if not points:
        fail("no changed shape found")
    grid = sorted({(int(x / units // WINDOW_UM), int(y / units // WINDOW_UM)) for x, y in points})
    print(f"change windows: {len(points)} points of changed shapes in {len(grid)} windows of {WINDOW_UM:g} um")

    samples = sampled_windows(args.drc)
    result = []
    for column, row in grid:
        x0, y0 = column * WINDOW_UM, row * WINDOW_UM
        inside = [(x / units, y / units) for x, y in points
                  if int(x / units // WINDOW_UM) == column and int(y / units // WINDOW_UM) == row]
        held = sorted({name for name, box in samples for x, y in inside
                       if box[0] <= x <= box[2] and box[1] <= y <= box[3]})
        covered = sum(any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for _, box in samples) for x, y in inside)
        result.append({"window": [x0, y0, x0 + WINDOW_UM, y0 + WINDOW_UM], "points": len(inside),
                       "points_sampled": covered, "sampled_by": held})
        print(f"change windows: ({x0:g}, {y0:g}) to ({x0 + WINDOW_UM:g}, {y0 + WINDOW_UM:g}) um, {covered} of "
              f"{len(inside)} points in sign-off's sample ({' '.join(held) or 'none'})")
    Path(args.json).write_text(json.dumps({"windows": result, "sampled": len(samples)}, indent=2) + "\n")
    covered = sum(item["points_sampled"] for item in result)
    print(f"change windows: {covered} of {len(points)} points of changed shapes lie in sign-off's sample of "
          f"{len(samples)} windows")


if __name__ == "__main__":
    main()
