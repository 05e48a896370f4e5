# Spare cell groups placed before the clock tree

set stage spares_early
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] eco_steps.tcl]

# Stop unless the plan was made from this placement
source $layout_dir/spares_early_plan.tcl
set found_md5 [lindex [exec md5sum $layout_dir/place_repair.def] 0]
if {$found_md5 ne $spare_base_md5} {
  fail "spares_early_plan.tcl was made from a DEF with md5 $spare_base_md5, not place_repair.def ($found_md5)"
}
stage_message "plan: [llength $spare_cells] spare cells in [llength $spare_tie_nets] groups"

open_corner_stage place_repair
read_constraints
set db [ord::get_db]
set block [ord::get_db_block]
set nets_before [signal_net_pins]

# Make one tie net a group
foreach net_name $spare_tie_nets {
  set net [odb::dbNet_create $block $net_name]
  $net setSigType SIGNAL
}

# Place the spares where the plan puts them. The tie cell drives its group's net, every input of the group's other
# cells takes it, and every output stays open.
foreach item $spare_cells {
  lassign $item name master_name x y orient group
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    fail "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [string map {N R0 FS MX S R180 FN MY} $orient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [$block findNet spare_${group}_low]
  if {$net eq "NULL"} {
    fail "no tie net for $name"
  }
  if {$name eq "spare_${group}_tie"} {
    [$inst findITerm L] connect $net
  } else {
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        [$inst findITerm [$mterm getName]] connect $net
      }
    }
  }
  $inst setDoNotTouch 1
}
foreach name $spare_tie_nets {
  [$block findNet $name] setDoNotTouch 1
}
global_connect

# Stop unless only the tie nets changed
set touched [changed_nets $nets_before]
if {[lsort $touched] ne [lsort $spare_tie_nets]} {
  fail "the spares changed the pins of [llength $touched] nets, not of the [llength $spare_tie_nets] tie nets"
}
stage_message "[llength $touched] tie nets, no other net changed"

# Legalize around the groups
estimate_parasitics -placement
report_timing_summary "with the spares, before legalizing"
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_timing_summary "with the spares, legalized"
report_design_area

save_stage
