# Clock tree report

set layout_dir $::env(LAYOUT_DIR)
set platform_dir $::env(PLATFORM_DIR)
set stage $::env(CLOCK_STAGE)
set corner $::env(CLOCK_CORNER)
set sdc $::env(SDC)
set sensor_clearance 15.0
set port_spread_limit 30.0
set failures 0

proc result {passed name detail} {
  puts [format "%-4s  %s: %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}

# Read the views of one corner and the stage
set lib_corner [dict get {slow SS fast FF} $corner]
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [list $platform_dir/lef/fakeram7_2048x39.lef $platform_dir/lef/fakeram7_64x28.lef $::env(SENSOR_LEF)] {
  read_lef $lef
}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $lib_corner]
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram7_2048x39.lib
read_liberty $platform_dir/lib/NLDM/fakeram7_64x28.lib
read_liberty [dict get [list slow $::env(SENSOR_LIB) fast $::env(SENSOR_FAST_LIB)] $corner]
if {![file exists $layout_dir/$stage.odb]} {
  error "clock tree: no $layout_dir/$stage.odb"
}
read_db $layout_dir/$stage.odb
set block [ord::get_db_block]
puts "clock tree: $stage at the $corner corner"
set macro_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_cells [get_cells [$inst getName]]
  }
}

# Time the tree with the port budgets taken from its mean arrival
set ::clock_tree_built 1
read_sdc $sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# Give the insertion delay and skew at the register clock pins of each clock, midway between early and late arrival
puts [format "%-9s %7s %8s %8s %8s %8s %9s" clock sinks min_ps mean_ps max_ps skew_ps macro_ps]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals {}
  set macro_arrivals {}
  set clock_pins [all_registers -clock $name -clock_pins]
  foreach macro $macro_cells {
    foreach pin [get_pins -quiet -of_objects $macro -filter "is_clock"] {
      if {[lsearch -exact [get_name [get_property $pin clocks]] $name] >= 0} {
        lappend clock_pins $pin
      }
    }
  }
  foreach pin [lsort -unique $clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    if {[string match SDFL* [get_property $cell ref_name]]} {
      set late [expr {[get_property $pin arrival_max_fall] - [get_property $clock period] / 2}]
      set early [expr {[get_property $pin arrival_min_fall] - [get_property $clock period] / 2}]
    } else {
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
    }
    set arrival [expr {($late + $early) / 2}]
    if {[lsearch -exact $macro_cells $cell] >= 0} {
      lappend macro_arrivals $arrival
    } else {
      dict set arrivals [get_full_name $pin] $arrival
    }
  }
  if {![dict size $arrivals]} {
    result 0 "tree of $name" "no register is clocked"
    continue
  }
  set values [dict values $arrivals]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set macro_range "-"
  if {[llength $macro_arrivals]} {
    set macro_range [format "%.0f..%.0f" [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]
  }
  puts [format "%-9s %7d %8.1f %8.1f %8.1f %8.1f %9s" $name [llength $values] $low $mean $high [expr {$high - $low}] $macro_range]
  dict set means $name $mean
  dict set pin_arrivals $name $arrivals
}

# Hold the registers on port paths near their clock's mean arrival
set inputs {}
foreach port [all_inputs] {
  if {![regexp {^(clk|clk_ring|clk_sns|scan_\w+|rst_\w*n)(\[\d+\])?$} [get_name $port]]} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {![string match scan_out* [get_name $port]]} {
    lappend outputs $port
  }
}
set port_pins {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"] {
    dict set port_pins [get_full_name $clock_pin] 1
  }
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
  if {[get_property $pin is_register_clock]} {
    dict set port_pins [get_full_name $pin] 1
  }
}
foreach clock [dict keys $pin_arrivals] {
  set worst 0.0
  set worst_pin ""
  set count 0
  dict for {pin arrival} [dict get $pin_arrivals $clock] {
    if {![dict exists $port_pins $pin]} {
      continue
    }
    incr count
    set gap [expr {abs($arrival - [dict get $means $clock])}]
    if {$gap > $worst} {
      set worst $gap
      set worst_pin $pin
    }
  }
  if {$count} {
    result [expr {$worst <= $port_spread_limit}] "port registers of $clock" \
      [format "%d within %.1f ps of the mean, the farthest %s" $count $worst $worst_pin]
  }
}

# Keep every clock buffer and gate at least 15 um off the sensor
set sensor [lindex [get_cells -filter "ref_name == pvt_sensor" *] 0]
if {$sensor eq ""} {
  error "clock tree: no sensor instance"
}
set sensor_box [[$block findInst [get_full_name $sensor]] getBBox]
set pending {}
foreach name {clk clk_ring clk_sns} {
  lappend pending [$block findNet $name]
}
set clock_cells {}
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {![$load isInputSignal] || [dict exists $clock_cells $inst]} {
      continue
    }
    if {[regexp {^(BUF|HB|INV|CKINV|ICG)\w*_ASAP7} [[$inst getMaster] getName]]} {
      dict set clock_cells $inst 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}
set nearest 1e12
set nearest_cell ""
set close 0
foreach inst [dict keys $clock_cells] {
  set box [$inst getBBox]
  set dx [expr {max([$sensor_box xMin] - [$box xMax], [$box xMin] - [$sensor_box xMax], 0)}]
  set dy [expr {max([$sensor_box yMin] - [$box yMax], [$box yMin] - [$sensor_box yMax], 0)}]
  set gap [expr {max($dx, $dy) / 1000.0}]
  if {$gap < $sensor_clearance} {
    incr close
  }
  if {$gap < $nearest} {
    set nearest $gap
    set nearest_cell [$inst getName]
  }
}
result [expr {$close == 0 && [dict size $clock_cells] > 0}] "clock cells off the sensor" \
  [format "%d of %d within %.0f um, the nearest %s at %.2f um" $close [dict size $clock_cells] $sensor_clearance $nearest_cell $nearest]

if {$failures} {
  error "clock tree: $failures checks failed"
}
puts "clock tree: every check passed"
