# Hand-off views in the timer

set top $::env(VIEWS_TOP)
puts "views_sta: $::env(VIEWS_LABEL)"

# Read the libraries, the netlist and its parasitics
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design $top
if {$::env(VIEWS_SPEF) ne ""} {
  read_spef $::env(VIEWS_SPEF)
}

# Read the constraints as the routed block takes them, with port budgets from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
puts "views_sta: clocks [lmap clock [all_clocks] {get_name $clock}]"

report_checks -path_delay max -format full_clock_expanded
report_checks -path_delay min -format full_clock_expanded
report_worst_slack -max
report_worst_slack -min

# Write the worst setup and hold path of each port that is asked for
set handle [open $::env(VIEWS_PORTS_OUT) w]
puts $handle "port\tside\tslack\tport_arrival\tend_arrival\tstart_clock\tend_clock\tendpoint"
foreach name $::env(VIEWS_PORTS) {
  set port [get_ports $name]
  set from [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach side {max min} {
    set path [lindex [find_timing_paths $from $port -path_delay $side] 0]
    if {$path eq ""} {
      puts "views_sta: no $side path $from $name"
      puts $handle [join [list $name $side none - - - - -] "\t"]
      continue
    }
    set points [get_property $path points]
    set clocks [lmap key {startpoint_clock endpoint_clock} {
      set clock [get_property $path $key]
      expr {$clock eq "" ? "-" : [get_name $clock]}
    }]
    puts $handle [join [list $name $side [get_property $path slack] [get_property [lindex $points 0] arrival] \
      [get_property [lindex $points end] arrival] {*}$clocks [get_full_name [get_property $path endpoint]]] "\t"]
  }
}
close $handle
puts "views_sta: wrote $::env(VIEWS_PORTS_OUT)"
