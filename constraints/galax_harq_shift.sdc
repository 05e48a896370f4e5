# Galax-HARQ scan shift mode

# core clock
create_clock -name clk -period 10000 [get_ports clk]

# control ring clock
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

# sensor reference clock
create_clock -name clk_sns -period 10000 [get_ports clk_sns]

# Hold scan_en high, because every chain shifts and every clock gate is open in this mode.
set_case_analysis 1 [get_ports scan_en]

# Hold scan_mode high, because the tester drives the resets past their synchronizers in this mode.
set_case_analysis 1 [get_ports scan_mode]

# uncertainty, derates and port budgets
source [file join [file dirname [info script]] galax_harq_common.sdc]

# Bound rst_n below the shift period, because the tester holds it still while the chains shift.
set_max_delay 9000 -ignore_clock_latency -from [get_ports rst_n]
# Cut the hold check of rst_n, because the tester changes it only between shift sequences.
set_false_path -hold -from [get_ports rst_n]

# Bound rst_ring_n below the shift period, because the tester holds it still while the chains shift.
set_max_delay 9000 -ignore_clock_latency -from [get_ports rst_ring_n]
# Cut the hold check of rst_ring_n, because the tester changes it only between shift sequences.
set_false_path -hold -from [get_ports rst_ring_n]

# Bound rst_sns_n below the shift period, because the tester holds it still while the chains shift.
set_max_delay 9000 -ignore_clock_latency -from [get_ports rst_sns_n]
# Cut the hold check of rst_sns_n, because the tester changes it only between shift sequences.
set_false_path -hold -from [get_ports rst_sns_n]

# Bound ring to core crossings below the shift period, because the clocks stay asynchronous in this mode.
set_max_delay 9000 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk]
# Cut the hold check of ring to core crossings, because the two-flop handshake tolerates any arrival.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk]

# Bound core to ring crossings below the shift period, because the clocks stay asynchronous in this mode.
set_max_delay 9000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_ring]
# Cut the hold check of core to ring crossings, because the two-flop handshake tolerates any arrival.
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_ring]

# Bound ring to sensor crossings below the shift period, because the clocks stay asynchronous in this mode.
set_max_delay 9000 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_sns]
# Cut the hold check of ring to sensor crossings, because the two-flop handshake tolerates any arrival.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_sns]

# Bound sensor to ring crossings below the shift period, because the clocks stay asynchronous in this mode.
set_max_delay 9000 -ignore_clock_latency -from [get_clocks clk_sns] -to [get_clocks clk_ring]
# Cut the hold check of sensor to ring crossings, because the two-flop handshake tolerates any arrival.
set_false_path -hold -from [get_clocks clk_sns] -to [get_clocks clk_ring]
