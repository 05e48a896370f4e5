# Global routing

set stage global_route
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

open_corner_stage cts_repair
read_tree_constraints

# Route signals up to M7 and clocks from M4, and keep M8 and M9 for the supply mesh
set_routing_layers -signal [dict get $floorplan signal_layers] -clock [dict get $floorplan clock_layers]
set_global_routing_layer_adjustment [dict get $floorplan signal_layers] 0.25

# Route
set congestion_report $layout_dir/reports/$stage.congestion.rpt
file mkdir [file dirname $congestion_report]
global_route -congestion_report_file $congestion_report -verbose
estimate_parasitics -global_routing
report_corner_summary "on the global routes, before repair"

# Repair on the routes, and route again what the repair touched
global_route -start_incremental
repair_design
repair_timing -setup -verbose {*}[run_hook setup_options] {*}[run_hook late_setup_options]
repair_hold $hold_margin
repair_timing -setup -verbose {*}[run_hook setup_options] {*}[run_hook late_setup_options]
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $congestion_report

# Check antennas on the routes
check_antennas -report_file $layout_dir/reports/$stage.antenna.rpt

estimate_parasitics -global_routing
report_clock_skew
report_corner_summary "on the global routes, after repair"
report_design_area

save_stage
