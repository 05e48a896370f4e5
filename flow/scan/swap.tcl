# Scan flip-flop swap

set scan_twins {
  {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} SDFHx%s_ASAP7_75t_%s
  {^DFFLQNx([123])_ASAP7_75t_(R|L|SL)$} SDFLx%s_ASAP7_75t_%s
}

proc scan_twin {master_name} {
  foreach {pattern twin} $::scan_twins {
    if {[regexp $pattern $master_name -> drive vt]} {
      return [format $twin $drive $vt]
    }
  }
  return ""
}

# The twins have SE and SI besides the pins of the plain flip-flop, so each one is made anew under the old name.
proc swap_to_scan {inst twin} {
  set block [$inst getBlock]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    set iterm [$scan findITerm $pin]
    if {$iterm eq "NULL"} {
      error "scan swap: $pin of $name has no pin on [$twin getName]"
    }
    $iterm connect $net
  }
  $scan setDoNotTouch $dont_touch
  return $scan
}

set db [ord::get_db]
set block [ord::get_db_block]

# Find the flip-flops
set flops {}
set no_twin {}
foreach cell [all_registers -edge_triggered -cells] {
  set inst [$block findInst [get_full_name $cell]]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin eq "" || [$db findMaster $twin] eq "NULL"} {
    lappend no_twin "[$inst getName] ([$master getName])"
  } else {
    lappend flops $inst $twin
  }
}
if {[llength $no_twin]} {
  error "scan swap: [llength $no_twin] flip-flops have no scan twin, such as [lrange $no_twin 0 4]"
}

# Swap them, with the scan enable on every one
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}
set swapped [dict create]
foreach {inst twin} $flops {
  set scan [swap_to_scan $inst [$db findMaster $twin]]
  [$scan findITerm SE] connect $scan_enable
  dict incr swapped $twin
}
dict for {twin count} $swapped {
  puts "scan swap: $count $twin"
}
puts "scan swap: [expr {[llength $flops] / 2}] flip-flops are scan flip-flops"
