# Place-and-route hooks of the stages behind placement

# Bound the tree's skew, which laypnr's builder would otherwise spend on timing
proc hook_clock_tree_options {} {
  return {-max_skew 20}
}

# Once hold is repaired, let setup repair change only the cells of failing paths. laypnr otherwise sizes every cell
# together before detailed routing, and the faster cells undo the hold repair.
proc hook_late_setup_options {} {
  return {-few_cells}
}

# Keep a buffer on every port, which laypnr's repairs would otherwise leave out or take away where the constraints
# give the port's outside
proc hook_keep_port_buffers {} {
  set_opt_config -keep_port_buffers 1
}

# Stop on opens, dead ends and rings of wire, which laypnr's own wiring check finds by metal alone
proc hook_final_checks {prefix} {
  set faults [check_wiring -verbose]
  puts "[file tail $prefix]: $faults wiring faults"
  if {$faults > 0} {
    error "[file tail $prefix]: $faults wiring faults"
  }
}

# Route the hand-built clock trunk on M6 and M7, whose resistance is about 60% of M4 and M5
proc hook_clock_trunk_routing {nets} {
  set_net_routing -layers M6-M7 $nets
}
