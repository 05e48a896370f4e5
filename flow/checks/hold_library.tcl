# Library hold times of the hold paths

set stage hold_library
source [file join [file dirname [info script]] .. stages common.tcl]
source [file join [file dirname [info script]] .. stages corners.tcl]

set database $::env(HOLD_STAGE)
set corner $::env(HOLD_CORNER)
set report $::env(HOLD_REPORT)

# Read one corner and one mode, as sign-off does
open_corner_stage $database [list $corner]
read_tree_constraints
estimate_parasitics -placement

# Look up the hold arcs of one capture pin in its Liberty tables, at the slews of the timing graph. Every line of
# the delay calculation report must be known, so that a change of its layout stops the check rather than misreads it.
proc table_check {clock_pin data_pin clock_edge data_edge} {
  with_output_to_variable text {
    report_dcalc -from $clock_pin -to $data_pin -min -digits 3
  }
  set best {}
  set type ""
  set edges ""
  foreach line [split $text "\n"] {
    set line [string trimright $line]
    if {[regexp {^Arc type: (\S+)$} $line -> type]} {
      continue
    }
    if {[regexp {^\S+ ([\^v]) -> \S+ ([\^v])$} $line -> from to]} {
      set edges "$from$to"
      set rows {}
      set columns {}
      set slews [dict create]
      continue
    }
    if {[regexp {^-+ (\w+) = (-?[\d.]+)$} $line -> name value]} {
      dict set slews $name $value
      set row_name $name
      continue
    }
    if {[regexp {^\|\s+(\w+) = (-?[\d.]+)$} $line -> name value]} {
      dict set slews $name $value
      set column_name $name
      continue
    }
    if {[regexp {^\|((?:\s+-?[\d.]+)+)$} $line -> values]} {
      set columns $values
      continue
    }
    if {[regexp {^\s*(-?[\d.]+) \|(?:\s+-?[\d.]+)+$} $line -> value]} {
      lappend rows $value
      continue
    }
    if {[regexp {^Check = (-?[\d.]+)$} $line -> value]} {
      if {$type ne "hold" || $edges ne "$clock_edge$data_edge"} {
        continue
      }
      if {![dict exists $slews constrained_pin_transition] || ![dict exists $slews related_pin_transition]} {
        error "hold library: no slews in the hold arc of $data_pin"
      }
      set axes [dict create $row_name [join $rows -] $column_name [join $columns -]]
      if {$best eq {} || $value > [lindex $best 0]} {
        set best [list $value [dict get $slews constrained_pin_transition] [dict get $slews related_pin_transition] \
                    [dict get $axes constrained_pin_transition] [dict get $axes related_pin_transition]]
      }
      continue
    }
    if {[regexp {^(|Library: .*|Cell: .*|P = .*|v\s+-+|Table value = .*|PVT scale factor = .*|\.+)$} $line]} {
      continue
    }
    error "hold library: unread line in the delay calculation of $data_pin: $line"
  }
  if {$best eq {}} {
    error "hold library: no hold arc $clock_edge$data_edge from $clock_pin to $data_pin"
  }
  return $best
}

# Class each path as the hold path summary does
proc path_class {path_end} {
  set start [$path_end startpoint]
  set pin [$path_end pin]
  if {[$start is_top_level_port] || [$pin is_top_level_port]} {
    return port
  }
  if {[get_name [$path_end source_clk]] ne [get_name [$path_end target_clk]]} {
    return crossing
  }
  if {[regexp {^(fakeram7_\S+|pvt_sensor)$} [get_property [get_cells -of_objects $pin] ref_name]]} {
    return sram
  }
  if {[get_property $pin lib_pin_name] eq "SI"} {
    return scan
  }
  return data
}

# Write every endpoint that misses the repair target with its capture pin, slews and both hold times
set limit [expr {$hold_margin + $::env(HOLD_WINDOW)}]
set ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit]
stage_message "[llength $ends] endpoints below $limit ps of hold slack at the $corner corner with $::env(SDC)"
set handle [open $report w]
puts $handle "hold library of $database.odb, $corner corner, constraints $::env(SDC), slack below $limit ps"
puts $handle "endpoints [llength $ends]"
puts $handle [join {endpoint class master pin data_edge clock_edge slack hold table data_slew clock_slew
                    data_axis clock_axis driver} "\t"]
set count 0
foreach path_end $ends {
  set pin [$path_end pin]
  set name [get_full_name $pin]
  set class [path_class $path_end]
  set data_edge [$path_end end_transition]
  set slack [format %.3f [expr {[$path_end slack] * 1e12}]]

  # Name the cell that drives the data pin
  set driver port
  foreach source [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set driver [get_property [get_cells -of_objects $source] ref_name]
  }

  if {[$pin is_top_level_port]} {
    puts $handle [join [list $name $class - - $data_edge - $slack - - - - - - $driver] "\t"]
    continue
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set clock_path [$path_end target_clk_path]
  set clock_pin [$clock_path pin]
  set clock_edge [$clock_path edge]
  set hold [format %.3f [expr {[$path_end margin] * 1e12}]]
  lassign [table_check $clock_pin $pin $clock_edge $data_edge] table data_slew clock_slew data_axis clock_axis
  puts $handle [join [list $name $class $master [get_property $pin lib_pin_name] $data_edge $clock_edge $slack $hold \
                      $table $data_slew $clock_slew $data_axis $clock_axis $driver] "\t"]
  if {[incr count] % 1000 == 0} {
    stage_message "$count capture pins looked up"
  }
}
close $handle
stage_message "wrote $report"
