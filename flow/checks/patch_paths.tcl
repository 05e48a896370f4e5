# Timing paths through the erasure patch

set run $::env(PATCH_RUN)
set corner $::env(PATCH_CORNER)
set mode $::env(PATCH_MODE)
puts "patch paths: run $run, $mode mode at $corner"

# Read the run's netlist and parasitics with the corner's libraries
foreach lib $::env(PATCH_LIBS) {
  read_liberty $lib
}
read_verilog $run/layout/final.v
link_design galax_harq
read_spef $run/parasitics/$corner.spef
set ::clock_tree_built 1
read_sdc constraints/galax_harq_$mode.sdc
set_propagated_clock [all_clocks]

# Check that the patch is there
foreach name {eco_erase_read eco_erase_select} {
  if {[get_cells -quiet $name] eq ""} {
    error "patch paths: no cell $name in $run/layout/final.v"
  }
}

# Report the worst path through each pin of the patch, and the paths into the scan input that left the tree
set pins {eco_erase_read/A eco_erase_select/A eco_erase_select/B}
foreach side {max min} {
  foreach pin $pins {
    puts "patch paths: $side through $pin"
    report_checks -path_delay $side -through [get_pins $pin] -format full_clock_expanded -digits 1
  }
}
puts "patch paths: min into u_issue.stage_valid\[6\]\$_DFF_P_/SI"
report_checks -path_delay min -to [get_pins {u_issue.stage_valid[6]$_DFF_P_/SI}] -digits 1
# In shift mode every flop takes its scan input, so no path through the patch is timed there
foreach side {max min} {
  foreach pin $pins {
    set path [find_timing_paths -path_delay $side -through [get_pins $pin]]
    if {$path eq "" && $mode eq "func"} {
      error "patch paths: no $side path through $pin in func mode"
    }
    set slack [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
    puts "patch slack: $mode $corner $side $pin $slack"
  }
}
set path [find_timing_paths -path_delay min -to [get_pins {u_issue.stage_valid[6]$_DFF_P_/SI}]]
if {$path eq ""} {
  error "patch paths: no min path into the scan input in $mode mode"
}
puts "patch slack: $mode $corner min scan_input [format %.1f [get_property $path slack]]"
