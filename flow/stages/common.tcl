# Layout stage setup

set layout_dir $::env(LAYOUT_DIR)
set platform_dir $::env(PLATFORM_DIR)
set top galax_harq

# Kit and macro views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
set cell_libs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    lappend cell_libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
set macro_lefs [list $platform_dir/lef/fakeram7_2048x39.lef $platform_dir/lef/fakeram7_64x28.lef $::env(SENSOR_LEF)]
set macro_libs [list $platform_dir/lib/NLDM/fakeram7_2048x39.lib $platform_dir/lib/NLDM/fakeram7_64x28.lib $::env(SENSOR_LIB)]

# Cells the flow never adds
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASR*}

# Flow data
source $layout_dir/floorplan.tcl
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

proc run_hook {name args} {
  if {[llength [info procs hook_$name]]} {
    hook_$name {*}$args
  }
}

proc stage_message {text} {
  puts "\[[clock format [clock seconds] -format %H:%M:%S]\] $::stage: $text"
}

proc read_views {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat $::cell_libs $::macro_libs] {
    read_liberty $lib
  }
}

proc open_stage {previous} {
  read_views
  stage_message "reading $previous.odb"
  read_db $::layout_dir/$previous.odb
}

proc save_stage {} {
  stage_message "writing $::stage.odb and $::stage.def"
  write_db $::layout_dir/$::stage.odb
  write_def $::layout_dir/$::stage.def
}

# A constraint that matches nothing is a fault of the SDC, so the stage stops on it.
proc read_constraints {} {
  with_output_to_variable sdc_log {
    read_sdc $::env(SDC)
  }
  puts -nonewline $sdc_log
  set unmatched [regexp -all -line {not found|matches nothing|no such} $sdc_log]
  if {$unmatched} {
    error "$::stage: $unmatched constraints in $::env(SDC) match nothing"
  }
  source $::platform_dir/setRC.tcl
  # Give M8 and M9 the extraction rules' resistance, which the kit leaves out, so the supply analysis can run.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_dont_use $::dont_use_cells
  run_hook constraints
}

proc is_repeater {inst} {
  regexp {^(BUF|HB|INV|CKINV)\w*_ASAP7} [[$inst getMaster] getName]
}

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

# Centre of a cell in database units
proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Count the input pins and output ports on a net
proc loads_of {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    incr loads [$iterm isInputSignal]
  }
  return $loads
}

# Follow a net forward through buffers and inverters to the pins and ports that it reaches.
proc sinks_of {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend sinks $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Follow a net back through buffers and inverters to the port or cell pin that drives it.
proc source_of {net} {
  while {1} {
    lassign [net_driver $net] kind object
    if {$kind ne "pin" || ![is_repeater [$object getInst]]} {
      return [list $kind $object]
    }
    set input {}
    foreach iterm [[$object getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      return {}
    }
  }
}

# Scan ports are timed in the shift mode and asynchronous inputs by their set_max_delay alone, as sign-off does.
proc open_endpoints {} {
  with_output_to_variable setup_log {
    check_setup -verbose -unconstrained_endpoints
  }
  set block [ord::get_db_block]
  set endpoints {}
  foreach line [split $setup_log "\n"] {
    set pin [string trim $line]
    if {![regexp {^\S+$} $pin]} {
      continue
    }
    if {[string match {scan_out\[*\]} $pin]} {
      continue
    }
    set iterm [$block findITerm $pin]
    if {$iterm ne "NULL"} {
      set net [$iterm getNet]
      set source [expr {$net eq "NULL" ? {} : [source_of $net]}]
      lassign $source kind object
      set port [expr {$kind eq "port" ? [$object getName] : ""}]
      if {[string match */SI $pin] && ($source eq {} || [string match {scan_in\[*\]} $port])} {
        continue
      }
      if {$port in $::env(ASYNC_INPUTS)} {
        continue
      }
    }
    lappend endpoints $pin
  }
  return $endpoints
}

proc check_supplies {} {
  set missing 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr missing
      }
    }
  }
  if {$missing} {
    error "$::stage: $missing supply pins are unconnected"
  }
}

proc report_timing_summary {name} {
  set report $::layout_dir/reports/$::stage.timing.rpt
  file mkdir [file dirname $report]
  stage_message "timing at the slow corner, $name"
  report_worst_slack -max
  report_tns
  with_output_to_variable paths {
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout}
  }
  set handle [open $report w]
  puts $handle $paths
  close $handle
  with_output_to_variable endpoints {
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
  }
  puts $endpoints
  run_hook timing $::layout_dir/reports/$::stage
}

# The router's congestion is read after the database is written, so its routes stay out of the stage.
proc report_congestion {} {
  set report $::layout_dir/reports/$::stage.congestion.rpt
  file mkdir [file dirname $report]
  stage_message "global routing for congestion"
  with_output_to_variable route_log {
    global_route -allow_congestion -verbose -congestion_iterations 30 -congestion_report_file $report.markers
  }
  set handle [open $report w]
  puts $handle $route_log
  close $handle
  set summary [string first "Final congestion report" $route_log]
  if {$summary < 0} {
    error "$::stage: the router gave no congestion report"
  }
  puts [string range $route_log $summary end]
}
