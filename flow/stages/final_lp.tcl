# Final layout of the low-power version and its reports

set stage final
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

open_corner_stage detail_route
read_tree_constraints
set block [ord::get_db_block]
set reports $layout_dir/reports
file mkdir $reports

# Repair slew on the routed layout with the scan enables free, whose nets both modes hold constant, as the tree stage
# did before routing
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set nets_before [$net getName] [lsort [lmap pin [$net getITerms] {$pin getId}]]
  }
}
global_route -start_incremental
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Repair hold on the routed layout's extraction with 2 ps above the flow's margin. On the first layout (run lp-01) the
# router's extraction read the worst hold at FF 2.1 ps above sign-off's, at the ingress inputs and the east banks'
# write data.
repair_hold [expr {$hold_margin + 2}]

# Move only the new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Take the wires off every net whose pins changed or moved, and route them again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND} || [dict exists $touched $name]} {
    continue
  }
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [lsort [lmap pin [$net getITerms] {$pin getId}]]} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
stage_message "[expr {[llength [$block getInsts]] - [dict size $cells_before]}] cells added, [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $reports/$stage.route.rpt -verbose 1
filler_placement $filler_masters
global_connect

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
