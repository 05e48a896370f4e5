# Two-corner setup of the stages behind placement

if {[info exists ::env(PNR_CLOSING_HOOKS)] && $::env(PNR_CLOSING_HOOKS) ne ""} {
  source $::env(PNR_CLOSING_HOOKS)
}

set corner_libs [dict create slow {} typical {} fast {}]
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    dict for {corner kit_corner} {slow SS typical TT fast FF} {
      dict lappend corner_libs $corner $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $kit_corner]
    }
  }
}

# The SRAMs have a typical view alone, which both corners take with the SDC's 10% derate.
set sram_libs [list $platform_dir/lib/NLDM/fakeram7_2048x39.lib $platform_dir/lib/NLDM/fakeram7_64x28.lib]
dict lappend corner_libs slow {*}$sram_libs $::env(SENSOR_LIB)
dict lappend corner_libs typical {*}$sram_libs $::env(SENSOR_TYPICAL_LIB)
dict lappend corner_libs fast {*}$sram_libs $::env(SENSOR_FAST_LIB)

# Filler cells, decap cells first, in each threshold voltage so every implant has its own
set filler_masters {}
foreach vt {R L SL} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_masters ${master}_ASAP7_75t_$vt
  }
}

# Hold slack that every repair behind the tree aims for, on top of what the repairs foresee of sign-off
set hold_margin $::env(HOLD_MARGIN)

proc read_corner_views {corners} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  define_corners {*}$corners

  # Silence the link warnings of the kit's fast RVT SIMPLE library, a later release whose XOR and XNOR arcs are
  # grouped unlike the slow one's. Those arcs then take the slow corner's delays at the fast one, which sign-off,
  # timing one corner at a time, does not share.
  suppress_message STA 1122
  foreach corner $corners {
    foreach lib [dict get $::corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

proc open_corner_stage {previous {corners {slow fast}}} {
  read_corner_views $corners
  stage_message "reading $previous.odb with the corners $corners"
  read_db $::layout_dir/$previous.odb
}

# Port budgets count from the tree's mean arrival once it is built, so the SDC is read again behind it.
proc read_tree_constraints {} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]

  # Estimate clock wires as M5, because the platform's figure is nearly three times its resistance.
  set_wire_rc -clock -layer M5
}

# Repair hold with the kit's hold buffers, which the bar on fractional drives takes too. Each stands for about two
# plain buffers on the scan paths that hold repair pads. They are barred again at once, because setup repair would
# otherwise take them for repeaters on long wires.
proc repair_hold {margin} {
  set hold_buffers [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
  unset_dont_use $hold_buffers
  repair_timing -hold -hold_margin $margin -skip_size_down -verbose
  set_dont_use $hold_buffers
}

proc report_corner_slacks {corners} {
  foreach corner $corners {
    foreach side {max min} {
      with_output_to_variable slack {
        report_checks -path_delay $side -corner $corner -format slack_only
      }
      set groups [lmap {line group value} [regexp -all -inline -line {^(\S+)\s+(-?[\d.]+)$} $slack] {
        format "%s %.1f" $group $value
      }]
      stage_message "$corner corner, [dict get {max setup min hold} $side] slack by group: [join $groups {, }]"
    }
  }
}

proc report_corner_summary {name} {
  report_timing_summary $name
  report_corner_slacks {slow fast}
}
