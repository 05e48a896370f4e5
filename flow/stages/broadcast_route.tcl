# Release 1.4 links routed around held wiring

set stage broadcast_route
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
set reports $layout_dir/reports
file mkdir $reports

source [file join [file dirname [info script]] eco_steps.tcl]

# Stop unless the base is release 1.3's spare layout
set base_md5 c65e3a0eb512c578b48ddd6622468a62
set found_md5 [lindex [exec md5sum $layout_dir/spares.def] 0]
if {$found_md5 ne $base_md5} {
  fail "spares.def has md5 $found_md5, not release 1.3's $base_md5"
}
stage_message "spares.def is release 1.3's layout (md5 $found_md5)"

# Route the links and the new net on M2 and M3 with every other routed net held
lassign [route_in_scratch $layout_dir/broadcast_pruned.def $layout_dir/broadcast.route_nets \
  $layout_dir/broadcast_held.def "links and new nets"] route_nets text
set block [ord::get_db_block]

# Count the markers. Each link ends on a pin that the held wiring of its own net still covers here, and held wires
# are drawn with their ends drawn out, so these markers overstate; the merged layout gets the full check.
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
