# Modes, rebuilt files and macro power of the 1.125 GHz releases

[[mode]]
name = "func"
sdc = ["constraints/galax_harq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/galax_harq_shift.sdc"]

# Bump feed points come from the floorplan script and must match the built floorplan
[[rebuilt]]
committed = "signoff/galax_harq.power.toml"
built = "build/layout/power_sources.toml"

# Activity of the sustained workload; 5 mW on every bank bounds any two active
# banks, 1 mW on the table, and the sensor's 1 mA at the typical 0.7 V
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
macro_mw.fakeram7_2048x39 = 5.0
macro_mw.fakeram7_64x28 = 1.0
macro_mw.pvt_sensor = 0.7
