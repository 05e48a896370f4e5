# Erasure ECO on release 1.1's routed layout

set stage eco_erasure
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] eco_steps.tcl]
set reports $layout_dir/reports
file mkdir $reports

# Stop unless the base is release 1.1's final layout
set base_md5 c7a37629fbc73ac28e79b2803f33b894
set found_md5 [lindex [exec md5sum $layout_dir/final.def] 0]
if {$found_md5 ne $base_md5} {
  error "$stage: final.def has md5 $found_md5, not release 1.1's $base_md5"
}
stage_message "final.def is release 1.1's layout (md5 $found_md5)"

open_corner_stage final
read_tree_constraints
foreach corner {slow fast} {
  read_spef -corner $corner $layout_dir/final.spef
}
set db [ord::get_db]
set block [ord::get_db_block]

# The patch, as stated in the release record before the run
set select_flop {u_issue.stage_read[4]$_DFF_P_}
set flag_flop {u_secded_dec.uncorrectable$_DFF_P_}
set patch_cells {eco_erase_read INVx2_ASAP7_75t_SL eco_erase_select NAND2x1_ASAP7_75t_SL}

proc instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "$::stage: no instance $name"
  }
  return $inst
}

# Find the select's tree: the flop's inverted output, the one buffer that it drives, and the scan inputs inside the
# tree. Those scan inputs take the select's flop output through buffers alone, so they keep its polarity.
set select_net [[[instance $select_flop] findITerm QN] getNet]
set flag_net [[[instance $flag_flop] findITerm QN] getNet]
set tree_root {}
foreach pin [$select_net getITerms] {
  if {[$pin isInputSignal]} {
    lappend tree_root $pin
  }
}
if {[llength $tree_root] != 1 || ![string match BUF* [[[[lindex $tree_root 0] getInst] getMaster] getName]]} {
  fail "[$select_net getName] should feed one buffer, not [lmap pin $tree_root {pin_name $pin}]"
}
set tree_root [lindex $tree_root 0]

set scan_pins {}
set tree_nets [list $select_net]
set pending [list [[[$tree_root getInst] findITerm Y] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend tree_nets $net
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set master [[[$pin getInst] getMaster] getName]
    if {[string match SDF* $master] && [[$pin getMTerm] getName] eq "SI"} {
      lappend scan_pins $pin
    } elseif {[string match BUF* $master]} {
      lappend pending [[[$pin getInst] findITerm Y] getNet]
    }
  }
}
stage_message "select tree: root [pin_name $tree_root], [llength $tree_nets] nets, scan inputs [lmap pin $scan_pins {pin_name $pin}]"

# Time the select and flag paths before the patch
proc report_patch_paths {label pins} {
  foreach corner {slow fast} {
    foreach {delay title} {max setup min hold} {
      if {$delay eq "max" && $corner eq "fast" || $delay eq "min" && $corner eq "slow"} {
        continue
      }
      foreach pin $pins {
        puts "patch paths $label: $title at $corner through $pin"
        report_checks -path_delay $delay -corner $corner -through [get_pins $pin] -format full_clock_expanded \
          -fields {slew cap fanout} -digits 1
      }
    }
  }
}
report_patch_paths "before the ECO" [list [pin_name $tree_root]]
foreach pin $scan_pins {
  puts "patch paths before the ECO: hold at fast into [pin_name $pin]"
  report_checks -path_delay min -corner fast -to [get_pins [pin_name $pin]] -format full_clock_expanded -digits 1
}

# Note every cell's master and place, and every net's pins
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set nets_before [signal_net_pins]

