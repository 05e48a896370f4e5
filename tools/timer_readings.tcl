# Router timer readings for the timer comparison

source $::env(PNR_HOOKS)

# Give the sign-off aim as the layout stages set it first, then take its crosstalk estimate off, then its share
# factor on late data, which leaves the stacked-input term, and last the aim altogether.
proc timer_readings {} {
  return {
    aim {set_signoff_parts -reset; hook_constraints}
    no_crosstalk {set_signoff_parts -reset; hook_constraints; set_signoff_parts -crosstalk_terms 0}
    no_share {set_signoff_parts -reset; set_signoff_aim -share 1; set_signoff_parts -crosstalk_terms 0}
    plain {set_signoff_parts -reset; set_signoff_aim -off}
  }
}
