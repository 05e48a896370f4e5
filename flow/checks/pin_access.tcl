# Pin access of the grid stage: the router's access points for every pin of the taps and macros, with the routing
# layers of the global route. The log's count of pins without an access point, and any pin named as having none, are
# judged by flow/checks/floorplan_sq.py. PIN_ACCESS_DEF, when given, is read in place of the grid stage's database
# (a bad copy for the check's failing run). The router stops with an error when a pin has no access point, after
# naming it.

set stage pin_access
source [file join [file dirname [info script]] .. stages common.tcl]

if {[info exists ::env(PIN_ACCESS_DEF)] && $::env(PIN_ACCESS_DEF) ne ""} {
  read_views
  stage_message "reading $::env(PIN_ACCESS_DEF)"
  read_def $::env(PIN_ACCESS_DEF)
} else {
  open_stage grid
}

set_routing_layers -signal [dict get $floorplan signal_layers] -clock [dict get $floorplan clock_layers]
pin_access
stage_message "pin access done"