# Find a row gap of filler and decap cells for a new cell as close as possible to a point. Returns the x, the row's
# y and orientation, and the fillers to take out.
proc filler_gap {width x_target y_target} {
  set site_width [[[lindex [$::block getRows] 0] getSite] getWidth]
  set rows [dict create]
  foreach inst [$::block getInsts] {
    if {![string match FILLER_* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {abs($y - $y_target) > 20000} {
      continue
    }
    dict lappend rows $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
  }
  set best {}
  dict for {y fillers} $rows {
    set run {}
    foreach filler [concat [lsort -integer -index 0 $fillers] {{-1 -1 {}}}] {
      lassign $filler start end inst
      if {[llength $run] && $start == [lindex $run end 1]} {
        lappend run $filler
        continue
      }
      if {[llength $run]} {
        set run_start [lindex $run 0 0]
        set run_end [lindex $run end 1]
        if {$run_end - $run_start >= $width} {
          set x [expr {min(max($x_target, $run_start), $run_end - $width)}]
          set x [expr {$run_start + (($x - $run_start) / $site_width) * $site_width}]
          set distance [expr {abs($x - $x_target) + abs($y - $y_target)}]
          if {![llength $best] || $distance < [lindex $best 0]} {
            set taken {}
            foreach item $run {
              if {[lindex $item 1] > $x && [lindex $item 0] < $x + $width} {
                lappend taken [lindex $item 2]
              }
            }
            set best [list $distance $x $y [[lindex $run 0 2] getOrient] $taken]
          }
        }
      }
      set run [list $filler]
    }
  }
  if {![llength $best]} {
    fail "no filler gap of $width near ($x_target, $y_target)"
  }
  return [lrange $best 1 end]
}

# Add the patch cells in filler gaps beside what they drive: the inverter at the select flop, the gate at the root
# buffer of the select's tree
set targets [dict create \
  eco_erase_read [[instance $select_flop] getLocation] \
  eco_erase_select [[$tree_root getInst] getLocation]]
set removed_fillers {}
dict for {name master_name} $patch_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    fail "no master $master_name"
  }
  lassign [dict get $targets $name] x_target y_target
  lassign [filler_gap [$master getWidth] $x_target $y_target] x y orient fillers
  foreach filler $fillers {
    lappend removed_fillers "[$filler getName] [[$filler getMaster] getName]"
    odb::dbInst_destroy $filler
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  stage_message "placed $name ($master_name) at [expr {$x / 1000.0}] [expr {$y / 1000.0}], taking out [llength $fillers] fillers"
}

# Connect the patch. The select's flop keeps its scan inputs, which leave the tree for the flop output itself.
global_route -start_incremental
set read_net [odb::dbNet_create $block eco_read]
set select_root_net [odb::dbNet_create $block eco_word_read_n]
set inverter [instance eco_erase_read]
set gate [instance eco_erase_select]
[$inverter findITerm A] connect $select_net
[$inverter findITerm Y] connect $read_net
[$gate findITerm A] connect $read_net
[$gate findITerm B] connect $flag_net
$tree_root disconnect
$tree_root connect $select_root_net
[$gate findITerm Y] connect $select_root_net
set stated [list [$select_net getName] [$flag_net getName] eco_read eco_word_read_n]
foreach pin $scan_pins {
  lappend stated [[$pin getNet] getName]
  $pin disconnect
  $pin connect $select_net
}
global_connect

# Take the wires off every net whose pins changed, so the router lays them again
set touched [changed_nets $nets_before]
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
stage_message "nets whose pins changed: [lsort $touched]"
if {[lsort $touched] ne [lsort -unique $stated]} {
  fail "the patch changed the pins of [lsort $touched], not of the stated [lsort -unique $stated]"
}

# Route the touched nets alone. The router moves other wires to make way unless they are held by dont_touch.
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getName] ni $touched} {
    lappend held [$net getName]
  }
}
set_dont_touch [get_nets $held]
stage_message "holding the wires of [llength $held] nets"
set_routing_layers -signal [dict get $floorplan signal_layers] -clock [dict get $floorplan clock_layers]
global_route -end_incremental -congestion_report_file $reports/$stage.congestion.rpt
stage_message "routing in detail"
detailed_route -output_drc $reports/$stage.route.rpt -verbose 1
unset_dont_touch [get_nets $held]

# Fill the rest of the gaps
filler_placement -prefix FILLER_ECO_ $filler_masters
global_connect
check_supplies
check_placement -verbose

