# Global placement

set stage global_place
source [file join [file dirname [info script]] common.tcl]

open_stage scan_swap
read_constraints
set block [ord::get_db_block]

# Stop on endpoints that no constraint reaches
set open_endpoints [open_endpoints]
if {[llength $open_endpoints]} {
  error "global_place: [llength $open_endpoints] unconstrained endpoints, such as [lrange $open_endpoints 0 9]"
}

# Stop on a macro off the core, off the grid or on another one
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "global_place: [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "global_place: [$inst getName] lies off the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "global_place: [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "global_place: [$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
check_supplies
stage_message "[llength $macros] macros legal, every supply pin connected"

# Place for timing; a target density under the default leaves room in the datapath for the tree and repair buffers
set density 0.65
global_placement -timing_driven -density $density

estimate_parasitics -placement
report_timing_summary "after global placement"

save_stage
report_congestion
