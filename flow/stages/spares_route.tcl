# Tie nets routed around held wiring

set stage spares_route
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
set reports $layout_dir/reports
file mkdir $reports

source [file join [file dirname [info script]] eco_steps.tcl]

# Route the tie nets on M2 and M3 with every other routed net held
lassign [route_in_scratch $layout_dir/spares_place.def $layout_dir/spares.tie_nets $layout_dir/spares_held.def "tie nets"] \
  tie_nets text
set block [ord::get_db_block]

# Count the markers. Held wires are drawn here with their ends drawn out and clock wires widened by their extra
# spacing, so these markers overstate; the spliced layout gets the full check in the next stage.
set markers [regexp -all -line {^\s*violation type:} $text]
set spare_markers [regexp -all -line {^\s*srcs:.*spare_} $text]
stage_message "$spare_markers markers on tie nets or spares, [expr {$markers - $spare_markers}] between held wires"
save_stage

# Put the routed tie nets into the placed layout
exec python3 flow/spares/held_def.py splice --def $layout_dir/spares_place.def --nets $layout_dir/spares.tie_nets \
  --routed $layout_dir/$stage.def --out $layout_dir/spares_spliced.def >@ stdout
