# Timing ECO on the routed layout

set stage eco
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

open_corner_stage final
read_tree_constraints
set block [ord::get_db_block]

# Time the layout on sign-off's parasitics where a sign-off run of this layout has left them, else on an extraction of
# its own
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
set spef_files [list $spef_dir/SS.spef $spef_dir/FF.spef]
set spef_current [expr {$spef_dir ne "" && [file exists [lindex $spef_files 0]] && [file exists [lindex $spef_files 1]]}]
if {$spef_current && [file mtime [lindex $spef_files 0]] < [file mtime $layout_dir/final.odb]} {
  stage_message "$spef_dir is older than final.odb, so it is not used"
  set spef_current 0
}
if {$spef_current} {
  read_spef -corner slow [lindex $spef_files 0]
  read_spef -corner fast [lindex $spef_files 1]
  stage_message "timing on the parasitics in $spef_dir"
} else {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  stage_message "timing on an extraction of the final layout"
}
report_corner_summary "before the ECO"

# Take the fillers out of the way, then note every cell's master and place, and every net's pins, to find what the
# repair touches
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

# Repair the last setup and hold misses. Ends that meet hold get no padding here, because every net that the repair
# touches is routed again.
global_route -start_incremental
repair_timing -setup -verbose {*}[run_hook late_setup_options]
repair_hold 0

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
check_placement -verbose

# Take the wires off every net whose pins changed or moved, so the router lays them again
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

# Route the touched nets, then fill the rows again
global_route -end_incremental
detailed_route -output_drc $layout_dir/reports/$stage.route.rpt -verbose 1
filler_placement $filler_masters
global_connect
check_supplies
check_placement -verbose

# Check the wiring and write the layout before extraction
set reports $layout_dir/reports
drt::check_drc -output_file $reports/$stage.drc.rpt
set antennas [check_antennas -report_file $reports/$stage.antenna.rpt]
stage_message "$antennas antenna violations"
save_stage
write_verilog $layout_dir/$stage.v
write_sdc $layout_dir/$stage.sdc

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_corner_summary "after the ECO"
report_tns -min
