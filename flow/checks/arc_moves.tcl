# Timing models and paths of one layout in the router's timer

set stage arc_moves
source [file join [file dirname [info script]] .. stages common.tcl]
source [file join [file dirname [info script]] .. stages corners.tcl]

set corner $::env(ARC_CORNER)
set out_dir $::env(ARC_OUT)
file mkdir $out_dir
set parasitics [expr {$::env(ARC_SPEF) eq "extract" ? "extracted here" : $::env(ARC_SPEF)}]
puts "arc moves: layout $::env(ARC_STAGE), corner $corner, parasitics $parasitics"

# Read the layout with this corner alone, as the views are written
open_corner_stage $::env(ARC_STAGE) [list $corner]

# Take the listed nets' wires out of this session. The database on disk is never written.
if {[info exists ::env(ARC_CUT_NETS)] && $::env(ARC_CUT_NETS) ne ""} {
  set handle [open $::env(ARC_CUT_NETS)]
  set names [split [string trim [read $handle]] \n]
  close $handle
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "arc moves: no routed net $name in $::env(ARC_STAGE)"
    }
    odb::dbWire_destroy [$net getWire]
  }
  puts "arc moves: took the wires of [llength $names] nets out of the session"
}

# Read the view's constraints, and extract the wires as the views do or read a SPEF file. Read alone, the view's own
# SPEF file gave tables up to 0.27 ps off the slow model, so the views are matched by the first way only.
read_tree_constraints
if {$::env(ARC_SPEF) eq "extract"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/parasitics.spef
  read_spef $out_dir/parasitics.spef
} else {
  read_spef $::env(ARC_SPEF)
}
report_parasitic_annotation

# Read the paths behind the tables that move
set handle [open $::env(ARC_PATHS)]
set paths [split [string trim [read $handle]] \n]
close $handle

# Readings of the timer. The router's own settings come from a file of its own, as a list of names and scripts.
source $::env(ARC_READINGS)
set readings [timer_readings]
foreach name $::env(ARC_READING_NAMES) {
  if {![dict exists $readings $name]} {
    error "arc moves: no reading $name in $::env(ARC_READINGS)"
  }
}

# Report a path in full. OpenROAD runs the body of with_output_to_variable in a scope of its own and hides its
# errors, so the command is given whole and the report is checked here.
proc report_path {handle reading pin option delay} {
  set ports [get_ports -quiet $pin]
  if {[llength $ports] != 1} {
    error "arc moves: $pin is not one port"
  }
  with_output_to_variable text [list report_checks $option $ports -path_delay $delay -format full_clock_expanded \
    -fields {input_pin slew cap net} -digits 3]
  if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
    error "arc moves: no $delay path $option $pin in reading $reading"
  }
  puts $handle "arc moves: path $reading $pin\n$text"
}

# Write the timing model and time the paths in every reading
set report [open $out_dir/paths.rpt.partial w]
foreach name $::env(ARC_READING_NAMES) {
  eval [dict get $readings $name]
  write_timing_model -corner $corner -library_name galax_harq_$corner $out_dir/$name.lib
  foreach line $paths {
    lassign [split $line \t] pin kind side option delay
    report_path $report $name $pin $option $delay
  }
  puts "arc moves: reading $name, wrote $out_dir/$name.lib and [llength $paths] paths"
}
puts $report "arc moves: end"
close $report
file rename -force $out_dir/paths.rpt.partial $out_dir/paths.rpt
puts "arc moves: wrote $out_dir/paths.rpt"
