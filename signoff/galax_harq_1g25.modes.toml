# Modes, rebuilt files and macro power of the 1.25 GHz speed grade

[[mode]]
name = "func"
sdc = ["constraints/galax_harq_1g25_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/galax_harq_shift.sdc"]

# Bump feed points come from the floorplan script and must match the built floorplan
[[rebuilt]]
committed = "signoff/galax_harq.power.toml"
built = "build/1g25/layout/power_sources.toml"

# Activity of the sustained workload, run at the grade's clock period. The macros' dynamic power scales with the
# clock from the base's bounds (5 mW on every bank, 1 mW on the table) by 1.25/1.125; the sensor keeps its 1 mA at the
# typical 0.7 V.
[power]
workload = "test=workload +period_ns=0.8"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
macro_mw.fakeram7_2048x39 = 5.56
macro_mw.fakeram7_64x28 = 1.11
macro_mw.pvt_sensor = 0.7
