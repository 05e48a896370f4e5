# Clock tree of clk by level

set stage clock_levels
source [file join [file dirname [info script]] .. stages common.tcl]
source [file join [file dirname [info script]] .. stages corners.tcl]

set database $::env(CLOCK_STAGE)
set corner $::env(CLOCK_CORNER)

# Read one corner and one mode, as sign-off does
open_corner_stage $database [list $corner]
read_tree_constraints
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "clock levels: $database.odb at the $corner corner, $parasitics parasitics, constraints $::env(SDC)"

proc arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

proc mean {values} {
  if {![llength $values]} {
    return 0.0
  }
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc spread {values} {
  if {![llength $values]} {
    return "-"
  }
  format "%.1f / %.1f / %.1f" [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]
}

# Walk the tree from the clk port, counting stages and gates on the way to each sink
set bank_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
    set bank_top [expr {max($bank_top, [[$inst getBBox] yMax])}]
  }
}
set tree_cells {}
set sinks {}
set pending [list [list [$block findNet clk] 0 0]]
while {[llength $pending]} {
  set pending [lassign $pending item]
  lassign $item net level gates
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    set pin [$inst getName]/[[$load getMTerm] getName]
    if {[is_repeater $inst] || [string match ICG* $master]} {
      if {[string match ICG* $master] && [[$load getMTerm] getName] ne "CLK"} {
        continue
      }
      set kind [expr {[string match ICG* $master] ? "gate" : "buffer"}]
      set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      set output_net [$output getNet]
      set load_arrivals {}
      foreach next [$output_net getITerms] {
        if {[$next isInputSignal] && [[$next getMTerm] getName] in {A CLK clk}} {
          lappend load_arrivals [arrival [[$next getInst] getName]/[[$next getMTerm] getName]]
        }
      }
      dict set tree_cells [$inst getName] [list [expr {$level + 1}] $kind [arrival $pin] [mean $load_arrivals]]
      lappend pending [list $output_net [expr {$level + 1}] [expr {$gates + ($kind eq "gate")}]]
    } else {
      lassign [location $inst] x y
      if {[[$inst getMaster] isBlock]} {
        set group "SRAM clock pin"
      } else {
        set group [format "%s register, %s" [expr {$gates ? "gated" : "ungated"}] [expr {$y > $bank_top ? "band" : "bank row"}]]
      }
      lappend sinks [list $pin $group $level $gates [arrival $pin]]
    }
  }
}

# Report each level: cells, and the delay from its input to its loads
puts [format "%-6s %8s %6s %10s %12s" level buffers gates "input ps" "stage ps"]
set levels [lsort -integer -unique [lmap {name cell} $tree_cells {lindex $cell 0}]]
foreach level $levels {
  set buffers 0
  set gate_count 0
  set inputs {}
  set delays {}
  dict for {name cell} $tree_cells {
    lassign $cell cell_level kind input output
    if {$cell_level != $level} {
      continue
    }
    incr [expr {$kind eq "gate" ? "gate_count" : "buffers"}]
    lappend inputs $input
    lappend delays [expr {$output - $input}]
  }
  puts [format "%-6d %8d %6d %10.1f %12s" $level $buffers $gate_count [mean $inputs] [spread $delays]]
}
set buffer_total [llength [lmap {name cell} $tree_cells {expr {[lindex $cell 1] eq "buffer" ? 1 : [continue]}}]]
puts "clock levels: $buffer_total buffers and [expr {[dict size $tree_cells] - $buffer_total}] gates on clk"

# Report each sink group: stages and arrival (min / mean / max)
puts [format "%-26s %6s %18s %24s" group sinks "stages" "arrival ps"]
set register_arrivals {}
set gated_arrivals {}
set ungated_arrivals {}
foreach group [lsort -unique [lmap sink $sinks {lindex $sink 1}]] {
  set stages {}
  set arrivals {}
  foreach sink $sinks {
    lassign $sink pin sink_group level gates time
    if {$sink_group eq $group} {
      lappend stages $level
      lappend arrivals $time
    }
  }
  puts [format "%-26s %6d %18s %24s" $group [llength $stages] [spread $stages] [spread $arrivals]]
}
foreach sink $sinks {
  lassign $sink pin group level gates time
  if {$group eq "SRAM clock pin"} {
    continue
  }
  lappend register_arrivals $time
  lappend [expr {$gates ? "gated_arrivals" : "ungated_arrivals"}] $time
}
set register_mean [mean $register_arrivals]
set skew [expr {[tcl::mathfunc::max {*}$register_arrivals] - [tcl::mathfunc::min {*}$register_arrivals]}]
puts [format "clock levels: insertion %.1f ps, gated %.1f ps, ungated %.1f ps, skew %.1f ps over %d registers" \
  $register_mean [mean $gated_arrivals] [mean $ungated_arrivals] $skew [llength $register_arrivals]]

# Compare each SRAM clock with the registers that drive its inputs
puts [format "%-28s %8s %8s %8s %10s %10s" SRAM "clock ps" "slot ps" "lead ps" "hold ps" "setup ps"]
set leads {}
foreach sink $sinks {
  lassign $sink pin group level gates time
  if {$group ne "SRAM clock pin"} {
    continue
  }
  set macro [file dirname $pin]
  set inputs [get_pins -of_objects [get_cells $macro] -filter "direction == input"]
  set inputs [lmap input $inputs {expr {[get_property $input is_clock] ? [continue] : $input}}]
  set launch {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $start is_register_clock]} {
      lappend launch [get_property $start arrival_max_rise]
    }
  }
  set hold [tcl::mathfunc::min {*}[lmap input $inputs {get_property $input slack_min}]]
  set setup [tcl::mathfunc::min {*}[lmap input $inputs {get_property $input slack_max}]]
  set lead [expr {[mean $launch] - $time}]
  lappend leads $lead
  puts [format "%-28s %8.1f %8.1f %8.1f %10.1f %10.1f" $macro $time [mean $launch] $lead $hold $setup]
}
puts "clock levels: SRAM clock lead [spread $leads] ps"

# Report the timer's skew, with derates and CRPR
report_clock_skew -clock clk
report_clock_skew -clock clk -hold
