#!/usr/bin/env python3
"""PVT sensor views."""

import argparse
import sys
from pathlib import Path

GENERATOR = "views/make_views.py"
CELL = "pvt_sensor"

# outline and layers, in um
WIDTH = 30.0
HEIGHT = 30.0
BLOCKED_LAYERS = ["M1", "M2", "M3", "M4"]

# M5 pin tracks of the ASAP7 technology LEF
M5_OFFSET = 0.012
M5_PITCH = 0.048
M5_WIDTH = 0.024
PIN_LENGTH = 0.240
PIN_FIRST_TRACK = 142
PIN_TRACK_STEP = 20

# M6 supply straps, alternating ground and power
M6_OFFSET = 0.016
M6_PITCH = 0.064
STRAP_WIDTH = 0.544
STRAP_FIRST_TRACK = 47
STRAP_TRACK_STEP = 75
STRAP_NETS = ["VSS", "VDDS", "VSS", "VDDS", "VSS", "VDDS"]

# pins from west to east: name, direction, width
PINS = [
    ("sel", "input", 2),
    ("start", "input", 1),
    ("clk", "input", 1),
    ("valid", "output", 1),
    ("result", "output", 12),
    ("alarm", "output", 1),
]

# figures of the analog team, in ps and fF
CLOCK_TO_OUTPUT = 2500.0
SETUP = 1500.0
HOLD = 300.0
CLOCK_CAPACITANCE = 1.2
INPUT_CAPACITANCE = 0.8
OUTPUT_MAX_CAPACITANCE = 46.08
OUTPUT_TRANSITION = (14.0, 118.0)

SLEW_INDEX = (5.0, 320.0)
LOAD_INDEX = (0.72, 46.08)

# corners in the naming of the kit's SS, TT and FF Liberty
CORNERS = {
    "slow": ("SS", "PVT_0P63V_100C", 0.63, 100),
    "typical": ("TT", "PVT_0P7V_25C", 0.70, 25),
    "fast": ("FF", "PVT_0P77V_0C", 0.77, 0),
}


def pin_bits():
    bits = []
    for name, direction, width in PINS:
        if width == 1:
            bits.append((name, direction))
        else:
            bits.extend((f"{name}[{index}]", direction) for index in range(width))
    return bits


def write_lef(path):
    lines = [
        f"# PVT sensor abstract, written by {GENERATOR}",
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "",
        f"MACRO {CELL}",
        "  CLASS BLOCK ;",
        f"  FOREIGN {CELL} 0 0 ;",
        "  ORIGIN 0 0 ;",
        f"  SIZE {WIDTH:.3f} BY {HEIGHT:.3f} ;",
        "  SYMMETRY X Y ;",
    ]

    # signal pins on the north edge
    for number, (name, direction) in enumerate(pin_bits()):
        center = M5_OFFSET + M5_PITCH * (PIN_FIRST_TRACK + PIN_TRACK_STEP * number)
        left = center - M5_WIDTH / 2
        right = center + M5_WIDTH / 2
        lines += [
            f"  PIN {name}",
            f"    DIRECTION {direction.upper()} ;",
            "    USE CLOCK ;" if name == "clk" else "    USE SIGNAL ;",
            "    PORT",
            "      LAYER M5 ;",
            f"        RECT {left:.3f} {HEIGHT - PIN_LENGTH:.3f} {right:.3f} {HEIGHT:.3f} ;",
            "    END",
            f"  END {name}",
        ]

    # supply straps across the body
    for net, use in (("VDDS", "POWER"), ("VSS", "GROUND")):
        lines += [
            f"  PIN {net}",
            "    DIRECTION INOUT ;",
            f"    USE {use} ;",
            "    PORT",
            "      LAYER M6 ;",
        ]
        for number, strap_net in enumerate(STRAP_NETS):
            if strap_net != net:
                continue
            center = M6_OFFSET + M6_PITCH * (STRAP_FIRST_TRACK + STRAP_TRACK_STEP * number)
            bottom = center - STRAP_WIDTH / 2
            top = center + STRAP_WIDTH / 2
            lines.append(f"        RECT 0.000 {bottom:.3f} {WIDTH:.3f} {top:.3f} ;")
        lines += ["    END", f"  END {net}"]

    # obstructions over the whole body
    lines.append("  OBS")
    for layer in BLOCKED_LAYERS:
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {WIDTH:.3f} {HEIGHT:.3f} ;"]
    lines += ["  END", f"END {CELL}", "", "END LIBRARY", ""]
    path.write_text("\n".join(lines))


def table(name, template, values, first, second):
    rows = ", ".join(f'"{row}"' for row in values)
    return [
        f"        {name} ({template}) {{",
        f'          index_1 ("{first[0]:g}, {first[1]:g}");',
        f'          index_2 ("{second[0]:g}, {second[1]:g}");',
        f"          values ({rows});",
        "        }",
    ]


def flat(value):
    return [f"{value:g}, {value:g}", f"{value:g}, {value:g}"]


def supply_pins():
    return ["      related_power_pin : VDDS;", "      related_ground_pin : VSS;"]


def input_pin_body(capacitance):
    lines = ["      direction : input;", f"      capacitance : {capacitance:g};"]
    lines += supply_pins()
    for timing_type, value in (("setup_rising", SETUP), ("hold_rising", HOLD)):
        lines += ["      timing () {", '        related_pin : "clk";', f"        timing_type : {timing_type};"]
        for name in ("rise_constraint", "fall_constraint"):
            lines += table(name, "constraint_2x2", flat(value), SLEW_INDEX, SLEW_INDEX)
        lines.append("      }")
    return lines


