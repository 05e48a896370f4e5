# Scan chain order by clock leaf

set block [ord::get_db_block]
set chain_count [expr {$::env(SCAN_CHAINS_CLK) + 2}]

proc scan_sink {net} {
  set found {}
  foreach sink [sinks_of $net] {
    if {[string match *dbBTerm $sink]} {
      if {[string match {scan_out\[*\]} [$sink getName]]} {
        lappend found $sink
      }
    } elseif {[[$sink getMTerm] getName] eq "SI"} {
      lappend found $sink
    }
  }
  if {[llength $found] != 1} {
    error "scan restitch: net [$net getName] reaches [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

# The clock net at a flip-flop
proc leaf_of {inst} {
  [[$inst findITerm CLK] getNet] getName
}

# Trace each chain from its scan_in port to its scan_out port
set chains {}
for {set index 0} {$index < $chain_count} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set sink [scan_sink [$bterm getNet]]
  set head_net [$sink getNet]
  set flops {}
  while {![string match *dbBTerm $sink]} {
    set inst [$sink getInst]
    lappend flops $inst
    set sink [scan_sink [[$inst findITerm QN] getNet]]
  }
  if {[$sink getName] ne "scan_out\[$index\]"} {
    error "scan restitch: chain $index ends at [$sink getName]"
  }
  lappend chains [list $index $head_net $flops]
}

# Keep a flip-flop behind the one that feeds its D, as the stitch placed synchronizer stages
proc units_of {flops} {
  set units {}
  set unit {}
  set previous {}
  foreach inst $flops {
    set joined 0
    if {$previous ne {}} {
      foreach sink [sinks_of [[$previous findITerm QN] getNet]] {
        if {[string match *dbITerm $sink] && [$sink getInst] eq $inst && [[$sink getMTerm] getName] eq "D"} {
          set joined 1
        }
      }
    }
    if {!$joined && [llength $unit]} {
      lappend units $unit
      set unit {}
    }
    lappend unit $inst
    set previous $inst
  }
  lappend units $unit
  return $units
}

proc by_leaf {units} {
  set groups [dict create]
  foreach unit $units {
    dict lappend groups [leaf_of [lindex $unit 0]] $unit
  }
  set keyed {}
  dict for {leaf group} $groups {
    set sum_x 0
    set sum_y 0
    foreach unit $group {
      lassign [location [lindex $unit 0]] x y
      incr sum_x $x
      incr sum_y $y
    }
    lappend keyed [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}] $group]
  }
  return $keyed
}