# Check antennas and wiring
set markers [routing_markers]
stage_message "$markers routing markers, $antenna_note"

# Time the extracted layout
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/$stage.spef
foreach corner {slow fast} {
  read_spef -corner $corner $layout_dir/$stage.spef
}
report_patch_paths "after routing" {eco_erase_read/A eco_erase_select/A eco_erase_select/B}

# Repair setup on the paths through the patch alone, by threshold voltage. A cell's LVT, RVT and SLVT versions share
# their pins, so the wires stay as routed.
set swapped {}
for {set round 1} {$round <= 20} {incr round} {
  set worst [find_timing_paths -path_delay max -corner slow -through [get_pins eco_erase_select/Y] -group_path_count 1]
  set slack [expr {[$worst slack] * 1e12}]
  if {$slack >= 0} {
    break
  }
  set count 0
  foreach pin [[$worst path] pins] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    set master [get_property $inst ref_name]
    if {[regexp {^((?!SDF|ICG).*_ASAP7_75t_)(L|R)$} $master -> stem]} {
      replace_cell $inst ${stem}SL
      lappend swapped "[get_full_name $inst] $master ${stem}SL"
      incr count
    }
  }
  stage_message "setup repair round $round: worst path through the patch [format %.1f $slack] ps, $count cells to SLVT"
  if {$count == 0} {
    fail "the worst path through the patch ([format %.1f $slack] ps) has no cell left to take to SLVT"
  }
}
set slack [expr {[[find_timing_paths -path_delay max -corner slow -through [get_pins eco_erase_select/Y]] slack] * 1e12}]
if {$slack < 0} {
  fail "setup through the patch is still [format %.1f $slack] ps after repair"
}
stage_message "setup through the patch [format %.1f $slack] ps, [llength $swapped] cells taken to SLVT"

# Hold through the cells that the repair made faster
set hold_worst {}
foreach line $swapped {
  set path_end [find_timing_paths -path_delay min -corner fast -through [get_pins "[lindex $line 0]/*" -filter "direction == output"]]
  set value [expr {[$path_end slack] * 1e12}]
  if {$hold_worst eq {} || $value < $hold_worst} {
    set hold_worst $value
  }
}
if {$hold_worst ne {} && $hold_worst < $hold_margin} {
  fail "hold through the repaired cells is [format %.1f $hold_worst] ps, below the $hold_margin ps margin"
}
if {$hold_worst ne {}} {
  stage_message "hold through the repaired cells [format %.1f $hold_worst] ps at the fast corner"
}

# List what changed against the base
set added {}
set moved {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend added "$name [[$inst getMaster] getName]"
    continue
  }
  lassign [dict get $cells_before $name] master x y
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized "$name $master [[$inst getMaster] getName]"
  }
  if {[list $x $y] ne [$inst getLocation]} {
    lappend moved $name
  }
}
set removed {}
foreach name [dict keys $cells_before] {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed $name
  }
}
puts "eco cells added: [llength $added]"
foreach line $added { puts "  added $line" }
puts "eco cells removed: [llength $removed] ([llength $removed_fillers] fillers under the new cells)"
foreach line $removed_fillers { puts "  removed $line" }
puts "eco cells resized: [llength $resized]"
foreach line $resized { puts "  resized $line" }
puts "eco cells moved: [llength $moved]"
foreach line $moved { puts "  moved $line" }
if {[llength $moved] || [lsort $resized] ne [lsort $swapped]} {
  fail "cells were moved, or resized other than by the setup repair"
}

save_stage
write_verilog $layout_dir/$stage.v
write_sdc $layout_dir/$stage.sdc

# Time every path through the patch cells
report_patch_paths "after the ECO" {eco_erase_read/A eco_erase_select/A eco_erase_select/B}
foreach pin $scan_pins {
  puts "patch paths after the ECO: hold at fast into [pin_name $pin]"
  report_checks -path_delay min -corner fast -to [get_pins [pin_name $pin]] -format full_clock_expanded -digits 1
}
report_corner_summary "on the extracted layout after the ECO"
report_tns -min
