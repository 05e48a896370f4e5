# Spare cells placed and tied on release 1.2's routed layout

set stage spares_place
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] eco_steps.tcl]
set reports $layout_dir/reports
file mkdir $reports

# Stop unless the base is release 1.2's layout and the plan was made from it
set base_md5 cb280c86ef1babc365f6bdc675e31076
set found_md5 [lindex [exec md5sum $layout_dir/eco_erasure.def] 0]
if {$found_md5 ne $base_md5} {
  fail "eco_erasure.def has md5 $found_md5, not release 1.2's $base_md5"
}
source $layout_dir/spares_plan.tcl
if {$spare_base_md5 ne $base_md5} {
  fail "spares_plan.tcl was made from a DEF with md5 $spare_base_md5"
}
stage_message "eco_erasure.def is release 1.2's layout (md5 $found_md5)"
stage_message "plan: [llength $spare_cells] spare cells in [llength $spare_tie_nets] groups, [llength $spare_fillers] fillers out"

open_corner_stage eco_erasure
read_tree_constraints
foreach corner {slow fast} {
  read_spef -corner $corner $layout_dir/eco_erasure.spef
}
set db [ord::get_db]
set block [ord::get_db_block]
report_corner_summary "before the spares"

# Note every signal net's pins
set nets_before [signal_net_pins]

# Take out the planned fillers and decaps
foreach item $spare_fillers {
  lassign $item name master_name
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master_name} {
    fail "no filler $name ($master_name) where the plan has one"
  }
  odb::dbInst_destroy $inst
}

# Make one tie net a group
foreach net_name $spare_tie_nets {
  set net [odb::dbNet_create $block $net_name]
  $net setSigType SIGNAL
}

# Place the spares and hold them. The tie cell drives its group's net, and every input of the group's other cells
# takes it, so that no input floats and every output stays open.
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
global_connect

# Stop unless only the tie nets changed
set touched [changed_nets $nets_before]
if {[lsort $touched] ne [lsort $spare_tie_nets]} {
  fail "the spares changed the pins of [llength $touched] nets, not of the [llength $spare_tie_nets] tie nets"
}
set tie_pins 0
foreach name $spare_tie_nets {
  incr tie_pins [llength [[$block findNet $name] getITerms]]
}
stage_message "[llength $touched] tie nets with $tie_pins pins, no other net changed"

# Save the placed and tied layout, and the tie nets for the routing stage
foreach name $spare_tie_nets {
  [$block findNet $name] setDoNotTouch 1
}
set handle [open $layout_dir/spares.tie_nets w]
puts $handle [join $spare_tie_nets \n]
close $handle
save_stage
