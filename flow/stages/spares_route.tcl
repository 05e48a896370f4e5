# Tie nets routed around held wiring

set stage spares_route
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
set reports $layout_dir/reports
file mkdir $reports

# The router moves neighbouring wires to make way, whatever dont_touch says, so every routed net of the placed
# layout goes into a scratch copy as special wiring, which it never moves. Only the tie nets are left to route there.
exec python3 flow/spares/held_def.py hold --def $layout_dir/spares_place.def --nets $layout_dir/spares.tie_nets \
  --tech $tech_lef --out $layout_dir/spares_held.def >@ stdout
read_views
read_def $layout_dir/spares_held.def
set block [ord::get_db_block]
set handle [open $layout_dir/spares.tie_nets]
set tie_nets [split [string trim [read $handle]] \n]
close $handle
stage_message "[llength [$block getNets]] nets: [llength $tie_nets] tie nets to route, the rest held as special wiring"

# Route the tie nets on M2 and M3
set_routing_layers -signal M2-M3
global_route -congestion_report_file $reports/$stage.congestion.rpt
detailed_route -output_drc $reports/$stage.route.rpt -verbose 1

# Count the markers. Held wires are drawn here with their ends drawn out and clock wires widened by their extra
# spacing, so these markers overstate; the spliced layout gets the full check in the next stage.
set handle [open $reports/$stage.route.rpt]
set text [read $handle]
close $handle
set markers [regexp -all -line {^\s*violation type:} $text]
set spare_markers [regexp -all -line {^\s*srcs:.*spare_} $text]
stage_message "$spare_markers markers on tie nets or spares, [expr {$markers - $spare_markers}] between held wires"
save_stage

# Put the routed tie nets into the placed layout
exec python3 flow/spares/held_def.py splice --def $layout_dir/spares_place.def --nets $layout_dir/spares.tie_nets \
  --routed $layout_dir/$stage.def --out $layout_dir/spares_spliced.def >@ stdout
