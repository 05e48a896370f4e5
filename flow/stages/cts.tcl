# Clock tree

set stage cts
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

open_corner_stage place_repair
read_constraints
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set db [ord::get_db]
set microns [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Find the banks and the channels between facing pairs
set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
  [lmap cell [get_cells -filter "ref_name == fakeram7_2048x39" *] {$block findInst [get_full_name $cell]}]]
set channels {}
set bank_top 0
foreach {west east} $banks {
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
    error "cts: [$west getName] and [$east getName] do not face each other"
  }
  lappend channels [list [[$west getBBox] xMax] [[$east getBBox] xMin]]
  set bank_top [expr {max($bank_top, [[$west getBBox] yMax], [[$east getBBox] yMax])}]
}
stage_message "[llength $channels] bank channels, bank row top at [expr {double($bank_top) / $microns}] um"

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

# Lay the trunk along the south edge of the band, one tap over each channel, and a branch head in each channel mouth
set tap_master [$db findMaster BUFx12f_ASAP7_75t_L]
set taps {}
foreach channel $channels {
  lassign $channel channel_west channel_east
  set index [llength $taps]
  set x [expr {($channel_west + $channel_east) / 2}]

  set trunk [odb::dbInst_create $block $tap_master clock_trunk_$index]
  set trunk_net [odb::dbNet_create $block clock_trunk_net_$index]
  $trunk_net setSigType CLOCK
  [$trunk findITerm A] connect $core_clock
  [$trunk findITerm Y] connect $trunk_net
  $trunk setLocation $x [expr {$bank_top + 4 * $row_height}]
  $trunk setPlacementStatus PLACED

  set branch [odb::dbInst_create $block $tap_master clock_branch_$index]
  set branch_net [odb::dbNet_create $block clock_branch_net_$index]
  $branch_net setSigType CLOCK
  [$branch findITerm A] connect $trunk_net
  [$branch findITerm Y] connect $branch_net
  $branch setLocation $x [expr {$bank_top - 8 * $row_height}]
  $branch setPlacementStatus PLACED

  lappend taps [list $x $trunk_net $branch_net]
}

# Hang every clock sink on its tap: in the bank row on the nearest channel's branch, in the band on the trunk tap above
set hung [dict create band 0 channel 0]
foreach pin [$core_clock getITerms] {
  set inst [$pin getInst]
  if {[string match clock_trunk_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set nearest {}
  set distance 1e12
  foreach tap $taps {
    if {abs([lindex $tap 0] - $x) < $distance} {
      set distance [expr {abs([lindex $tap 0] - $x)}]
      set nearest $tap
    }
  }
  lassign $nearest tap_x trunk_net branch_net
  $pin disconnect
  if {[$box yMax] <= $bank_top} {
    $pin connect $branch_net
    dict incr hung channel
  } else {
    $pin connect $trunk_net
    dict incr hung band
  }
}
stage_message "[dict get $hung band] band sinks on the trunk, [dict get $hung channel] bank-row sinks on the channel branches"
global_connect
detailed_placement

# Build the trees below the taps, and the local trees of clk_ring and clk_sns
set tree_options [list -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L} -root_buf BUFx24_ASAP7_75t_L]
clock_tree_synthesis {*}$tree_options {*}[run_hook clock_tree_options]

# Find the ungated nets of the tree and the time at which each is driven
estimate_parasitics -placement
set_propagated_clock [all_clocks]
set feeds {}
foreach net [$block getNets] {
  lassign [net_driver $net] kind driver
  if {$kind ne "pin" || ![is_repeater [$driver getInst]]} {
    continue
  }
  lassign [source_of $net] source_kind source
  if {$source_kind ne "port" || [$source getName] ne "clk"} {
    continue
  }
  set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  lappend feeds $net [$driver getInst] [get_property $driver_pin arrival_max_rise]
}
set register_arrivals {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend register_arrivals [get_property $pin arrival_max_rise]
  }
}
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
stage_message "[llength $feeds] ungated nets, registers clocked [format %.1f $register_mean] ps after the edge on average"

# Hang each SRAM clock pin through a leaf buffer of its own on the ungated net near it whose time suits best. The pin is
# aimed 60 ps ahead of the registers, which covers most of the SRAMs' 50 ps input hold and still leaves the address
# and write data most of a cycle.
set memory_master [$db findMaster BUFx4f_ASAP7_75t_L]
set memory_lead 60.0
set memory_buffer_delay 40.0
set reach [expr {80 * $microns}]
set wanted [expr {$register_mean - $memory_lead - $memory_buffer_delay}]
foreach inst $memory_clocks {
  set pin [$inst findITerm clk]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set feed NULL
  set best 1e12
  set nearest NULL
  set nearest_gap 1e12
  foreach {net driver arrival} $feeds {
    lassign [$driver getLocation] x y
    set gap [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$gap < $nearest_gap} {
      set nearest_gap $gap
      set nearest $net
    }
    if {$gap <= $reach && abs($arrival - $wanted) < $best} {
      set best [expr {abs($arrival - $wanted)}]
      set feed $net
    }
  }
  if {$feed eq "NULL"} {
    set feed $nearest
  }
  if {$feed eq "NULL"} {
    error "cts: no ungated net of clk for [$inst getName]"
  }

  set index [llength [get_cells -quiet memory_clock_*]]
  set buffer [odb::dbInst_create $block $memory_master memory_clock_$index]
  set net [odb::dbNet_create $block memory_clock_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set side [expr {$pin_x > [[$inst getBBox] xMin] + [[$inst getBBox] dx] / 2 ? 1 : -1}]
  $buffer setLocation [expr {$pin_x + $side * 2 * $row_height}] [expr {$pin_y - 2 * $row_height}]
  $buffer setPlacementStatus PLACED
  stage_message "[$inst getName] clocked through [$buffer getName] from [$feed getName]"
}
global_connect

# Legalize the tree
detailed_placement
check_placement -verbose

# Time the tree with the port budgets taken from its mean arrival
read_tree_constraints
estimate_parasitics -placement
report_clock_skew
report_corner_summary "after the clock tree, before repair"

save_stage
