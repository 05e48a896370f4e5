include = ["signoff/galax_harq_sq.limits.toml", "signoff/galax_harq_sq.power.toml", "signoff/galax_harq_sq.modes.toml",
           "signoff/galax_harq.common.toml"]
design = "build/broadcast/src/design.json"

# The layout folder under build/sq; a trial in another folder is judged with -D layout=NAME
[vars]
layout = "layout"

# Release 1.6: release 1.4's function laid out afresh in a square slot of 356.0 x 356.0 um
[files]
synth = "build/broadcast/synth/galax_harq.v"
def = "build/sq/$layout/final.def"
gds = "build/sq/$layout/final.gds"

# Targets of the derivative: setup met at SS, and 5 ps of hold at FF and SS, in both modes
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
model = ["build/broadcast/src/tb/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["build/broadcast/src/tb/models/fakeram7_64x28.sv"]

[[macro]]
name = "pvt_sensor"
lef = "views/pvt_sensor.lef"
lib = { slow = "views/pvt_sensor_slow.lib", typical = "views/pvt_sensor_typical.lib", fast = "views/pvt_sensor_fast.lib" }
model = ["build/broadcast/src/tb/models/pvt_sensor.sv"]

# Planted faults of release 1.4's function
[[fault]]
patch = "eco/broadcast/faults/take_at_zero.patch"
fails = "bench"

[[fault]]
patch = "eco/broadcast/faults/take_on_bit_seven.patch"
fails = "bench"
