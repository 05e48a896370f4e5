# Setup paths of the routed layout in either timer

set session $::env(TIMER_SESSION)
set report_file $::env(TIMER_REPORT)
set paths_file $::env(TIMER_PATHS)
set patch_pin eco_erase_select/Y
set path_count 20
puts "timers: session $session, layout $::env(TIMER_DEF), parasitics $::env(TIMER_SPEF)"

# Read the kit, the macros and the routed layout
foreach lef $::env(TIMER_LEFS) {
  read_lef $lef
}
foreach lib $::env(TIMER_LIBS) {
  read_liberty $lib
}
read_def $::env(TIMER_DEF)

# Read the parasitics ahead of the constraints, because the port budgets count from the mean clock arrival
read_spef $::env(TIMER_SPEF)
report_parasitic_annotation
set ::clock_tree_built 1
read_sdc $::env(TIMER_SDC)
set_propagated_clock [all_clocks]

# Silence the warning that clk and clk_ring have no common period, because it would land in the path reports. Their
# crossings are bounded by set_max_delay.
suppress_message STA 1010
foreach name {eco_erase_read eco_erase_select} {
  if {[get_cells -quiet $name] eq ""} {
    error "timers: no cell $name in $::env(TIMER_DEF)"
  }
}

# Readings of the timer. The router's own settings come from a file of its own, as a list of names and scripts.
set readings {signoff {}}
if {[info exists ::env(TIMER_READINGS)] && $::env(TIMER_READINGS) ne ""} {
  source $::env(TIMER_READINGS)
  set readings [timer_readings]
}
set first_reading [lindex $readings 0]

# Find exactly the one object of a name
proc one {kind name} {
  set objects [get_${kind}s -quiet $name]
  if {[llength $objects] != 1 || [expr {$kind eq "lib_cell" ? [get_name $objects] : [get_full_name $objects]}] ne $name} {
    error "timers: $name is not one $kind"
  }
  return $objects
}

# A path starts at an input port or at the output pin of a register, which is given as the first pin it passes.
proc path_args {start through to} {
  lassign $start kind name
  set args [expr {$kind eq "port" ? [list -from [one port $name]] : [list -through [one pin $name]]}]
  if {$through ne ""} {
    lappend args -through [one pin $through]
  }
  return [concat $args [list -to [one pin $to]]]
}

proc start_ref {pin} {
  return [list [expr {[$pin is_top_level_port] ? "port" : "pin"}] [get_full_name $pin]]
}

# Pick the paths in the first reading: the worst through the patch and the worst endpoints of the design
if {![file exists $paths_file]} {
  eval [dict get $readings $first_reading]
  set handle [open $paths_file.partial w]
  set patch [find_timing_paths -path_delay max -through [get_pins $patch_pin]]
  if {$patch eq ""} {
    error "timers: no setup path through $patch_pin"
  }
  puts $handle [join [list patch {*}[start_ref [get_property $patch startpoint]] $patch_pin [get_full_name [get_property $patch endpoint]]] \t]
  set worst_paths [lrange [find_timing_paths -path_delay max -sort_by_slack -group_path_count $path_count -endpoint_path_count 1] 0 $path_count-1]
  if {[llength $worst_paths] != $path_count} {
    error "timers: [llength $worst_paths] setup paths, not $path_count"
  }
  set index 0
  foreach path_end $worst_paths {
    incr index
    puts $handle [join [list worst$index {*}[start_ref [get_property $path_end startpoint]] {} [get_full_name [get_property $path_end endpoint]]] \t]
  }
  close $handle
  file rename $paths_file.partial $paths_file
  puts "timers: wrote the patch path and $index worst paths to $paths_file"
}
set paths {}
set handle [open $paths_file]
foreach line [split [string trim [read $handle]] \n] {
  lassign [split $line \t] label kind from through to
  lappend paths $label [list [list $kind $from] $through $to]
}
close $handle
puts "timers: [dict size $paths] paths from $paths_file"

set report [open $report_file.partial w]

# Report a path in full. OpenROAD runs the body of with_output_to_variable in a scope of its own and hides its
# errors, so the command is given whole and the report is checked here.
proc report_path {reading label options} {
  with_output_to_variable text [list report_checks -path_delay max {*}$options -format full_clock_expanded \
    -fields {input_pin slew cap} -digits 3]
  if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
    error "timers: no setup path $label in reading $reading"
  }
  puts $::report "timers: path $reading $label\n$text"
}

proc report_reading {reading labels} {
  set worst [find_timing_paths -path_delay max -path_group clk]
  set period [get_property [get_clocks clk] period]
  puts $::report "timers: worst $reading clk [format %.3f [get_property $worst slack]] period [format %.3f $period]"
  report_path $reading patch_own [list -through [one pin $::patch_pin]]
  foreach label $labels {
    report_path $reading $label [path_args {*}[dict get $::paths $label]]
  }
  puts "timers: $reading done"
}

# Time every path in every reading
foreach {reading script} $readings {
  eval $script
  report_reading $reading [dict keys $paths]
}

# Time the patch again with the cells that the ECO's setup repair took to SLVT on their base masters
if {[info exists ::env(TIMER_SWAPS)] && $::env(TIMER_SWAPS) ne ""} {
  set handle [open $::env(TIMER_SWAPS)]
  set swaps [split [string trim [read $handle]] \n]
  close $handle
  foreach line $swaps {
    lassign [split $line \t] name base repaired
    replace_cell [one cell $name] [one lib_cell $base]
  }
  puts "timers: [llength $swaps] cells back on their base masters"
  foreach {reading script} $readings {
    eval $script
    report_reading $reading/base patch
  }
  foreach line $swaps {
    lassign [split $line \t] name base repaired
    replace_cell [one cell $name] [one lib_cell $repaired]
  }
}

# Time every path again without the derates
unset_timing_derate
foreach {reading script} $readings {
  eval $script
  report_reading $reading/underated [dict keys $paths]
}

puts $report "timers: end"
close $report
file rename -force $report_file.partial $report_file
puts "timers: wrote $report_file"
