# Scan swap

set stage scan_swap
source [file join [file dirname [info script]] common.tcl]

open_stage grid

# Swap every flip-flop for its scan twin
source [file join [file dirname [info script]] .. scan swap.tcl]

# Connect the supplies of the new cells
global_connect
check_supplies

save_stage