# Order units as a U over their leaf groups, down the west half and up the east half, so both chain ends stay at the
# north edge. Within a group the nearest unit comes next.
proc u_order {units} {
  set groups [lsort -integer -index 0 [by_leaf $units]]
  set half [expr {[llength $groups] / 2}]
  set down [lsort -integer -decreasing -index 1 [lrange $groups 0 [expr {$half - 1}]]]
  set up [lsort -integer -increasing -index 1 [lrange $groups $half end]]
  set order {}
  set here {}
  foreach group [concat $down $up] {
    set pending [lindex $group 2]
    if {$here eq {}} {
      set here [list [lindex $group 0] [expr {[lindex $group 1] + 1000000}]]
    }
    while {[llength $pending]} {
      set best 0
      set distance Inf
      set position 0
      foreach unit $pending {
        lassign [location [lindex $unit 0]] x y
        set gap [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
        if {$gap < $distance} {
          set distance $gap
          set best $position
        }
        incr position
      }
      set unit [lindex $pending $best]
      set pending [lreplace $pending $best $best]
      lappend order {*}$unit
      set here [location [lindex $unit end]]
    }
  }
  return $order
}

# Keep the falling-edge flip-flops ahead of the rising ones, as the stitch ordered them. They are looked up as database
# instances, since the timer's names of bused registers carry escapes that the database's names lack.
set falling [dict create]
foreach cell [all_registers -edge_triggered -fall_clock [all_clocks] -cells] {
  dict set falling [$block findInst [get_full_name $cell]] 1
}

proc edge_segments {flops} {
  set segments {}
  set segment {}
  set segment_edge {}
  foreach inst $flops {
    set edge [dict exists $::falling $inst]
    if {$segment ne {} && $edge != $segment_edge} {
      lappend segments $segment
      set segment {}
    }
    lappend segment $inst
    set segment_edge $edge
  }
  lappend segments $segment
}

# Share the clk flip-flops among their chains by whole leaf groups in x, cutting a group only at a chain boundary, so
# the chains keep their balance and their slices of the die
set clk_units {}
set clk_flops 0
foreach chain [lrange $chains 0 [expr {$::env(SCAN_CHAINS_CLK) - 1}]] {
  lappend clk_units {*}[units_of [lindex $chain 2]]
  incr clk_flops [llength [lindex $chain 2]]
}
set sorted_units {}
foreach group [lsort -integer -index 0 [by_leaf $clk_units]] {
  lappend sorted_units {*}[lsort -command {apply {{a b} {
    expr {[lindex [location [lindex $a 0]] 0] - [lindex [location [lindex $b 0]] 0]}
  }}} [lindex $group 2]]
}
set shares {}
set share {}
set taken 0
set chain_index 0
foreach unit $sorted_units {
  lappend share $unit
  incr taken [llength $unit]
  if {$taken >= ($chain_index + 1) * $clk_flops / $::env(SCAN_CHAINS_CLK) && $chain_index < $::env(SCAN_CHAINS_CLK) - 1} {
    lappend shares $share
    set share {}
    incr chain_index
  }
}
lappend shares $share

proc link_lengths {flops} {
  set lengths {}
  foreach previous [lrange $flops 0 end-1] next [lrange $flops 1 end] {
    set ax [[$previous getBBox] xMin]
    set ay [[$previous getBBox] yMin]
    set bx [[$next getBBox] xMin]
    set by [[$next getBBox] yMin]
    lappend lengths [expr {(abs($ax - $bx) + abs($ay - $by)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  }
  return $lengths
}

set links_before 0
set links_after 0
set lengths_before {}
set lengths_after {}
set new_chains {}
foreach chain $chains {
  lassign $chain index head_net flops
  set order {}
  if {$index < $::env(SCAN_CHAINS_CLK)} {
    set order [u_order [lindex $shares $index]]
  } else {
    foreach segment [edge_segments $flops] {
      lappend order {*}[u_order [units_of $segment]]
    }
  }
  if {$index >= $::env(SCAN_CHAINS_CLK) && [lsort $order] ne [lsort $flops]} {
    error "scan restitch: chain $index lost flip-flops in the new order"
  }
  foreach previous [lrange $flops 0 end-1] next [lrange $flops 1 end] {
    incr links_before [expr {[leaf_of $previous] ne [leaf_of $next]}]
  }
  foreach previous [lrange $order 0 end-1] next [lrange $order 1 end] {
    incr links_after [expr {[leaf_of $previous] ne [leaf_of $next]}]
  }
  lappend lengths_before {*}[link_lengths $flops]
  lappend lengths_after {*}[link_lengths $order]
  lappend new_chains [list $index $head_net $flops $order]
}
foreach name {before after} {
  set lengths [lsort -real [set lengths_$name]]
  puts [format "scan restitch: links %s, %.0f um in all, longest %.1f um, %d over 20 um" $name \
    [tcl::mathop::+ {*}$lengths] [lindex $lengths end] [llength [lmap length $lengths {expr {$length > 20.0 ? $length : [continue]}}]]]
}
puts "scan restitch: links between clock leaves, $links_before before and $links_after after"
set lengths [lmap chain [lrange $new_chains 0 [expr {$::env(SCAN_CHAINS_CLK) - 1}]] {llength [lindex $chain 3]}]
puts "scan restitch: clk chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flip-flops"
set all_old [lsort [concat {*}[lmap chain $new_chains {lindex $chain 2}]]]
set all_new [lsort [concat {*}[lmap chain $new_chains {lindex $chain 3}]]]
if {$all_old ne $all_new} {
  error "scan restitch: the new chains do not hold exactly the old flip-flops"
}

# Connect the new order. The chain end moves at the last net of its way to scan_out that carries other loads, because
# a repair buffer can serve both that way and functional loads.
proc tail_term {name} {
  set term [[ord::get_db_block] findBTerm $name]
  while {1} {
    set net [$term getNet]
    lassign [net_driver $net] kind driver
    if {[loads_of $net] > 1 || $kind ne "pin" || ![is_repeater [$driver getInst]]} {
      return $term
    }
    set term [[$driver getInst] findITerm A]
  }
}

set old_nets {}
foreach chain $new_chains {
  lassign $chain index head_net flops order
  set tail [tail_term "scan_out\[$index\]"]
  lassign [source_of [$tail getNet]] kind driver
  if {$kind ne "pin" || [$driver getInst] ne [lindex $flops end]} {
    error "scan restitch: the way to scan_out\[$index\] does not start at the chain's last flip-flop"
  }

  foreach inst $order {
    set si [$inst findITerm SI]
    lappend old_nets [$si getNet]
    $si disconnect
  }
  set net $head_net
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  # Keep the chain's polarity when the way to scan_out left behind an odd number of inverters
  set inverters 0
  set source_net [$tail getNet]
  while {1} {
    lassign [net_driver $source_net] kind driver
    if {$kind ne "pin" || ![is_repeater [$driver getInst]]} {
      break
    }
    incr inverters [string match *INV* [[[$driver getInst] getMaster] getName]]
    set source_net [[[$driver getInst] findITerm A] getNet]
  }
  $tail disconnect
  if {$inverters % 2} {
    set inverter [odb::dbInst_create $::block [[ord::get_db] findMaster INVx2_ASAP7_75t_R] "scan_tail_inverter_$index"]
    set tail_net [odb::dbNet_create $::block "scan_tail_net_$index"]
    [$inverter findITerm A] connect $net
    [$inverter findITerm Y] connect $tail_net
    $inverter setLocation {*}[[lindex $order end] getLocation]
    $inverter setPlacementStatus PLACED
    set net $tail_net
    puts "scan restitch: chain $index ends through a new inverter, since its way to scan_out held $inverters"
  }
  $tail connect $net
}

# Remove the repeaters that drove the old links and now drive nothing
set removed 0
set pending $old_nets
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[loads_of $net]} {
    continue
  }
  lassign [net_driver $net] kind driver
  if {$kind ne "pin" || ![is_repeater [$driver getInst]]} {
    continue
  }
  set inst [$driver getInst]
  set input_net [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  if {$input_net ne "NULL"} {
    lappend pending $input_net
  }
}
puts "scan restitch: $removed repeaters of the old links removed"

# Write the chains for the shift simulation
set report $::env(LAYOUT_DIR)/scan_chains.json
set handle [open $report w]
puts $handle "{\n \"generator\": \"flow/scan/restitch.tcl\",\n \"inverting\": true,\n \"chains\": \["
foreach chain $new_chains {
  lassign $chain index head_net flops order
  set clock_name [expr {$index < $::env(SCAN_CHAINS_CLK) ? "clk" : $index == $::env(SCAN_CHAINS_CLK) ? "clk_ring" : "clk_sns"}]
  set names [lmap inst $order {string map {\\ {}} [$inst getName]}]
  set separator [expr {$index < $chain_count - 1 ? "," : ""}]
  puts $handle "  {\"index\": $index, \"clock\": \"$clock_name\", \"length\": [llength $order],"
  puts $handle "   \"flops\": \[\"[join $names {", "}]\"\]}$separator"
}
puts $handle " \]\n}"
close $handle
