# Timing paths through the broadcast patch

set cell $::env(PATHS_CELL)
set corner $::env(PATHS_CORNER)
set timer $::env(PATHS_TIMER)
puts "broadcast paths: $timer timer, corner $corner, parasitics $::env(PATHS_SPEF)"

# Read the libraries, the routed netlist and its parasitics
foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
if {[info exists ::env(PATHS_DEF)] && $::env(PATHS_DEF) ne ""} {
  foreach lef $::env(PATHS_LEFS) {
    read_lef $lef
  }
  read_def $::env(PATHS_DEF)
} else {
  read_verilog $::env(PATHS_NETLIST)
  link_design galax_harq
}
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
if {[get_cells -quiet $cell] eq ""} {
  error "broadcast paths: no cell $cell"
}

# Readings: sign-off's timer has one; the router's come from its own file
set readings {signoff {}}
if {[info exists ::env(PATHS_READINGS)] && $::env(PATHS_READINGS) ne ""} {
  source $::env(PATHS_READINGS)
  set readings [timer_readings]
}

# Setup at the slow corner, hold at the fast one, through the output and each input in use
set side [expr {$corner eq "SS" ? "max" : "min"}]
set pins [list $cell/Y $cell/A1 $cell/A2 $cell/B1]
foreach {reading script} $readings {
  eval $script
  foreach pin $pins {
    set path [find_timing_paths -path_delay $side -through [get_pins $pin]]
    if {$path eq ""} {
      error "broadcast paths: no $side path through $pin in reading $reading"
    }
    puts "broadcast path: $timer $reading $corner $side $pin slack [format %.1f [get_property $path slack]] \
      from [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
    if {$pin eq "$cell/Y"} {
      report_checks -path_delay $side -through [get_pins $pin] -format full_clock_expanded -digits 1
    }
  }
}
