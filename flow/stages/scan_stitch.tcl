# Scan stitch

set stage scan_stitch
source [file join [file dirname [info script]] common.tcl]

open_stage global_place
read_constraints

# Stitch the chains by place
source [file join [file dirname [info script]] .. scan stitch.tcl]
global_connect
check_supplies

# Stop on endpoints that no constraint reaches, now that every scan input is driven
set open_endpoints [open_endpoints]
if {[llength $open_endpoints]} {
  error "scan_stitch: [llength $open_endpoints] unconstrained endpoints, such as [lrange $open_endpoints 0 9]"
}

save_stage
write_verilog $layout_dir/$stage.v
