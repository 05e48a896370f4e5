# Release 1.4 links routed around held wiring

set stage broadcast_route
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
set reports $layout_dir/reports
file mkdir $reports

proc fail {text} {
  error "$::stage: $text"
}

# Stop unless the base is release 1.3's spare layout
set base_md5 c65e3a0eb512c578b48ddd6622468a62
set found_md5 [lindex [exec md5sum $layout_dir/spares.def] 0]
if {$found_md5 ne $base_md5} {
  fail "spares.def has md5 $found_md5, not release 1.3's $base_md5"
}
stage_message "spares.def is release 1.3's layout (md5 $found_md5)"

# Hold every routed net as special wiring, so that the router moves none of it, and leave the links and the new net
# to route
exec python3 flow/spares/held_def.py hold --def $layout_dir/broadcast_pruned.def --nets $layout_dir/broadcast.route_nets \
  --tech $tech_lef --out $layout_dir/broadcast_held.def >@ stdout
read_views
read_def $layout_dir/broadcast_held.def
set block [ord::get_db_block]
set handle [open $layout_dir/broadcast.route_nets]
set route_nets [split [string trim [read $handle]] \n]
close $handle
stage_message "[llength [$block getNets]] nets: [llength $route_nets] to route, the rest held as special wiring"

# Route them on M2 and M3
set_routing_layers -signal M2-M3
global_route -congestion_report_file $reports/$stage.congestion.rpt
detailed_route -output_drc $reports/$stage.route.rpt -verbose 1

# Count the markers. Each link ends on a pin that the held wiring of its own net still covers here, and held wires
# are drawn with their ends drawn out, so these markers overstate; the merged layout gets the full check.
set handle [open $reports/$stage.route.rpt]
set text [read $handle]
close $handle
set markers [regexp -all -line {^\s*violation type:} $text]
stage_message "$markers markers in the scratch copy"
foreach name $route_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    fail "$name was not routed"
  }
}
save_stage

# Put the routed nets into the pruned layout and fold each link into the net it joins
exec python3 flow/spares/held_def.py splice --def $layout_dir/broadcast_pruned.def --nets $layout_dir/broadcast.route_nets \
  --routed $layout_dir/$stage.def --out $layout_dir/broadcast_spliced.def >@ stdout
exec python3 flow/metal/plan.py merge --def $layout_dir/broadcast_spliced.def --json $layout_dir/broadcast_plan.json \
  --out $layout_dir/broadcast_merged.def >@ stdout
