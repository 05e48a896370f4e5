# Hand-off views

set stage views
source [file join [file dirname [info script]] stages common.tcl]
source [file join [file dirname [info script]] stages corners.tcl]

set corner $::env(VIEW_CORNER)
set view_dir $layout_dir/views
file mkdir $view_dir

# Read the final layout with this corner alone, so the timing model takes no other corner's clock-to-output
open_corner_stage final [list $corner]
read_tree_constraints

# Extract the wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/galax_harq_$corner.spef
read_spef $view_dir/galax_harq_$corner.spef
report_corner_slacks [list $corner]

# Write the timing model
write_timing_model -corner $corner -library_name galax_harq_$corner $view_dir/galax_harq_$corner.lib
stage_message "wrote galax_harq_$corner.lib and galax_harq_$corner.spef"

# Write the abstract, netlist and constraints once
if {$corner eq "slow"} {
  write_abstract_lef $view_dir/galax_harq.lef
  write_verilog $view_dir/galax_harq.v
  write_sdc $view_dir/galax_harq.sdc
  stage_message "wrote galax_harq.lef, galax_harq.v and galax_harq.sdc"
}
