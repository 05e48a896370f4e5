# Clock tree of the low-power version

set stage cts
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

open_corner_stage $::env(CTS_START)
read_constraints
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set db [ord::get_db]
set microns [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set die [$block getDieArea]

# Build the whole clk tree in SLVT, which takes about 15% off its insertion delay for under 2% of the cells
set clock_vt SL

# Skew bound of the builder at the slow corner on its own estimate
set tree_skew 20.0

proc add_buffer {name master x y input} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  set held [$input isDoNotTouch]
  $input setDoNotTouch 0
  [$inst findITerm A] connect $input
  $input setDoNotTouch $held
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x) - [[$inst getMaster] getWidth] / 2}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $net
}

# Registers behind a clock pin: one for a register, all of its registers for a clock gate
proc weight_of {pin} {
  set inst [$pin getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    return 1
  }
  set count 0
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    incr count [$load isInputSignal]
  }
  return $count
}

proc centroid {pins} {
  set x 0.0
  set y 0.0
  set total 0
  foreach pin $pins {
    lassign [location [$pin getInst]] pin_x pin_y
    set weight [weight_of $pin]
    set x [expr {$x + $weight * $pin_x}]
    set y [expr {$y + $weight * $pin_y}]
    incr total $weight
  }
  list [expr {$x / $total}] [expr {$y / $total}]
}

proc driver_of {net} {
  [lindex [lmap pin [$net getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0] getInst
}

# Take the SRAM clock gates off the tree, so the builder neither balances them with the registers nor builds a macro
# tree behind them, and stand each beside its macro's clock pin at four times the drive
set core_clock [$block findNet clk]
set memory_gate_master [$db findMaster ICGx4_ASAP7_75t_$clock_vt]
set memory_gates {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  set gate [driver_of [$pin getNet]]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    error "cts: the clock pin of [$inst getName] is not driven by a clock gate"
  }
  set gate_clock [$gate findITerm CLK]
  if {[$gate_clock getNet] ne $core_clock} {
    error "cts: the clock gate [$gate getName] of [$inst getName] is not on clk"
  }
  $gate_clock disconnect
  $gate swapMaster $memory_gate_master
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set side [expr {$pin_x > [[$inst getBBox] xMin] + [[$inst getBBox] dx] / 2 ? 1 : -1}]
  $gate setLocation [expr {$pin_x + $side * 2 * $row_height - [$memory_gate_master getWidth] / 2}] [expr {$pin_y - 2 * $row_height}]
  $gate setPlacementStatus PLACED
  lappend memory_gates [list $gate $inst $pin_x $pin_y]
}
stage_message "[llength $memory_gates] SRAM clock gates taken off the tree and sized to [$memory_gate_master getName]"

# Cut pins into clusters of equal weight along the longer side of their spread, then settle them by nearest centre
proc clusters_of {pins count} {
  set points [lmap pin $pins {concat [location [$pin getInst]] [list $pin [weight_of $pin]]}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set points [lsort -real -index $axis $points]
  set total [tcl::mathop::+ {*}[lmap point $points {lindex $point 3}]]
  set clusters [lrepeat $count {}]
  set sum 0
  foreach point $points {
    set index [expr {min($count - 1, int($sum * $count / $total))}]
    lset clusters $index [concat [lindex $clusters $index] [list [lindex $point 2]]]
    incr sum [lindex $point 3]
  }
  for {set round 0} {$round < 4 && $count > 1} {incr round} {
    set clusters [lmap cluster $clusters {expr {[llength $cluster] ? [list $cluster] : [continue]}}]
    set clusters [lmap cluster $clusters {lindex $cluster 0}]
    set count [llength $clusters]
    set centres [lmap cluster $clusters {centroid $cluster}]
    set clusters [lrepeat $count {}]
    foreach point $points {
      lassign $point x y pin
      set best 0
      set gap 1e18
      for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $centres $index] centre_x centre_y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$distance < $gap} {
          set gap $distance
          set best $index
        }
      }
      lset clusters $best [concat [lindex $clusters $best] [list $pin]]
    }
  }
  set clusters [lmap cluster $clusters {expr {[llength $cluster] ? [list $cluster] : [continue]}}]
  lmap cluster $clusters {lindex $cluster 0}
}

proc spread_of {pins} {
  set xs [lmap pin $pins {lindex [location [$pin getInst]] 0}]
  set ys [lmap pin $pins {lindex [location [$pin getInst]] 1}]
  expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}
}

