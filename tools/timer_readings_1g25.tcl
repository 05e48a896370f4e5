# Router timer readings for the 1.25 GHz grade's timer correlation

source $::env(PNR_HOOKS)

# First the reading that the grade's stages repair against (tools/pnr_hooks_1g25.tcl), then the base's aim at
# sign-off, and last the router's timer with the aim off.
proc timer_readings {} {
  return {
    grade {set_signoff_parts -reset; hook_constraints}
    aim {set_signoff_parts -reset; set_signoff_aim}
    plain {set_signoff_parts -reset; set_signoff_aim -off}
  }
}
