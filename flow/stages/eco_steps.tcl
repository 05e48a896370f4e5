# Steps shared by the stages that change a routed layout

proc fail {text} {
  error "$::stage: $text"
}

proc pin_name {pin} {
  return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

proc net_pins {net} {
  return [lsort [lmap pin [$net getITerms] {pin_name $pin}]]
}

# Note every signal net's pins
proc signal_net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set pins [$net getName] [net_pins $net]
    }
  }
  return $pins
}

# List the signal nets that are new or whose pins differ from a snapshot, in the block's order
proc changed_nets {before} {
  set changed {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
      lappend changed $name
    }
  }
  return $changed
}

# Check antennas, then count the router's markers on the whole layout. The kit states no antenna rules and has no
# diode cell, so the antenna check cannot find a violation. It stays because a violation would mean that the wrong
# LEF was read.
set antenna_note "no antenna rules in the kit; the check guards against a wrong LEF"

proc routing_markers {} {
  set antennas [check_antennas -report_file $::reports/$::stage.antenna.rpt]
  if {$antennas > 0} {
    fail "$antennas antenna violations"
  }
  drt::check_drc -output_file $::reports/$::stage.drc.rpt
  set handle [open $::reports/$::stage.drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $markers
}

# Route the listed nets on M2 and M3 in a scratch copy of a placed layout. The router moves neighbouring wires to
# make way, whatever dont_touch says, so every other routed net goes into the copy as special wiring, which it never
# moves. Returns the nets and the router's marker report.
proc route_in_scratch {placed_def nets_file held_def what} {
  exec python3 flow/spares/held_def.py hold --def $placed_def --nets $nets_file --tech $::tech_lef --out $held_def >@ stdout
  read_views
  read_def $held_def
  set handle [open $nets_file]
  set nets [split [string trim [read $handle]] \n]
  close $handle
  stage_message "[llength [[ord::get_db_block] getNets]] nets: [llength $nets] $what to route, the rest held as special wiring"
  set_routing_layers -signal M2-M3
  global_route -congestion_report_file $::reports/$::stage.congestion.rpt
  detailed_route -output_drc $::reports/$::stage.route.rpt -verbose 1
  set handle [open $::reports/$::stage.route.rpt]
  set text [read $handle]
  close $handle
  return [list $nets $text]
}

# Connect the supplies again after a DEF read, which carries no global connection rules, as the grid stage does
proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
  add_global_connection -net VDDS -inst_pattern {^u_sensor$} -pin_pattern {^VDDS$} -power
  global_connect
  check_supplies
  check_placement -verbose
}

# Save the stage with its netlist and constraints, then extract and time it at both corners
proc save_extracted {label} {
  save_stage
  write_verilog $::layout_dir/$::stage.v
  write_sdc $::layout_dir/$::stage.sdc
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::layout_dir/$::stage.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::layout_dir/$::stage.spef
  }
  report_corner_summary $label
  report_tns -min
}
