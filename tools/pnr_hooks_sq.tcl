# Place-and-route hooks of the square-slot derivative's layout stages: the 1.25 GHz grade's timer reading and its
# 18 ps setup margin (tools/pnr_hooks_1g25.tcl), which agreed with sign-off within -0.5 to +3.7 ps on the register,
# SRAM and input classes of the grade. Hold takes the derivative's HOLD_MARGIN of 8 ps from its make file: the
# 5 ps goal and that reading's 2.3 ps optimism at FF in the grade, rounded up.

source [file join [file dirname [info script]] pnr_hooks_1g25.tcl]

# From the clock tree on, repair slew to 280 ps against the kit's 320 ps. The derivative's clock gate copies stand up
# to 150 um apart, and on the first layout sign-off's extraction read 418 ps on the scan enable of such a copy where
# the router's estimate had passed it (run sq-03).
proc hook_constraints {} {
  set_signoff_aim
  set_signoff_parts -crosstalk_terms 0 -fitted_terms 0
  if {$::stage ni {floorplan grid scan_swap global_place scan_stitch detail_place place_repair spares_early}} {
    set_max_transition 280 [current_design]
  }
}
