include = ["signoff/galax_harq_lp.limits.toml", "signoff/galax_harq.power.toml", "signoff/galax_harq.modes.toml",
           "signoff/galax_harq.common.toml"]
design = "build/lp/src/design.json"

# The layout folder under build/lp; a trial in another folder is judged with -D layout=NAME
[vars]
layout = "layout"

# Release 1.7: release 1.4's function with a clock gate at each SRAM clock pin, laid out afresh at 1.125 GHz in
# release 1.4's slot, with release 1.4's power table: the same fixed loads on every macro and the same workload
[files]
synth = "build/lp/synth/galax_harq.v"
def = "build/lp/$layout/final.def"
gds = "build/lp/$layout/final.gds"

# Targets of the low-power version: setup met at SS, and 5 ps of hold at FF and SS, in both modes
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
model = ["build/lp/src/tb/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["build/lp/src/tb/models/fakeram7_64x28.sv"]

[[macro]]
name = "pvt_sensor"
lef = "views/pvt_sensor.lef"
lib = { slow = "views/pvt_sensor_slow.lib", typical = "views/pvt_sensor_typical.lib", fast = "views/pvt_sensor_fast.lib" }
model = ["build/lp/src/tb/models/pvt_sensor.sv"]

# Planted faults of release 1.4's function, which the low-power version keeps
[[fault]]
patch = "eco/lp/faults/take_at_zero.patch"
fails = "bench"

[[fault]]
patch = "eco/lp/faults/take_on_bit_seven.patch"
fails = "bench"
