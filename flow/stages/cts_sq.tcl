# Clock tree of the square-slot derivative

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

# Read the channels, the band and the spine from the floorplan, in database units
proc to_dbu {values} {
  lmap value $values {expr {round($value * $::microns)}}
}
set channels [lmap box [dict get $floorplan channels] {to_dbu $box}]
lassign [to_dbu [dict get $floorplan band]] band_x0 band_y0 band_x1 band_y1
lassign [to_dbu [dict get $floorplan spine]] spine_x0 spine_y0 spine_x1 spine_y1
set band_x [expr {($band_x0 + $band_x1) / 2}]
set spine_y [expr {($spine_y0 + $spine_y1) / 2}]
stage_message "[llength $channels] bank channels in two tiers, spine at [expr {double($spine_y) / $microns}] um"

# Take the SRAM clock pins off the tree, so the builder does not give them a macro tree of their own
set core_clock [$block findNet clk]
set memory_clocks {}
foreach pin [$core_clock getITerms] {
  set inst [$pin getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend memory_clocks $inst
    $pin disconnect
  }
}
stage_message "[llength $memory_clocks] SRAM clock pins taken off the tree"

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

# Feed four hubs from a centre buffer where the band crosses the spine: one at each column's channel mouths on the
# spine, and one in each half of the band. The root below the clk pin drives the centre buffer alone.
lassign [[[$core_clock getBTerms] getBBox] xMin] root_x
set root [add_buffer clock_root BUFx24_ASAP7_75t_$clock_vt $root_x [expr {$band_y1 - 12 * $microns}] $core_clock]
set centre [add_buffer clock_centre BUFx24_ASAP7_75t_$clock_vt $band_x $spine_y $root]

set column_mouths {west {} east {}}
foreach box $channels {
  lassign $box x0 y0 x1 y1
  dict lappend column_mouths [expr {$x1 <= $band_x0 ? "west" : "east"}] [expr {($x0 + $x1) / 2}]
}
set hubs {}
foreach column {west east} {
  set xs [dict get $column_mouths $column]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  lappend hubs [list $x $spine_y] [add_buffer clock_${column}_hub BUFx24_ASAP7_75t_$clock_vt $x $spine_y $centre]
}
foreach {name y} [list north [expr {($spine_y1 + $band_y1) / 2}] south [expr {($band_y0 + $spine_y0) / 2}]] {
  lappend hubs [list $band_x $y] [add_buffer clock_band_${name} BUFx24_ASAP7_75t_$clock_vt $band_x $y $centre]
}
proc hub_for {x y} {
  set best {}
  set gap 1e18
  foreach {place net} $::hubs {
    lassign $place hub_x hub_y
    set distance [expr {abs($hub_x - $x) + abs($hub_y - $y)}]
    if {$distance < $gap} {
      set gap $distance
      set best $net
    }
  }
  return $best
}

# Clock gates and registers go to groups of their own, so that the balancing can aim each kind by itself
proc kind_of {pin} {
  expr {[string match ICG* [[[$pin getInst] getMaster] getName]] ? "gated" : "free"}
}

# Hang each channel's sinks on heads for each half of its length and each kind, behind a mouth buffer at the spine
set open_sinks {}
set channel_sinks [dict create]
set halo [expr {round([dict get $floorplan halo] * $microns)}]
foreach pin [$core_clock getITerms] {
  set inst [$pin getInst]
  if {[$inst getName] eq "clock_root"} {
    continue
  }
  $pin disconnect
  lassign [location $inst] x y
  set found -1
  for {set index 0} {$index < [llength $channels]} {incr index} {
    lassign [lindex $channels $index] x0 y0 x1 y1
    if {$x >= $x0 - $halo && $x <= $x1 + $halo && $y >= $y0 && $y <= $y1} {
      set found $index
      break
    }
  }
  if {$found < 0} {
    lappend open_sinks $pin
    continue
  }
  lassign [lindex $channels $found] x0 y0 x1 y1
  set south [expr {$y1 <= $spine_y}]
  set near [expr {$south ? $y > ($y0 + $y1) / 2 : $y < ($y0 + $y1) / 2}]
  dict lappend channel_sinks [list $found $near [kind_of $pin]] $pin
}
set heads 0
set mouths {}
dict for {key pins} $channel_sinks {
  lassign $key channel near kind
  lassign [lindex $channels $channel] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set south [expr {$y1 <= $spine_y}]
  if {![dict exists $mouths $channel]} {
    set mouth_y [expr {$south ? $y1 - 6 * $row_height : $y0 + 6 * $row_height}]
    dict set mouths $channel [add_buffer clock_channel_$channel BUFx16f_ASAP7_75t_$clock_vt $x $mouth_y [hub_for $x $mouth_y]]
  }
  set share [expr {$near ? 0.25 : 0.75}]
  set head_y [expr {$south ? round($y1 - $share * ($y1 - $y0)) : round($y0 + $share * ($y1 - $y0))}]
  set net [add_buffer clock_channel_${channel}_${near}_$kind BUFx16f_ASAP7_75t_$clock_vt $x $head_y [dict get $mouths $channel]]
  foreach pin $pins {
    $pin connect $net
  }
  incr heads
}

