# Scan restitch

set stage scan_restitch
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

open_corner_stage cts
read_tree_constraints

# Order each chain by clock leaf, so that consecutive flip-flops share their leaf buffer
source [file join [file dirname [info script]] .. scan restitch.tcl]
global_connect
check_supplies
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corner_summary "after the restitch, before repair"

save_stage
write_verilog $layout_dir/$stage.v
