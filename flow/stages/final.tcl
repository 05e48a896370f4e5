# Final layout and its reports

set stage final
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

open_corner_stage detail_route
read_tree_constraints
set reports $layout_dir/reports
file mkdir $reports

# Check placement, supplies and wiring
check_placement -verbose
check_supplies
set antennas [check_antennas -report_file $reports/$stage.antenna.rpt]
drt::check_drc -output_file $reports/$stage.drc.rpt
if {![file exists $reports/$stage.drc.rpt]} {
  error "final: the router's check wrote no $reports/$stage.drc.rpt"
}
set handle [open $reports/$stage.drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
stage_message "$markers routing markers, $antennas antenna violations"
run_hook final_checks $reports/$stage

# Write the layout before extraction, which drops the router's patches
save_stage
write_verilog $layout_dir/$stage.v
write_sdc $layout_dir/$stage.sdc

# Time the extracted layout at both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/$stage.spef
foreach corner {slow fast} {
  read_spef -corner $corner $layout_dir/$stage.spef
}
report_clock_skew
report_corner_summary "on the extracted layout"
report_design_area
report_tns -min
