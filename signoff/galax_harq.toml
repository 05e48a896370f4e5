include = ["signoff/galax_harq.limits.toml", "signoff/galax_harq.power.toml", "signoff/galax_harq.modes.toml",
           "signoff/galax_harq.common.toml"]
design = "design.json"

[files]
synth = "build/synth/galax_harq.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

# SRAM and sensor models
[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[macro]]
name = "pvt_sensor"
lef = "views/pvt_sensor.lef"
lib = { slow = "views/pvt_sensor_slow.lib", typical = "views/pvt_sensor_typical.lib", fast = "views/pvt_sensor_fast.lib" }
model = ["tb/models/pvt_sensor.sv"]
