# Spare cell layout, filled, checked and extracted

set stage spares
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] eco_steps.tcl]
set reports $layout_dir/reports
file mkdir $reports

# Read the placed layout with the routed tie nets
read_corner_views {slow fast}
read_def $layout_dir/spares_spliced.def
read_tree_constraints
set block [ord::get_db_block]
source $layout_dir/spares_plan.tcl

# Hold the spares and their tie nets
set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr spares
  }
}
foreach name $spare_tie_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    fail "tie net $name is missing or not routed"
  }
  $net setDoNotTouch 1
}
if {$spares != [llength $spare_cells]} {
  fail "$spares spares in the layout, [llength $spare_cells] in the plan"
}
stage_message "$spares spares and [llength $spare_tie_nets] routed tie nets"

# Fill the rest of the gaps and connect the supplies
filler_placement -prefix FILLER_SPARE_ $filler_masters
connect_supplies

# Check antennas and wiring
set markers [routing_markers]
if {$markers > 0} {
  fail "$markers routing markers"
}
stage_message "no routing marker, $antenna_note"

# Hold every cell, net and wire of the base to the base DEF
write_def $layout_dir/$stage.check.def
set filler_file $layout_dir/$stage.fillers
set handle [open $filler_file w]
puts $handle [join [lmap item $spare_fillers {lindex $item 0}] \n]
close $handle
exec python3 flow/spares/routing_diff.py --base $layout_dir/eco_erasure.def --new $layout_dir/$stage.check.def \
  --nets $layout_dir/spares.tie_nets --layers M1 M2 M3 --removed $filler_file --added spare_* FILLER_SPARE_* >@ stdout
file delete $layout_dir/$stage.check.def

# Save, extract and time the layout
save_extracted "on the extracted layout with the spares"
