# Hand-off constraints of one mode

set stage views_sdc
source [file join [file dirname [info script]] stages common.tcl]
source [file join [file dirname [info script]] stages corners.tcl]

set mode $::env(VIEW_MODE)
set view_dir $::env(VIEW_DIR)

# Read the slow corner's extraction first, so the port budgets take the register nearest the mean arrival as sign-off does
open_corner_stage $::env(VIEW_STAGE) {slow}
read_spef $view_dir/galax_harq_slow.spef
read_tree_constraints

write_sdc $view_dir/galax_harq_$mode.sdc
stage_message "wrote galax_harq_$mode.sdc from $::env(SDC)"
