include = ["signoff/galax_harq.limits.toml", "signoff/galax_harq.power.toml", "signoff/galax_harq.modes.toml",
           "signoff/galax_harq.common.toml"]
design = "build/broadcast/src/design.json"

# Release 1.4: the ring broadcast, a metal-only change on release 1.3's spare layout
[files]
synth = "build/broadcast/synth/galax_harq.v"
def = "build/layout/broadcast.def"
gds = "build/layout/broadcast.gds"

# Nothing but the stated nets may change against release 1.3's spare layout: no cell, fill included, and no wire
# above M3. Logic cannot be frozen, since the function changes; the routed netlist is proved against the
# resynthesized release 1.4 copy and its RTL instead.
[frozen]
start = "build/layout/spares.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M4", "M5", "M6", "M7", "M8", "M9", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "release 1.4 makes the ring broadcast in metal alone on release 1.3's spare layout, with one spare OAI22"

# Targets of the change: setup met at SS, and 5 ps of hold at FF and SS, in both modes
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
