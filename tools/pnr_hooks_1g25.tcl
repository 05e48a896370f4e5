# Place-and-route hooks of the 1.25 GHz grade's layout stages: the base's, with the timer reading and setup margin of
# the grade

source [file join [file dirname [info script]] pnr_hooks.tcl]

# Aim timing, repairs and reports at sign-off without the router's crosstalk estimate and without its fitted terms (the
# share factor on late data, the stacked-input term and the rest). Those terms read release 1.2's 20 worst paths 45 to
# 82 ps below sign-off (run timers-01), while the router's timer without them agreed with sign-off within -3.6 to
# +1.3 ps. The layout parts of the aim stay on.
proc hook_constraints {} {
  set_signoff_aim
  set_signoff_parts -crosstalk_terms 0 -fitted_terms 0
}

# Setup repair keeps the grade's stated margin of 18 ps on that reading, for the spread between the timers and the
# changes that come after each repair
proc hook_setup_options {} {
  return {-setup_margin 18}
}
