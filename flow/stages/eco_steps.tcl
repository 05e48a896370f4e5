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
