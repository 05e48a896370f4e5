include = ["signoff/galax_harq.limits.toml", "signoff/galax_harq.power.toml", "signoff/galax_harq.modes.toml",
           "signoff/galax_harq.common.toml"]
design = "build/eco/src/design.json"

# Release 1.2: the erasure patch on release 1.1's routed layout
[files]
synth = "build/eco/synth/galax_harq.v"
def = "build/layout/eco_erasure.def"
gds = "build/layout/eco_erasure.gds"

# Nothing but the patch cells and the nets they touch may differ from release 1.1's final layout
[frozen]
start = "build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.2 is a functional ECO on release 1.1's routed layout"

# Targets of the ECO: setup met at SS, and 5 ps of hold at FF and SS, in both modes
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

# Planted faults
[[fault]]
patch = "eco/faults/no_erase.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/erase_forwarded.patch"
fails = "bench"
