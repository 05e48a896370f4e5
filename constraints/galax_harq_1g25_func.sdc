# Galax-HARQ functional mode, 1.25 GHz speed grade: the base's functional mode with clk at 800 ps and a setup-only
# false path from the scan inputs

# core clock
create_clock -name clk -period 800 [get_ports clk]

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

# Bound rst_n to its synchronizer within the core period, because the reset is asynchronous.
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

# Bound ring to core crossings within the core period, because the clocks are asynchronous and the handshake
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

# Cut the setup check of the scan inputs in functional mode, because scan_en is held low, so every scan flip-flop
# takes D and never SI, and the kit's SDFH cells keep an unconditional SI setup arc beside their conditional ones.
# The hold check stays, since sign-off keeps the hold of every clocked port. The paths are named from the ports, so
# the exception still matches after the chains are restitched. Proof: make GRADE=1g25 scan-in-paths finds that each
# scan_in port reaches scan flip-flop SI pins and nothing else, and that every SE pin is driven by scan_en alone; the
# routed netlist's equivalence with the RTL, scan_en held at 0, shows that no scan input changes a register or port.
set_false_path -setup -from [get_ports {scan_in[*]}]
