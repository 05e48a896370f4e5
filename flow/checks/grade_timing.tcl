# Setup and hold endpoints of a grade layout in either timer

set session $::env(JUDGE_SESSION)
set out $::env(JUDGE_OUT)
set tree $::env(JUDGE_TREE)
set count 3000
puts "grade timing: session $session, stage $::env(JUDGE_STAGE)"

# Write each endpoint's worst path: reading, check, group, start, end, slack in ps
proc write_endpoints {handle reading} {
  foreach check {max min} {
    set ends [find_timing_paths -path_delay $check -sort_by_slack -group_path_count $::count -endpoint_path_count 1]
    foreach path_end $ends {
      set start [get_full_name [get_property $path_end startpoint]]
      set end [get_full_name [get_property $path_end endpoint]]
      set clock [get_property $path_end endpoint_clock]
      set group [expr {$clock in {"" NULL} ? "none" : [get_name $clock]}]
      puts $handle [join [list $reading $check $group $start $end [format %.2f [get_property $path_end slack]]] \t]
    }
    puts "grade timing: $reading $check [llength $ends] endpoints"

    # Time the SRAM clock gates' enables too, which may fall outside the worst endpoints
    set gate_enables [get_pins -quiet *u_gate.u_cell*/ENA]
    if {[llength $gate_enables]} {
      set gate_ends [find_timing_paths -path_delay $check -to $gate_enables -sort_by_slack -group_path_count 100 -endpoint_path_count 1]
      foreach path_end $gate_ends {
        set start [get_full_name [get_property $path_end startpoint]]
        set end [get_full_name [get_property $path_end endpoint]]
        set clock [get_property $path_end endpoint_clock]
        set group [expr {$clock in {"" NULL} ? "none" : [get_name $clock]}]
        puts $handle [join [list $reading $check $group $start $end [format %.2f [get_property $path_end slack]]] \t]
      }
      puts "grade timing: $reading $check [llength $gate_ends] SRAM gate enables"
    }
  }
}

if {$session eq "router"} {
  # Router: the stage's database at the slow and fast corners, with its own wire estimate or extraction
  set stage judge_$::env(JUDGE_STAGE)
  source $::env(JUDGE_COMMON)
  source $::env(JUDGE_CORNERS)
  open_corner_stage $::env(JUDGE_STAGE)
  if {$tree} {
    read_tree_constraints
  } else {
    read_constraints
  }
  switch $::env(JUDGE_PARASITICS) {
    placement { estimate_parasitics -placement -spef_file $out.spef }
    global_routing { estimate_parasitics -global_routing -spef_file $out.spef }
    default {
      foreach corner {slow fast} {
        read_spef -corner $corner $::env(JUDGE_PARASITICS)
      }
    }
  }
  source $::env(JUDGE_READINGS)
  set handle [open $out.router.tsv.partial w]
  foreach {reading script} [timer_readings] {
    eval $script
    write_endpoints $handle $reading
  }
  close $handle
  file rename -force $out.router.tsv.partial $out.router.tsv
} else {
  # Sign-off's timer: the stage's DEF at one corner, with the router's wires or sign-off's extraction
  foreach lef $::env(JUDGE_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(JUDGE_LIBS) {
    read_liberty $lib
  }
  read_def $::env(JUDGE_DEF)
  read_spef $::env(JUDGE_SPEF)
  report_parasitic_annotation
  set ::clock_tree_built $tree
  read_sdc $::env(JUDGE_SDC)
  if {$tree} {
    set_propagated_clock [all_clocks]
  }
  suppress_message STA 1010
  set handle [open $out.$session.tsv.partial w]
  write_endpoints $handle $session
  close $handle
  file rename -force $out.$session.tsv.partial $out.$session.tsv
}
puts "grade timing: done"
