# Place-and-route hooks of the square-slot derivative's layout stages: the 1.25 GHz grade's timer reading and its
# 18 ps setup margin (tools/pnr_hooks_1g25.tcl), which agreed with sign-off within -0.5 to +3.7 ps on the register,
# SRAM and input classes of the grade. Hold takes the derivative's HOLD_MARGIN of 8 ps from its make file: the
# 5 ps goal and that reading's 2.3 ps optimism at FF in the grade, rounded up.

source [file join [file dirname [info script]] pnr_hooks_1g25.tcl]
