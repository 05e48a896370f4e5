# Floorplan, macros and pins

set stage floorplan
source [file join [file dirname [info script]] common.tcl]

# Read the netlist
read_views
read_verilog $::env(NETLIST)
link_design $top
set block [ord::get_db_block]

# Set the outline and rows
initialize_floorplan -die_area [dict get $floorplan die] -core_area [dict get $floorplan core] \
  -site [dict get $floorplan site]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal [dict get $floorplan signal_layers] -clock [dict get $floorplan clock_layers]
stage_message "[llength [$block getRows]] rows"

# Find the macros
set banks {}
set tables {}
set sensors {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_2048x39 { lappend banks $inst }
    fakeram7_64x28 { lappend tables $inst }
    pvt_sensor { lappend sensors $inst }
  }
}
if {[llength $banks] != 16 || [llength $tables] != 1 || [llength $sensors] != 1} {
  error "floorplan: expected 16 banks, one table and one sensor, found [llength $banks], [llength $tables] and [llength $sensors]"
}

# Place the banks in facing pairs, by bank index
foreach inst $banks {
  set name [$inst getName]
  if {![regexp {g_bank\\?\[(\d+)\\?\]} $name -> index]} {
    error "floorplan: no bank index in $name"
  }
  lassign [dict get $floorplan bank $index] x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Place the table and the sensor
foreach {inst key} [list [lindex $tables 0] table [lindex $sensors 0] sensor] {
  lassign [dict get $floorplan $key] x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Keep every cell out of the band around the sensor
create_blockage -region [dict get $floorplan keepout]

# Drop the rows in the keep-out, so that no tap lands there either
set keepout [lmap value [dict get $floorplan keepout] {expr {round($value * 1000)}}]
lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keep_y0 || [$box yMin] >= $keep_y1 || [$box xMax] <= $keep_x0 || [$box xMin] >= $keep_x1} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  lassign [$row getOrigin] origin_x origin_y
  set orient [$row getOrient]
  set sites_left [expr {($keep_x0 - $origin_x) / $site_width}]
  set right_x [expr {$origin_x + (($keep_x1 - $origin_x + $site_width - 1) / $site_width) * $site_width}]
  set sites_right [expr {([$box xMax] - $right_x) / $site_width}]
  odb::dbRow_destroy $row
  if {$sites_left > 0} {
    odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $sites_left $site_width
  }
  if {$sites_right > 0} {
    odb::dbRow_create $block ${name}_east $site $right_x $origin_y $orient HORIZONTAL $sites_right $site_width
  }
  incr cut
}
stage_message "$cut rows cut at the sensor keep-out"

# Place the pins on the tracks that the floorplan gave them
suppress_message PPL 70
dict for {name place} [dict get $floorplan pin] {
  lassign $place layer x y
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}
set unplaced 0
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
  }
}
if {$unplaced} {
  error "floorplan: $unplaced ports have no pin"
}
stage_message "[llength [$block getBTerms]] pins placed"

save_stage
