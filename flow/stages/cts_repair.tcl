# Clock tree timing repair

set stage cts_repair
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

open_corner_stage scan_restitch
read_tree_constraints
estimate_parasitics -placement
report_corner_summary "before repair"

# Repair slew, capacitance and fanout
repair_design

# Repair setup at the slow corner and hold at the fast one
repair_timing -setup -verbose {*}[run_hook setup_options]
repair_hold $hold_margin

# Win back the setup slack that the hold cells took when they pushed their neighbours aside
repair_timing -setup -verbose {*}[run_hook setup_options] {*}[run_hook late_setup_options]

# Legalize
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_corner_summary "after repair"
report_design_area

save_stage
