# Worst setup path of each spare class

set out $::env(DETOUR_OUT)
source $::env(DETOUR_CLASSES)
puts "spare detour: timing $::env(DETOUR_DEF) with $::env(DETOUR_SPEF)"

# Read the sign-off layout and extraction at SS
foreach lef $::env(DETOUR_LEFS) {
  read_lef $lef
}
foreach lib $::env(DETOUR_LIBS) {
  read_liberty $lib
}
read_def $::env(DETOUR_DEF)
read_spef $::env(DETOUR_SPEF)
report_parasitic_annotation
set ::clock_tree_built 1
read_sdc $::env(DETOUR_SDC)
set_propagated_clock [all_clocks]
suppress_message STA 1010

# Class an endpoint by its instance, as the class slack check does
proc endpoint_class {end} {
  set instance [regsub {/[^/]*$} $end ""]
  foreach {name patterns} $::classes {
    foreach pattern $patterns {
      if {[string match $pattern $instance]} {
        return $name
      }
    }
  }
  return $::default_class
}

proc microns {box} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
            [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
}

# Find the worst clk setup path of each class among every endpoint's worst path
set ends [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1000000 -endpoint_path_count 1]
set handle [open $out.partial w]
puts $handle [join [list layout $::env(DETOUR_DEF) $::env(DETOUR_SPEF)] \t]
set worst [dict create]
set count 0
foreach path_end $ends {
  set clock [get_property $path_end endpoint_clock]
  if {$clock in {"" NULL} || [get_name $clock] ne "clk"} {
    continue
  }
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  set class [endpoint_class $end]
  puts $handle [join [list endpoint $class $start $end [format %.3f $slack]] \t]
  incr count
  if {![dict exists $worst $class]} {
    dict set worst $class $path_end
  }
}
puts "spare detour: [llength $ends] setup endpoints, $count of them clocked by clk"

# Write each worst path's instances in path order with their boxes in um
dict for {class path_end} $worst {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set slack [format %.3f [get_property $path_end slack]]
  set points [get_property $path_end points]
  puts $handle [join [list path $class $start $end $slack [llength $points]] \t]
  set seen {}
  foreach point $points {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} {
      puts $handle [join [list port $class $name] \t]
      continue
    }
    set instance [sta::sta_to_db_inst [$pin instance]]
    set master [$instance getMaster]
    if {[$master isBlock]} {
      puts $handle [join [list macro $class $name [$master getName]] \t]
      continue
    }
    set instance_name [get_full_name [$pin instance]]
    if {$instance_name in $seen} {
      continue
    }
    lappend seen $instance_name
    puts $handle [join [list cell $class $instance_name [$master getName] {*}[microns [$instance getBBox]]] \t]
  }
  puts "spare detour: $class worst path $start to $end, slack $slack ps, [llength $seen] cells"
}
puts $handle "done"
close $handle
file rename -force $out.partial $out
puts "spare detour: wrote $out"
