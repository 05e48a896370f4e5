include = ["signoff/galax_harq.limits.toml", "signoff/galax_harq.power.toml", "signoff/galax_harq.modes.toml",
           "signoff/galax_harq.common.toml"]
design = "build/eco/src/design.json"

# Release 1.3: spare cell groups on release 1.2's routed layout. The function, the patched copy and the resynthesized
# netlist are release 1.2's.
[files]
synth = "build/eco/synth/galax_harq.v"
def = "build/layout/spares.def"
gds = "build/layout/spares.gds"

# Nothing but the spares and their tie nets may differ from release 1.2's layout, and no wire above M3 may move
[frozen]
start = "build/layout/eco_erasure.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["M4", "M5", "M6", "M7", "M8", "M9", "V3", "V4", "V5", "V6", "V7", "V8"]
except = ["spare_*_flop"]
reason = "release 1.3 adds spare cells to release 1.2's routed layout and changes no function; the clock tree and logic items count the 151 spare flip-flops as added registers, although each has its clock, data, scan enable and scan input tied low and drives nothing, so they are excepted by name"

# Targets of release 1.2: setup met at SS, and 5 ps of hold at FF and SS, in both modes
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.0

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.005

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.005

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.005


# SRAM and sensor models of the patched copy
[[macro]]
name = "fakeram7_2048x39"
model = ["build/eco/src/tb/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["build/eco/src/tb/models/fakeram7_64x28.sv"]

[[macro]]
name = "pvt_sensor"
lef = "views/pvt_sensor.lef"
lib = { slow = "views/pvt_sensor_slow.lib", typical = "views/pvt_sensor_typical.lib", fast = "views/pvt_sensor_fast.lib" }
model = ["build/eco/src/tb/models/pvt_sensor.sv"]
