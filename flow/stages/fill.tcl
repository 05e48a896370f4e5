# Filler cells

set stage fill
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

open_stage global_route

# Fill every gap in the rows ahead of detailed routing, so the router sees the decap cells
filler_placement $filler_masters
global_connect
check_supplies
check_placement -verbose
stage_message "[llength [get_cells -quiet FILLER_*]] filler and decap cells"

save_stage
