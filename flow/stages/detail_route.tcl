# Detailed routing

set stage detail_route
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

open_corner_stage fill
read_tree_constraints
set_routing_layers -signal [dict get $floorplan signal_layers] -clock [dict get $floorplan clock_layers]

# Route
set drc_report $layout_dir/reports/$stage.drc.rpt
file mkdir [file dirname $drc_report]
stage_message "routing in detail"
detailed_route -output_drc $drc_report -verbose 1

# Check antennas. The kit's technology LEF states no antenna rules and the kit has no diode cell, so a violation here
# means the wrong LEF was read, and the stage stops.
set antennas [check_antennas -report_file $layout_dir/reports/$stage.antenna.rpt]
if {$antennas > 0} {
  error "detail_route: $antennas antenna violations"
}
stage_message "no antenna violations"

save_stage
