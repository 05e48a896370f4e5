"""Spare cell regions and group targets"""

import json
import re
from pathlib import Path

BAND_PITCH = 20.0
CHANNEL_PITCH = 40.0
SENSOR_PITCH = 20.0
SENSOR_CLEARANCE = 15.0

# One group, in the order the planner places its cells
GROUP = [
    ("flop", "SDFHx1_ASAP7_75t_L"),
    ("aoi22", "AOI22x1_ASAP7_75t_L"),
    ("oai22", "OAI22x1_ASAP7_75t_L"),
    ("xor", "XOR2xp5_ASAP7_75t_L"),
    ("buf", "BUFx4f_ASAP7_75t_L"),
    ("hold", "HB4xp67_ASAP7_75t_L"),
    ("nand0", "NAND2x1_ASAP7_75t_SL"),
    ("nand1", "NAND2x1_ASAP7_75t_SL"),
    ("nor0", "NOR2x1_ASAP7_75t_L"),
    ("nor1", "NOR2x1_ASAP7_75t_L"),
    ("inv0", "INVx2_ASAP7_75t_SL"),
    ("inv1", "INVx2_ASAP7_75t_SL"),
    ("tie", "TIELOx1_ASAP7_75t_L"),
]
GROUP_SPAN = 10.0
SPARE_PATTERN = "spare_*"
# Regions whose groups stand on a grid and are named <region>_r<row>c<column>; the others are bank channels, whose
# groups are named chan<pair>_<index>. The spine, the north-east block and the south-east strip are the square-slot
# derivative's own.
GRID_REGIONS = ("band", "sensor", "spine", "ne_block", "se_strip")
NAME = re.compile(r"^spare_(?P<group>(band|sensor|spine|ne_block|se_strip)_r\d+c\d+|chan\d+_\d+)_(?P<role>[a-z0-9]+)$")


def tie_net(group):
    return f"spare_{group}_low"


def load(layout_dir):
    """Floorplan objects of a layout folder, in microns."""
    layout_dir = Path(layout_dir)
    plan = json.loads((layout_dir / "floorplan.json").read_text())
    match = re.search(r"dict set floorplan halo \{([0-9.]+)\}", (layout_dir / "floorplan.tcl").read_text())
    if not match:
        raise ValueError(f"{layout_dir / 'floorplan.tcl'} gives no macro halo")
    plan["halo"] = float(match.group(1))
    return plan


