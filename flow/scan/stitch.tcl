# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set chains_clk $::env(SCAN_CHAINS_CLK)
set async_inputs $::env(ASYNC_INPUTS)
set leaf_fanout 32
set leaf_buffer [$db findMaster BUFx4f_ASAP7_75t_R]
set trunk_buffer [$db findMaster BUFx12f_ASAP7_75t_R]

proc is_scan_flop {inst} {
  regexp {^SDF[HL]x\d_ASAP7} [[$inst getMaster] getName]
}

# Sort the flip-flops by clock domain and edge
set domain [dict create]
set falling [dict create]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach cell [all_registers -edge_triggered -cells -clock $clock] {
    set inst [$block findInst [get_full_name $cell]]
    if {![is_scan_flop $inst]} {
      continue
    }
    if {[dict exists $domain $inst] && [dict get $domain $inst] ne $clock_name} {
      error "scan stitch: [$inst getName] is clocked by [dict get $domain $inst] and $clock_name"
    }
    dict set domain $inst $clock_name
  }
  foreach cell [all_registers -edge_triggered -cells -fall_clock $clock] {
    dict set falling [$block findInst [get_full_name $cell]] 1
  }
}
set unclocked 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && ![dict exists $domain $inst]} {
    incr unclocked
  }
}
if {$unclocked} {
  error "scan stitch: $unclocked scan flip-flops have no clock"
}

# Find the synchronizers, whose first stage must be followed by its second in the chain
set second_stage [dict create]
set is_second [dict create]
set held_data {}
dict for {inst clock_name} $domain {
  set d_net [[$inst findITerm D] getNet]
  if {$d_net eq "NULL"} {
    continue
  }
  lassign [source_of $d_net] kind object
  set foreign 0
  if {$kind eq "port"} {
    set foreign [expr {[$object getName] in $async_inputs}]
  } elseif {$kind eq "pin"} {
    set source [$object getInst]
    set foreign [expr {[dict exists $domain $source] && [dict get $domain $source] ne $clock_name}]
  }
  if {!$foreign} {
    continue
  }
  set q_net [[$inst findITerm QN] getNet]
  set sinks [expr {$q_net eq "NULL" ? {} : [sinks_of $q_net]}]
  if {[llength $sinks] == 1 && [string match *dbITerm [lindex $sinks 0]]} {
    set next [[lindex $sinks 0] getInst]
    if {[dict exists $domain $next] && [dict get $domain $next] eq $clock_name
        && [[[lindex $sinks 0] getMTerm] getName] eq "D"} {
      dict set second_stage $inst $next
      dict set is_second $next 1
      puts "scan stitch: synchronizer [$inst getName] -> [$next getName] on $clock_name"
      continue
    }
  }
  lappend held_data [$inst getName]
}
if {[llength $held_data]} {
  puts "scan stitch: [llength $held_data] flip-flops take held data from another clock, such as [lrange $held_data 0 2]"
}

# Group each synchronizer into one unit at the place of its first stage
proc units_of {flops} {
  set units {}
  foreach inst $flops {
    if {[dict exists $::is_second $inst]} {
      continue
    }
    set members [list $inst]
    if {[dict exists $::second_stage $inst]} {
      lappend members [dict get $::second_stage $inst]
    }
    lappend units [concat [location $inst] [list $members]]
  }
  return $units
}

# Order a group down its west half and back up its east half, so both ends lie at the north edge.
proc u_order {units} {
  set by_x [lsort -integer -index 0 $units]
  set half [expr {[llength $by_x] / 2}]
  set down [lsort -integer -decreasing -index 1 [lrange $by_x 0 [expr {$half - 1}]]]
  set up [lsort -integer -increasing -index 1 [lrange $by_x $half end]]
  set order {}
  foreach unit [concat $down $up] {
    lappend order {*}[lindex $unit 2]
  }
  return $order
}

# Build the chains: equal shares of clk by x, one for clk_ring, one for clk_sns led by its falling-edge flops
set by_clock [dict create]
dict for {inst clock_name} $domain {
  dict lappend by_clock $clock_name $inst
}
foreach clock_name {clk clk_ring clk_sns} {
  if {![dict exists $by_clock $clock_name]} {
    error "scan stitch: no flip-flops on $clock_name"
  }
}
if {[dict size $by_clock] != 3} {
  error "scan stitch: clocks [dict keys $by_clock], expected clk, clk_ring and clk_sns"
}
set chains {}
set clk_units [lsort -integer -index 0 [units_of [dict get $by_clock clk]]]
set count [llength $clk_units]
for {set chain 0} {$chain < $chains_clk} {incr chain} {
  set first [expr {$chain * $count / $chains_clk}]
  set last [expr {($chain + 1) * $count / $chains_clk - 1}]
  lappend chains [list clk [u_order [lrange $clk_units $first $last]]]
}
lappend chains [list clk_ring [u_order [units_of [dict get $by_clock clk_ring]]]]
set sns_falling {}
set sns_rising {}
foreach inst [dict get $by_clock clk_sns] {
  if {[dict exists $falling $inst]} {
    lappend sns_falling $inst
  } else {
    lappend sns_rising $inst
  }
}
lappend chains [list clk_sns [concat [u_order [units_of $sns_falling]] [u_order [units_of $sns_rising]]]]

