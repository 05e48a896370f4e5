# Release 1.4 layout, checked, compared and extracted

set stage broadcast
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
set reports $layout_dir/reports
file mkdir $reports

source [file join [file dirname [info script]] eco_steps.tcl]

# Read the spare layout with the patch
read_corner_views {slow fast}
read_def $layout_dir/broadcast_merged.def
read_tree_constraints
set block [ord::get_db_block]

# Connect the supplies and check the wiring of the whole layout
connect_supplies
set markers [routing_markers]
if {$markers > 0} {
  fail "$markers routing markers"
}
stage_message "no routing marker in the whole layout, $antenna_note"

# Hold every cell, net and wire to the spare layout but the stated nets
write_def $layout_dir/$stage.check.def
exec python3 flow/spares/routing_diff.py --base $layout_dir/spares.def --new $layout_dir/$stage.check.def \
  --plan $layout_dir/broadcast_plan.json --layers M1 M2 M3 --cells-unchanged >@ stdout
file delete $layout_dir/$stage.check.def

# Save, extract and time the layout
save_extracted "on the extracted layout with the broadcast patch"
