# Galax-HARQ constraints shared by both modes

# uncertainty
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM macros by 10%, because their Liberty views exist at the typical corner only.
foreach memory {fakeram7_2048x39 fakeram7_64x28} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$memory]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$memory]
}

# Derate the sensor macro by 10% as well, because its views carry one figure for every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */pvt_sensor]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */pvt_sensor]

# port drivers
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# port loads by neighbour
set_load 4 [get_ports in_ready]
set_load 10 [get_ports {out_valid out_llr* out_sop out_eop out_id* out_active}]
set_load 6 [get_ports {ring_out ring_out_valid}]
set_load 6 [get_ports sns_alarm]
set_load 4 [get_ports scan_out*]

# Take every port budget from the mean clock arrival at the registers, so the tree's insertion delay cancels.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival clk_ring]
set sensor [at_mean_arrival clk_sns]

# ingress, west, on clk
set ingress_inputs [get_ports {in_valid in_sop in_llr* in_hdr*}]
set_input_delay {*}$core -max 355 $ingress_inputs
set_input_delay {*}$core -min 0 $ingress_inputs
set_output_delay {*}$core -max 355 [get_ports in_ready]
set_output_delay {*}$core -min 0 [get_ports in_ready]

# egress, east, on clk
set egress_outputs [get_ports {out_valid out_llr* out_sop out_eop out_id* out_active}]
set_input_delay {*}$core -max 445 [get_ports out_credit]
set_input_delay {*}$core -min 0 [get_ports out_credit]
set_output_delay {*}$core -max 445 $egress_outputs
set_output_delay {*}$core -min 0 $egress_outputs

# control ring, north, on clk_ring
set ring_inputs [get_ports {ring_in ring_in_valid}]
set ring_outputs [get_ports {ring_out ring_out_valid}]
set_input_delay {*}$ring -max 1800 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 1800 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# alarm, north, on clk_sns
set_output_delay {*}$sensor -max 4000 [get_ports sns_alarm]
set_output_delay {*}$sensor -min 0 [get_ports sns_alarm]

# Give chains 0 to 15 the core egress budget, chain 16 the ring budget and chain 17 the alarm budget, because
# each chain carries the registers of one clock.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 445 [get_ports $core_scan_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core -max 445 [get_ports $core_scan_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$ring -max 1800 [get_ports {scan_in[16]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring -max 1800 [get_ports {scan_out[16]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[16]}]
set_input_delay {*}$sensor -max 4000 [get_ports {scan_in[17]}]
set_input_delay {*}$sensor -min 0 [get_ports {scan_in[17]}]
set_output_delay {*}$sensor -max 4000 [get_ports {scan_out[17]}]
set_output_delay {*}$sensor -min 0 [get_ports {scan_out[17]}]
