# Modes, rebuilt files and macro power of the square-slot derivative

[[mode]]
name = "func"
sdc = ["constraints/galax_harq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/galax_harq_shift.sdc"]

# Bump feed points come from the derivative's floorplan script and must match its built floorplan
[[rebuilt]]
committed = "signoff/galax_harq_sq.power.toml"
built = "build/sq/layout/power_sources.toml"

# The base's workload and macro power: 5 mW on every bank, 1 mW on the table, the sensor's 1 mA at 0.7 V
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
macro_mw.fakeram7_2048x39 = 5.0
macro_mw.fakeram7_64x28 = 1.0
macro_mw.pvt_sensor = 0.7
