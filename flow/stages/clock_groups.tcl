# Clock groups of the hand-built tree

# Find the register clock pins behind a net of the tree
proc registers_below {net} {
  set arrivals {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[is_repeater $inst] || [string match ICG* $master]} {
        if {[[$pin getMTerm] getName] in {A CLK}} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend pending [$output getNet]
            }
          }
        }
      } elseif {![[$inst getMaster] isBlock]} {
        lappend arrivals [get_property [get_pins [$inst getName]/[[$pin getMTerm] getName]] arrival_max_rise]
      }
    }
  }
  return $arrivals
}

proc mean_of {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc driver_of {net} {
  [lindex [lmap pin [$net getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0] getInst
}

# Clock arrival of a group: its SRAM clock pin, or the mean over its registers
proc group_time {net} {
  set pins [lmap pin [$net getITerms] {expr {[$pin isInputSignal] && [[[$pin getInst] getMaster] isBlock] ? $pin : [continue]}}]
  if {[llength $pins]} {
    return [get_property [get_pins [[[lindex $pins 0] getInst] getName]/clk] arrival_max_rise]
  }
  mean_of [registers_below $net]
}

# Each group's net, with its lead on the registers: sub-taps and channel heads at none, SRAM feeds at the lead
proc clock_groups {memory_lead} {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clock_(subtap_\d+|channel_\d+_\d)$} [$inst getName]]} {
      set net [[$inst findITerm Y] getNet]
      if {[llength [registers_below $net]]} {
        dict set groups $net 0.0
      }
    } elseif {[regexp {^memory_clock_\d+$} [$inst getName]]} {
      dict set groups [[$inst findITerm Y] getNet] $memory_lead
    }
  }
  return $groups
}
