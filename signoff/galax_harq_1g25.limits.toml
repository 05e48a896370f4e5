# Galax-HARQ slice, 1.25 GHz speed grade, flat, ASAP7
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
period_ns = 0.800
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

# Outline of the 1.125 GHz grade, fixed at RTL freeze and kept so that both grades fit one slot: 488.484 x 259.200 um die, aspect 1.885
[[goal]]
figure = "die_area_um2"
min = 126614
max = 126616
