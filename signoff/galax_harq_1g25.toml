include = ["signoff/galax_harq_1g25.limits.toml", "signoff/galax_harq.power.toml", "signoff/galax_harq_1g25.modes.toml",
           "signoff/galax_harq.common.toml"]
design = "build/1g25/design.json"

# Release 1.5: the 1.25 GHz speed grade, release 1.4's function laid out afresh in release 1.1's slot
[files]
synth = "build/1g25/synth/galax_harq.v"
def = "build/1g25/layout/final.def"
gds = "build/1g25/layout/final.gds"

# Targets of the grade: setup met at SS, and 5 ps of hold at FF and SS, in both modes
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

# Planted faults
[[fault]]
patch = "eco/broadcast/faults/take_at_zero.patch"
fails = "bench"

[[fault]]
patch = "eco/broadcast/faults/take_on_bit_seven.patch"
fails = "bench"

# Faults for the broadcast test's own checks, of which the locked bench can reach only the landing order
[[fault]]
patch = "eco/broadcast/faults/overflow_replaces_last.patch"
fails = "bench"

[[fault]]
patch = "eco/broadcast/faults/collect_reply_when_passed.patch"
fails = "bench"

[[fault]]
patch = "eco/broadcast/faults/cut_tail_taken.patch"
fails = "bench"
