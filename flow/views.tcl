# Hand-off views

set stage views
source [file join [file dirname [info script]] stages common.tcl]
source [file join [file dirname [info script]] stages corners.tcl]

set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set work_dir $::env(VIEW_WORK_DIR)
file mkdir $view_dir $work_dir

# Read the final layout with this corner alone, so the timing model takes no other corner's clock-to-output
open_corner_stage $::env(VIEW_STAGE) [list $corner]
read_tree_constraints

# Extract the wires, or take a sign-off run's extraction of this corner where one is named
if {[info exists ::env(VIEW_PARASITICS)] && $::env(VIEW_PARASITICS) ne ""} {
  set signoff_spef $::env(VIEW_PARASITICS)/[dict get {slow SS typical TT fast FF} $corner].spef
  file copy -force $signoff_spef $view_dir/galax_harq_$corner.spef
  stage_message "parasitics from $signoff_spef"
} else {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $view_dir/galax_harq_$corner.spef
}
read_spef $view_dir/galax_harq_$corner.spef
report_corner_slacks [list $corner]

# Write the timing model
write_timing_model -corner $corner -library_name galax_harq_$corner $view_dir/galax_harq_$corner.lib
stage_message "wrote galax_harq_$corner.lib and galax_harq_$corner.spef"

# Write the abstract and the netlists once
if {$corner eq "slow"} {
  # Write the abstract with every used layer blocked, for flow/views_lef.py to open at the pins
  write_abstract_lef -bloat_occupied_layers $work_dir/galax_harq.lef

  # Leave taps, decaps and fillers out of the logical netlist, and keep them in the one with supplies
  set physical_cells {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {!$signals} {
        lappend physical_cells [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_cells $view_dir/galax_harq.v
  write_verilog -include_pwr_gnd $view_dir/galax_harq_pg.v
  stage_message "wrote the abstract, galax_harq.v and galax_harq_pg.v; [llength $physical_cells] physical-only masters left out"
}
