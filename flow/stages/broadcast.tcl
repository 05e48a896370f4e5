# Release 1.4 layout, checked, compared and extracted

set stage broadcast
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
set reports $layout_dir/reports
file mkdir $reports

proc fail {text} {
  error "$::stage: $text"
}

# Read the spare layout with the patch
read_corner_views {slow fast}
read_def $layout_dir/broadcast_merged.def
read_tree_constraints
set block [ord::get_db_block]

# A DEF carries no global connection rules, so they are set again as the grid stage sets them
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VDDS -inst_pattern {^u_sensor$} -pin_pattern {^VDDS$} -power
global_connect
check_supplies
check_placement -verbose

# Check the wiring of the whole layout
drt::check_drc -output_file $reports/$stage.drc.rpt
set handle [open $reports/$stage.drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
if {$markers > 0} {
  fail "$markers routing markers"
}
stage_message "no routing marker in the whole layout; antenna is not checked, since the kit has no antenna rules"

# Hold every cell, net and wire to the spare layout but the stated nets
write_def $layout_dir/$stage.check.def
exec python3 flow/spares/routing_diff.py --base $layout_dir/spares.def --new $layout_dir/$stage.check.def \
  --plan $layout_dir/broadcast_plan.json --layers M1 M2 M3 --cells-unchanged >@ stdout
file delete $layout_dir/$stage.check.def

save_stage
write_verilog $layout_dir/$stage.v
write_sdc $layout_dir/$stage.sdc

# Time the extracted layout
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/$stage.spef
foreach corner {slow fast} {
  read_spef -corner $corner $layout_dir/$stage.spef
}
report_corner_summary "on the extracted layout with the broadcast patch"
report_tns -min