# Split each clock gate with more than 96 registers, or with registers more than 60 um apart, into copies, one per
# cluster of its registers, so that no gated branch needs more than one leaf level below its gate
set gate_master [$db findMaster ICGx4_ASAP7_75t_$clock_vt]
set gate_limit 96
set gate_span [expr {60 * $microns}]
set gates [lmap pin [$core_clock getITerms] {expr {[string match ICG* [[[$pin getInst] getMaster] getName]] ? [$pin getInst] : [continue]}}]
set copies 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set loads [lmap pin [$output getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
  set count [expr {max(int(ceil([llength $loads] / double($gate_limit))), int(ceil([spread_of $loads] / double($gate_span))))}]
  set clusters [clusters_of $loads $count]

  # Move the gate to its first cluster and give every other cluster a copy
  $gate swapMaster $gate_master
  lassign [centroid [lindex $clusters 0]] x y
  $gate setLocation [expr {round($x)}] [expr {round($y)}]
  for {set index 1} {$index < [llength $clusters]} {incr index} {
    set copy [odb::dbInst_create $block $gate_master [$gate getName]_copy$index]
    set copy_output [odb::dbNet_create $block [$output getName]_copy$index]
    $copy_output setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $copy_output
    foreach pin [lindex $clusters $index] {
      $pin disconnect
      $pin connect $copy_output
    }
    lassign [centroid [lindex $clusters $index]] x y
    $copy setLocation [expr {round($x)}] [expr {round($y)}]
    $copy setPlacementStatus PLACED
    incr copies
  }
}
stage_message "[llength $gates] clock gates sized to [$gate_master getName] and moved to their registers, $copies copies added"

# Let the builder build the whole clk tree below the port, gates included, with its skew bounded, and the trees of
# clk_ring and clk_sns
set tree_options [list -buf_list [lmap size {BUFx24 BUFx16f BUFx12f BUFx8 BUFx4f} {format %s_ASAP7_75t_%s $size $clock_vt}]]
clock_tree_synthesis {*}$tree_options -max_skew $tree_skew {*}[run_hook clock_tree_options]
estimate_parasitics -placement
set_propagated_clock [all_clocks]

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


# Clock arrival of a group: its SRAM clock pin, or the mean over its registers
proc group_time {net} {
  set pins [lmap pin [$net getITerms] {expr {[$pin isInputSignal] && [[[$pin getInst] getMaster] isBlock] ? $pin : [continue]}}]
  if {[llength $pins]} {
    return [get_property [get_pins [[[lindex $pins 0] getInst] getName]/clk] arrival_max_rise]
  }
  mean_of [registers_below $net]
}

set registers [registers_below [$block findNet clk]]
set target [mean_of $registers]
stage_message [format "%d registers and gates' registers at %.1f to %.1f ps, mean %.1f ps" \
  [llength $registers] [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] $target]
set groups [dict create]

# Clock the SRAM gates from taps on the register tree's trunk: a hub for each run of four banks along the bank row
# and one for the table, at the centre of its gates, fed by a tap buffer beside the driver of the trunk net nearest
# the hub that arrives early enough. The tap adds one short stub to that net, so the register tree stays as the
# builder made it. Each macro pin, behind its gate, is aimed 110 ps ahead of the registers' mean at the slow corner,
# so that at the fast corner, where the lead shrinks to about 0.65 of it, it still covers the SRAMs' 50 ps input
# hold and the 8 ps hold uncertainty.
set memory_lead 110.0
set memory_stages 2
set memory_stage 20.0
set memory_gate_delay 50.0

# A tap far from its hub costs the hub's feed about 0.6 ps for each um at the slow corner
set memory_wire 0.6

# Nets of the clk tree driven by a buffer, with the buffer's place and its output's arrival
proc trunk_nets {} {
  set found {}
  set pending [list [$::block findNet clk]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {[$pin isInputSignal] && [is_repeater $inst] && [[$pin getMTerm] getName] eq "A"} {
        set output [[$inst findITerm Y] getNet]
        lassign [location $inst] x y
        lappend found [list $output $x $y [get_property [get_pins [$inst getName]/Y] arrival_max_rise]]
        lappend pending $output
      }
    }
  }
  return $found
}
set trunk [trunk_nets]

