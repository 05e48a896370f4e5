# Galax-HARQ functional mode

# core clock
create_clock -name clk -period 888.9 [get_ports clk]

# control ring clock
create_clock -name clk_ring -period 4000 [get_ports clk_ring]

# sensor reference clock
create_clock -name clk_sns -period 10000 [get_ports clk_sns]

# Hold scan_en low, because functional use keeps scan shift off and every clock gate enabled by its own logic.
set_case_analysis 0 [get_ports scan_en]

# Hold scan_mode low, because functional use takes each reset through its two-flop synchronizer.
set_case_analysis 0 [get_ports scan_mode]

# uncertainty, derates and port budgets
source [file join [file dirname [info script]] galax_harq_common.sdc]

# Bound rst_n to its synchronizer below the core period, because the reset is asynchronous.
set_max_delay 800 -ignore_clock_latency -from [get_ports rst_n]
# Cut the hold check of rst_n, because its synchronizer takes it at any edge.
set_false_path -hold -from [get_ports rst_n]

# Bound rst_ring_n to its synchronizer below the ring period, because the reset is asynchronous.
set_max_delay 3600 -ignore_clock_latency -from [get_ports rst_ring_n]
# Cut the hold check of rst_ring_n, because its synchronizer takes it at any edge.
set_false_path -hold -from [get_ports rst_ring_n]

# Bound rst_sns_n to its synchronizer below the sensor period, because the reset is asynchronous.
set_max_delay 9000 -ignore_clock_latency -from [get_ports rst_sns_n]
# Cut the hold check of rst_sns_n, because its synchronizer takes it at any edge.
set_false_path -hold -from [get_ports rst_sns_n]

# Bound ring to core crossings below the core period, because the clocks are asynchronous and the handshake
# takes the held data two core edges after its request.
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk]
# Cut the hold check of ring to core crossings, because the two-flop handshake tolerates any arrival.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk]

# Bound core to ring crossings below the ring period, because the clocks are asynchronous and the handshake
# takes the held data two ring edges after its request.
set_max_delay 3600 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_ring]
# Cut the hold check of core to ring crossings, because the two-flop handshake tolerates any arrival.
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_ring]

# Bound ring to sensor crossings below the sensor period, because the clocks are asynchronous and the
# handshake takes the held data two sensor edges after its request.
set_max_delay 9000 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_sns]
# Cut the hold check of ring to sensor crossings, because the two-flop handshake tolerates any arrival.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_sns]

# Bound sensor to ring crossings below the ring period, because the clocks are asynchronous and the
# handshake takes the held data two ring edges after its request.
set_max_delay 3600 -ignore_clock_latency -from [get_clocks clk_sns] -to [get_clocks clk_ring]
# Cut the hold check of sensor to ring crossings, because the two-flop handshake tolerates any arrival.
set_false_path -hold -from [get_clocks clk_sns] -to [get_clocks clk_ring]