def regions(plan):
    """Name and box of each region: the band, the eight bank channels and the sensor's surround; in the square-slot
    derivative also the spine, the north-east block and the south-east strip. A point where two boxes meet belongs to
    the first region that holds it (region_of)."""
    if plan.get("derivative") == "sq":
        return square_slot_regions(plan)
    core = plan["core"]
    banks = sorted(plan["banks"], key=lambda bank: bank["index"])
    top = plan["bank_top"]
    sensor = plan["sensor"]["box"]
    result = [("band", [core[0], top, core[2], core[3]])]
    for pair in range(len(banks) // 2):
        left, right = banks[2 * pair]["box"], banks[2 * pair + 1]["box"]
        result.append((f"chan{pair}", [left[2], core[1], right[0], top]))
    west, east = sensor_gap(banks, sensor)
    result.append(("sensor", [west, core[1], east, top]))
    return result


def sensor_gap(banks, sensor):
    """West and east edges of the gap between the banks on either side of the sensor."""
    west = max(bank["box"][2] for bank in banks if bank["box"][2] <= sensor[0])
    east = min(bank["box"][0] for bank in banks if bank["box"][0] >= sensor[2])
    return west, east


def square_slot_regions(plan):
    """Regions of the square-slot derivative: the band between the bank columns (which holds the spine's crossing),
    the spine between the bank tiers, the north-east block, the strip east of the south tier's east pairs, the eight
    channels from the floorplan (chan0 to chan7 by pair, so that both tiers have names of their own) and the sensor's
    surround between the two east pairs of the south tier."""
    missing = [key for key in ("band", "spine", "north_east_block", "channels") if key not in plan]
    if missing:
        raise ValueError(f"the derivative's floorplan gives no {', '.join(missing)}")
    pairs = [channel["pair"] for channel in plan["channels"]]
    if len(set(pairs)) != len(pairs):
        raise ValueError(f"the derivative's floorplan names a channel pair twice: {pairs}")
    core = plan["core"]
    banks = sorted(plan["banks"], key=lambda bank: bank["index"])
    top = plan["bank_top"]
    sensor = plan["sensor"]["box"]
    south = [bank for bank in banks if bank["tier"] == "south"]
    result = [("band", list(plan["band"])), ("spine", list(plan["spine"])),
              ("ne_block", list(plan["north_east_block"])),
              ("se_strip", [max(bank["box"][2] for bank in south), core[1], core[2], top])]
    for channel in sorted(plan["channels"], key=lambda channel: channel["pair"]):
        result.append((f"chan{channel['pair']}", list(channel["box"])))
    west, east = sensor_gap(south, sensor)
    result.append(("sensor", [west, core[1], east, top]))
    for name, box in result:
        if not box[0] < box[2] or not box[1] < box[3]:
            raise ValueError(f"the floorplan gives the region {name} an empty box {box}")
    return result


def open_regions(plan):
    """Regions that may hold no logic cell: the derivative's open areas, which its placement may leave empty and whose
    groups serve the cells that the clock tree and the repairs put there. Each of release 1.3's regions holds logic."""
    if plan.get("derivative") == "sq":
        return {"ne_block", "se_strip", "sensor"}
    return set()


def region_of(regions_list, x, y):
    for name, (x0, y0, x1, y1) in regions_list:
        if x0 <= x < x1 and y0 <= y < y1:
            return name
    return None


def blocked(plan):
    """Boxes no spare may touch: macro halos and the sensor's clearance."""
    halo = plan["halo"]
    boxes = [[b["box"][0] - halo, b["box"][1] - halo, b["box"][2] + halo, b["box"][3] + halo] for b in plan["banks"]]
    table = plan["table"]["box"]
    boxes.append([table[0] - halo, table[1] - halo, table[2] + halo, table[3] + halo])
    sensor = plan["sensor"]["box"]
    boxes.append([sensor[0] - SENSOR_CLEARANCE, sensor[1] - SENSOR_CLEARANCE,
                  sensor[2] + SENSOR_CLEARANCE, sensor[3] + SENSOR_CLEARANCE])
    return boxes


def inside(box, x, y, margin=0.0):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def grid(box, pitch):
    columns = max(1, round((box[2] - box[0]) / pitch))
    rows = max(1, round((box[3] - box[1]) / pitch))
    step_x = (box[2] - box[0]) / columns
    step_y = (box[3] - box[1]) / rows
    for row in range(rows):
        for column in range(columns):
            yield row, column, box[0] + (column + 0.5) * step_x, box[1] + (row + 0.5) * step_y


def targets(plan):
    """Nominal centre of every group: (group, region, x, y)."""
    halo = plan["halo"]
    result = []
    region_list = regions(plan)
    for name, box in region_list:
        if name == "band":
            usable = [box[0], box[1] + halo, box[2], box[3]]
            for row, column, x, y in grid(usable, BAND_PITCH):
                if owns(region_list, name, x, y):
                    result.append((f"band_r{row}c{column:02d}", name, x, y))
        elif name.startswith("chan"):
            count = max(1, round((box[3] - box[1]) / CHANNEL_PITCH))
            step = (box[3] - box[1]) / count
            for index in range(count):
                result.append((f"{name}_{index}", name, (box[0] + box[2]) / 2, box[1] + (index + 0.5) * step))
        else:
            usable = [box[0] + halo, box[1], box[2] - halo, box[3]]
            clearance = blocked(plan)[-1]
            for row, column, x, y in grid(usable, SENSOR_PITCH):
                if not inside(clearance, x, y) and owns(region_list, name, x, y):
                    result.append((f"{name}_r{row}c{column}", name, x, y))
    return result


def owns(region_list, name, x, y):
    """Whether a point of a region's box belongs to that region and not to an earlier one, where the boxes overlap
    (the derivative's band and spine). Release 1.3's regions do not overlap."""
    return region_of(region_list, x, y) in (name, None)