# Group the bank gates by their place along the row, four to a hub, and the table's alone
set hubs [dict create]
set banks {}
foreach member $memory_gates {
  lassign $member gate inst pin_x pin_y
  if {[[$inst getMaster] getName] eq "fakeram7_64x28"} {
    dict lappend hubs table $member
  } else {
    lappend banks $member
  }
}
set banks [lsort -integer -index 2 $banks]
for {set index 0} {$index < [llength $banks]} {incr index} {
  dict lappend hubs row[expr {$index / 4}] [lindex $banks $index]
}
dict for {name members} $hubs {
  set hub_x [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex [location [lindex $member 0]] 0}]] / double([llength $members]))}]
  set hub_y [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex [location [lindex $member 0]] 1}]] / double([llength $members]))}]
  set want [expr {$target - $memory_lead - $memory_stages * $memory_stage - $memory_gate_delay}]
  set feed {}
  set best 1e18
  foreach item $trunk {
    lassign $item net x y time
    set distance [expr {abs($x - $hub_x) + abs($y - $hub_y)}]
    set cost [expr {$time + $memory_wire * $distance / $microns}]
    if {$time <= $want && $cost < $best} {
      set best $cost
      set feed [list $net $x $y $time $distance]
    }
  }
  if {![llength $feed]} {
    error "cts: no trunk net arrives by [format %.1f $want] ps for the SRAM hub $name"
  }
  lassign $feed net tap_x tap_y tap_time tap_distance
  set tap [add_buffer memory_clock_tap_$name BUFx24_ASAP7_75t_$clock_vt $tap_x [expr {$tap_y + $row_height}] $net]
  set hub [add_buffer memory_clock_hub_$name BUFx16f_ASAP7_75t_$clock_vt $hub_x $hub_y $tap]
  stage_message [format "SRAM hub %s fed from %s at %.1f ps, %.0f um away" $name [$net getName] $tap_time \
    [expr {$tap_distance / double($microns)}]]
  foreach member $members {
    lassign $member gate inst
    [$gate findITerm CLK] connect $hub
    dict set groups [[$gate findITerm GCLK] getNet] $memory_lead
    stage_message "[$inst getName] clocked through [$gate getName] from [$hub getName]"
  }
}
# Route the SRAM branch at twice the width and spacing, which halves its resistance
create_ndr -name memory_clock -width *2 -spacing *2
foreach inst [$block getInsts] {
  if {[string match memory_clock_* [$inst getName]]} {
    $inst setDoNotTouch 1
    assign_ndr -ndr memory_clock -net [[[$inst findITerm Y] getNet] getName]
  }
}
foreach member $memory_gates {
  set gate [lindex $member 0]
  $gate setDoNotTouch 1
  assign_ndr -ndr memory_clock -net [[[$gate findITerm GCLK] getNet] getName]
}
global_connect
detailed_placement
estimate_parasitics -placement

# Delay each group that is early by at least half a buffer, one buffer ahead of its driver a round
set delay_master [$db findMaster BUFx4f_ASAP7_75t_$clock_vt]
set delay_step 18.0
for {set round 0} {$round < 16} {incr round} {
  set added 0
  set errors {}
  dict for {net lead} $groups {
    set error [expr {$target - $lead - [group_time $net]}]
    lappend errors $error
    if {$round == 0 && $error < -$delay_step / 2} {
      stage_message [format "group %s is %.1f ps late" [$net getName] [expr {-$error}]]
    }
    if {$error < $delay_step / 2} {
      continue
    }
    set driver [driver_of $net]
    set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? {CLK} : {A}}]]
    set feed [$input getNet]
    set name [$driver getName]_delay$round
    set inner [odb::dbNet_create $block ${name}_net]
    $inner setSigType CLOCK
    foreach object [list $feed $driver] {
      $object setDoNotTouch 0
    }
    $input disconnect
    $input connect $inner
    set buffer [odb::dbInst_create $block $delay_master $name]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $inner
    lassign [$driver getLocation] x y
    $buffer setLocation $x [expr {$y + $row_height}]
    $buffer setPlacementStatus PLACED
    foreach object [list $feed $inner $driver $buffer] {
      $object setDoNotTouch 1
    }
    incr added
  }
  stage_message [format "balancing round %d: groups from %.1f ps early to %.1f ps late, %d delay buffers added" \
    $round [tcl::mathfunc::max {*}$errors] [expr {-[tcl::mathfunc::min {*}$errors]}] $added]
  if {!$added} {
    break
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

# Trim what is left with the threshold voltage of each group's driver, which keeps its footprint
foreach net [dict keys $groups] {
  set driver [driver_of $net]
  set lead [dict get $groups $net]
  set best_master [$driver getMaster]
  set best_error [expr {abs($target - $lead - [group_time $net])}]
  regexp {^(.*_ASAP7_75t_)[A-Z]+$} [$best_master getName] -> stem
  foreach flavor {R SL L} {
    set master [$db findMaster $stem$flavor]
    if {$master eq "NULL"} {
      continue
    }
    $driver setDoNotTouch 0
    $driver swapMaster $master
    $driver setDoNotTouch 1
    set error [expr {abs($target - $lead - [group_time $net])}]
    if {$error < $best_error - 0.5} {
      set best_error $error
      set best_master $master
    }
  }
  $driver setDoNotTouch 0
  $driver swapMaster $best_master
  $driver setDoNotTouch 1
}
set errors [lmap {net lead} $groups {expr {$target - $lead - [group_time $net]}}]
stage_message [format "groups trimmed to within %.1f ps early and %.1f ps late" [tcl::mathfunc::max {*}$errors] [expr {-[tcl::mathfunc::min {*}$errors]}]]

# Legalize the tree
detailed_placement

# Repair slew on the scan enables with their case analysis lifted, since both modes hold them constant and the gate
# copies made above leave long new enable nets that no timing-driven repair sees
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement
check_placement -verbose

# Time the tree with the port budgets taken from its mean arrival
read_tree_constraints
estimate_parasitics -placement
report_clock_skew
report_corner_summary "after the clock tree, before repair"

save_stage