def output_pin_body():
    low, high = OUTPUT_TRANSITION
    transition = [f"{low:g}, {high:g}", f"{low:g}, {high:g}"]
    lines = [
        "      direction : output;",
        f"      max_capacitance : {OUTPUT_MAX_CAPACITANCE:g};",
    ]
    lines += supply_pins()
    lines += [
        "      timing () {",
        '        related_pin : "clk";',
        "        timing_type : rising_edge;",
        "        timing_sense : non_unate;",
    ]
    lines += table("cell_rise", "delay_2x2", flat(CLOCK_TO_OUTPUT), SLEW_INDEX, LOAD_INDEX)
    lines += table("rise_transition", "delay_2x2", transition, SLEW_INDEX, LOAD_INDEX)
    lines += table("cell_fall", "delay_2x2", flat(CLOCK_TO_OUTPUT), SLEW_INDEX, LOAD_INDEX)
    lines += table("fall_transition", "delay_2x2", transition, SLEW_INDEX, LOAD_INDEX)
    lines.append("      }")
    return lines


def write_liberty(path, role):
    corner, condition, voltage, temperature = CORNERS[role]
    library = f"{CELL}_{corner}"
    # Carry no leakage, since the sensor's 1 mA on VDDS is a fixed load of the power analysis, which would count it twice
    leakage = 0

    lines = [
        f"/* PVT sensor timing, {role} corner, written by {GENERATOR} */",
        f"library ({library}) {{",
        "  delay_model : table_lookup;",
        '  time_unit : "1ps";',
        '  voltage_unit : "1V";',
        '  current_unit : "1mA";',
        '  leakage_power_unit : "1nW";',
        '  pulling_resistance_unit : "1kohm";',
        "  capacitive_load_unit (1,ff);",
        f"  voltage_map (VDDS, {voltage:g});",
        "  voltage_map (VSS, 0);",
        "  nom_process : 1;",
        f"  nom_temperature : {temperature};",
        f"  nom_voltage : {voltage:g};",
        f"  operating_conditions ({condition}) {{",
        "    process : 1;",
        f"    temperature : {temperature};",
        f"    voltage : {voltage:g};",
        "  }",
        f"  default_operating_conditions : {condition};",
        "  default_max_transition : 320;",
        "  input_threshold_pct_rise : 50;",
        "  input_threshold_pct_fall : 50;",
        "  output_threshold_pct_rise : 50;",
        "  output_threshold_pct_fall : 50;",
        "  slew_lower_threshold_pct_rise : 10;",
        "  slew_lower_threshold_pct_fall : 10;",
        "  slew_upper_threshold_pct_rise : 90;",
        "  slew_upper_threshold_pct_fall : 90;",
        "  slew_derate_from_library : 1;",
        "  lu_table_template (delay_2x2) {",
        "    variable_1 : input_net_transition;",
        "    variable_2 : total_output_net_capacitance;",
        f'    index_1 ("{SLEW_INDEX[0]:g}, {SLEW_INDEX[1]:g}");',
        f'    index_2 ("{LOAD_INDEX[0]:g}, {LOAD_INDEX[1]:g}");',
        "  }",
        "  lu_table_template (constraint_2x2) {",
        "    variable_1 : constrained_pin_transition;",
        "    variable_2 : related_pin_transition;",
        f'    index_1 ("{SLEW_INDEX[0]:g}, {SLEW_INDEX[1]:g}");',
        f'    index_2 ("{SLEW_INDEX[0]:g}, {SLEW_INDEX[1]:g}");',
        "  }",
        f"  type ({CELL}_sel) {{",
        "    base_type : array;",
        "    data_type : bit;",
        "    bit_width : 2;",
        "    bit_from : 1;",
        "    bit_to : 0;",
        "    downto : true;",
        "  }",
        f"  type ({CELL}_result) {{",
        "    base_type : array;",
        "    data_type : bit;",
        "    bit_width : 12;",
        "    bit_from : 11;",
        "    bit_to : 0;",
        "    downto : true;",
        "  }",
        "",
        f"  cell ({CELL}) {{",
        f"    area : {WIDTH * HEIGHT:g};",
        "    is_macro_cell : true;",
        "    dont_touch : true;",
        f"    cell_leakage_power : {leakage:g};",
        "    leakage_power () {",
        "      related_pg_pin : VDDS;",
        f"      value : {leakage:g};",
        "    }",
        "    pg_pin (VDDS) {",
        "      voltage_name : VDDS;",
        "      pg_type : primary_power;",
        "    }",
        "    pg_pin (VSS) {",
        "      voltage_name : VSS;",
        "      pg_type : primary_ground;",
        "    }",
        "    pin (clk) {",
        "      direction : input;",
        "      clock : true;",
        f"      capacitance : {CLOCK_CAPACITANCE:g};",
    ]
    lines += supply_pins()
    lines += ["    }", "    pin (start) {"]
    lines += input_pin_body(INPUT_CAPACITANCE)
    lines += ["    }", "    bus (sel) {", f"      bus_type : {CELL}_sel;"]
    lines += input_pin_body(INPUT_CAPACITANCE)
    lines += ["    }", "    pin (valid) {"]
    lines += output_pin_body()
    lines += ["    }", "    bus (result) {", f"      bus_type : {CELL}_result;"]
    lines += output_pin_body()
    lines += ["    }", "    pin (alarm) {"]
    lines += output_pin_body()
    lines += ["    }", "  }", "}", ""]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=Path(__file__).resolve().parent)
    arguments = parser.parse_args()

    # write the abstract
    lef = arguments.out / f"{CELL}.lef"
    write_lef(lef)
    print(f"wrote {lef}")

    # write one Liberty view a corner
    for role in CORNERS:
        liberty = arguments.out / f"{CELL}_{role}.lib"
        write_liberty(liberty, role)
        print(f"wrote {liberty}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
