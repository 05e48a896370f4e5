# Hand-off abstract in a top of its own

set top views_top
set platform_dir $::env(VIEWS_PLATFORM)
puts "views_openroad: $::env(VIEWS_LABEL)"

# Read the technology, a cell library for the rows and the abstracts
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
foreach name $::env(VIEWS_MACROS) {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "views_openroad: no macro $name in the abstracts"
  }
  set supplies 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      incr supplies
    }
  }
  puts "views_openroad: macro $name [ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]] um,\
    [llength [$master getMTerms]] pins, $supplies supply pins, [llength [$master getObstructions]] obstructions"
}

# Link the top to the timing model and time a path through it
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design $top
read_sdc $::env(VIEWS_SDC)
report_checks -path_delay max -format full_clock_expanded
report_checks -path_delay min -format full_clock_expanded

# Place the block on the routing grid of a larger die and route every port to its pin
set die $::env(VIEWS_DIE)
initialize_floorplan -die_area $die -core_area [list 10.8 10.8 [expr {[lindex $die 2] - 10.8}] [expr {[lindex $die 3] - 10.8}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
place_macro -macro_name u_block -location $::env(VIEWS_PLACE) -orientation R0 -exact
place_pins -hor_layers M4 -ver_layers M5
set_routing_layers -signal M2-M7
global_route
detailed_route -output_drc $::env(VIEWS_DRC) -verbose 0

set open 0
set nets 0
foreach net [[ord::get_db_block] getNets] {
  incr nets
  if {[$net getWire] eq "NULL"} {
    incr open
  }
}
set markers 0
if {[file exists $::env(VIEWS_DRC)]} {
  set handle [open $::env(VIEWS_DRC)]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "views_openroad: routed $nets nets to the block, $open without wire, $markers routing markers"
