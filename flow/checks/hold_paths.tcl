# Hold paths before repair

set stage hold_paths
source [file join [file dirname [info script]] .. stages common.tcl]
source [file join [file dirname [info script]] .. stages corners.tcl]

set database $::env(HOLD_STAGE)
set corner $::env(HOLD_CORNER)
set report $::env(HOLD_REPORT)

# Read one corner and one mode, as sign-off does
open_corner_stage $database [list $corner]
read_tree_constraints
estimate_parasitics -placement

# Write every endpoint that misses the repair target, each with its worst path and the clock paths in full
set limit [expr {$hold_margin + $::env(HOLD_WINDOW)}]
set ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit]
stage_message "[llength $ends] endpoints below $limit ps of hold slack at the $corner corner with $::env(SDC)"
with_output_to_variable paths {
  report_checks -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit \
    -format full_clock_expanded -fields {slew}
}
set handle [open $report w]
puts $handle "hold paths of $database.odb, $corner corner, constraints $::env(SDC), slack below $limit ps"
puts $handle "endpoints [llength $ends]"
puts $handle $paths
close $handle
stage_message "wrote $report"
