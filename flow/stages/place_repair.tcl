# Placement timing repair

set stage place_repair
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

open_stage detail_place
read_constraints

# Give every switching port a buffer of its own, as sign-off asks, and keep it through the repairs
run_hook keep_port_buffers
buffer_ports -inputs -outputs

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Repair setup at the slow corner
estimate_parasitics -placement
report_timing_summary "before repair"
repair_timing -setup -verbose {*}[run_hook setup_options]

# Legalize
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_timing_summary "after repair"
report_design_area

save_stage
write_verilog $layout_dir/$stage.v