# Hang the open sinks on sub-taps of at most 400 sinks of one kind each, at the centres of their clusters
set subtap_limit 400
set regions [dict create]
foreach pin $open_sinks {
  lassign [location [$pin getInst]] x y
  dict lappend regions [list [hub_for $x $y] [kind_of $pin]] $pin
}
set subtaps 0
dict for {key pins} $regions {
  lassign $key hub kind
  set weight [tcl::mathop::+ {*}[lmap pin $pins {weight_of $pin}]]
  foreach cluster [clusters_of $pins [expr {int(ceil($weight / double($subtap_limit)))}]] {
    lassign [centroid $cluster] x y
    set net [add_buffer clock_subtap_${subtaps}_$kind BUFx12f_ASAP7_75t_$clock_vt $x $y $hub]
    foreach pin $cluster {
      $pin connect $net
    }
    incr subtaps
  }
}
stage_message "[expr {[llength $hubs] / 2}] hubs feed $subtaps sub-taps in the open and $heads channel heads"
global_connect
detailed_placement

# Route the hand-built trunk at twice the width and spacing, which halves its resistance, so that the wire-heavy
# channel feeds track the corners more like the cell-heavy band branches
set trunk_nets [lmap inst [$block getInsts] {expr {[regexp {^clock_(root|centre|west_hub|east_hub|band_\w+|channel_\d+)$} [$inst getName]] ? [[[$inst findITerm Y] getNet] getName] : [continue]}}]
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}
stage_message "[llength $trunk_nets] trunk nets at twice the width and spacing"

# Keep the hand-built levels as they are, and build the trees below them and those of clk_ring and clk_sns
set trunk_cells [lmap inst [$block getInsts] {expr {[regexp {^clock_(root|centre|west_hub|east_hub|band_|subtap|channel)} [$inst getName]] ? $inst : [continue]}}]
foreach inst $trunk_cells {
  $inst setDoNotTouch 1
  [[$inst findITerm A] getNet] setDoNotTouch 1
}
set tree_options [list -buf_list [lmap size {BUFx24 BUFx16f BUFx12f BUFx8 BUFx4f} {format %s_ASAP7_75t_%s $size $clock_vt}]]
clock_tree_synthesis {*}$tree_options {*}[run_hook clock_tree_options]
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

# Aim every group at the latest group as the builder left it. Channel heads are aimed 6 ps later than sub-taps,
# because their long feeds come out about 9 ps faster at the slow corner once routed than the placement estimate
# says. Groups of clock gates are aimed 8 ps earlier than groups of registers, half of the 17 ps by which gated
# branches came out later than free ones once routed, so that the routed spread is centred.
set channel_bias 6.0
set gated_lead 8.0
set groups [dict create]
set aims {}
foreach inst $trunk_cells {
  if {[regexp {^clock_(subtap|channel_\d+_)} [$inst getName]]} {
    set net [[$inst findITerm Y] getNet]
    set arrivals [registers_below $net]
    if {[llength $arrivals]} {
      set lead [expr {[string match clock_channel* [$inst getName]] ? -$channel_bias : 0.0}]
      if {[string match *_gated [$inst getName]]} {
        set lead [expr {$lead + $gated_lead}]
      }
      dict set groups $net $lead
      lappend aims [expr {[mean_of $arrivals] + $lead}]
    }
  }
}
set target [tcl::mathfunc::max {*}$aims]
set latest [lrange [lsort -real -decreasing -index 1 [lmap {net lead} $groups {list [$net getName] [expr {[group_time $net] + $lead}]}]] 0 4]
stage_message "latest groups: [join [lmap item $latest {format "%s %.1f" {*}$item}] {, }]"
stage_message "[dict size $groups] groups aimed at [format %.1f $target] ps, the latest after the builder"

# Hang each SRAM clock pin through a buffer of its own on the nearest hub. The pin is aimed 110 ps ahead of the
# registers at the slow corner, so that at the fast corner, where the lead shrinks to about 0.65 of it, it still
# covers the SRAMs' 50 ps input hold and the 8 ps hold uncertainty.
set memory_lead 110.0
foreach inst $memory_clocks {
  set pin [$inst findITerm clk]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set feed [hub_for $pin_x $pin_y]
  set index [llength [get_cells -quiet memory_clock_*]]
  set side [expr {$pin_x > [[$inst getBBox] xMin] + [[$inst getBBox] dx] / 2 ? 1 : -1}]
  set net [add_buffer memory_clock_$index BUFx12f_ASAP7_75t_$clock_vt [expr {$pin_x + $side * 2 * $row_height}] [expr {$pin_y - 2 * $row_height}] $feed]
  $pin connect $net
  dict set groups $net $memory_lead
  stage_message "[$inst getName] clocked through memory_clock_$index from [$feed getName]"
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
    set input [$driver findITerm A]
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
check_placement -verbose

# Time the tree with the port budgets taken from its mean arrival
read_tree_constraints
estimate_parasitics -placement
report_clock_skew
report_corner_summary "after the clock tree, before repair"

save_stage