# Connect each chain from its scan_in port to its scan_out port
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

set removed 0
set index -1
foreach chain $chains {
  incr index
  lassign $chain clock_name flops
  set net [port_net "scan_in\[$index\]"]
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [output_net $inst]
  }

  # Drive scan_out from the chain end, through the port buffer that synthesis left if there is one
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set old_net [$bterm getNet]
  lassign [net_driver $old_net] kind driver
  if {$kind eq "pin" && [is_repeater [$driver getInst]] && [llength [$old_net getITerms]] == 1
      && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set tie_net [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
      }
    }
  } else {
    set tie_net $old_net
    $bterm disconnect
    $bterm connect $net
  }

  # Remove the constant drivers that no longer drive anything
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] <= 1} {
    foreach iterm [$tie_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
      incr removed
    }
    odb::dbNet_destroy $tie_net
  }
}
puts "scan stitch: $removed constant drivers removed from scan_out"

# Check the chain ends
foreach chain $chains {
  set tail [lindex $chain 1 end]
  if {[dict exists $second_stage $tail]} {
    error "scan stitch: a chain ends on synchronizer stage [$tail getName]"
  }
}

# Buffer scan_en: a leaf buffer for each run of pins along a chain, a trunk buffer for each chain
proc buffer_enables {pins name} {
  set trunk_net [odb::dbNet_create $::block "scan_en_$name"]
  set leaves {}
  for {set first 0} {$first < [llength $pins]} {incr first $::leaf_fanout} {
    set run [lrange $pins $first [expr {$first + $::leaf_fanout - 1}]]
    set leaf_net [odb::dbNet_create $::block "scan_en_${name}_$first"]
    set sum_x 0
    set sum_y 0
    foreach iterm $run {
      $iterm disconnect
      $iterm connect $leaf_net
      lassign [location [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set leaf [odb::dbInst_create $::block $::leaf_buffer "scan_en_leaf_${name}_$first"]
    [$leaf findITerm A] connect $trunk_net
    [$leaf findITerm Y] connect $leaf_net
    $leaf setLocation [expr {$sum_x / [llength $run]}] [expr {$sum_y / [llength $run]}]
    $leaf setPlacementStatus PLACED
    lappend leaves $leaf
  }
  set sum_x 0
  set sum_y 0
  foreach leaf $leaves {
    lassign [location $leaf] x y
    incr sum_x $x
    incr sum_y $y
  }
  set trunk [odb::dbInst_create $::block $::trunk_buffer "scan_en_trunk_$name"]
  [$trunk findITerm A] connect $::scan_enable
  [$trunk findITerm Y] connect $trunk_net
  $trunk setLocation [expr {$sum_x / [llength $leaves]}] [expr {$sum_y / [llength $leaves]}]
  $trunk setPlacementStatus PLACED
  return [expr {[llength $leaves] + 1}]
}

set scan_enable [port_net scan_en]
set buffers 0
set index -1
foreach chain $chains {
  incr index
  set pins [lmap inst [lindex $chain 1] {$inst findITerm SE}]
  incr buffers [buffer_enables $pins chain$index]
}

# Give the clock gates and any other scan_en load their own buffers, sorted by place
set others {}
foreach iterm [$scan_enable getITerms] {
  if {![string match scan_en_trunk_* [[$iterm getInst] getName]]} {
    lappend others [concat [location [$iterm getInst]] [list $iterm]]
  }
}
if {[llength $others]} {
  set pins [lmap entry [lsort -integer -index 0 $others] {lindex $entry 2}]
  incr buffers [buffer_enables $pins gates]
}
puts "scan stitch: $buffers scan_en buffers, [llength $others] clock gates and other loads among them"

# Write the chains for the shift simulation
set report $::env(LAYOUT_DIR)/scan_chains.json
set handle [open $report w]
puts $handle "{\n \"generator\": \"flow/scan/stitch.tcl\",\n \"inverting\": true,\n \"chains\": \["
set index -1
foreach chain $chains {
  incr index
  lassign $chain clock_name flops
  set names [lmap inst $flops {string map {\\ {}} [$inst getName]}]
  set separator [expr {$index < [llength $chains] - 1 ? "," : ""}]
  puts $handle "  {\"index\": $index, \"clock\": \"$clock_name\", \"length\": [llength $flops],"
  puts $handle "   \"flops\": \[\"[join $names {", "}]\"\]}$separator"
  puts [format "scan stitch: chain %2d on %-8s %5d flip-flops" $index $clock_name [llength $flops]]
}
puts $handle " \]\n}"
close $handle
