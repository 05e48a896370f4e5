# Galax-HARQ slice, flat, ASAP7: derivative for a square slot of 356.0 x 356.0 um
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_sns"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Ingress, west
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# Egress, east
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# Control ring, north
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

# Over-temperature alarm, north
[[timing.port]]
name = "sns_alarm"
modes = ["func"]
output_ns = [0.0, 4.0]

# Sustained ingress rate, LLRs per clk cycle
[[goal]]
figure = "bench_llr_per_cycle"
min = 16.0

# Outline within the square slot of 356.0 x 356.0 um, at the base's 50% utilization: 355.860 x 355.860 um die, aspect 1.000
[[goal]]
figure = "die_area_um2"
min = 126000
max = 126736
