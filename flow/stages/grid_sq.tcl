# Taps and power grid of the square-slot derivative

set stage grid
source [file join [file dirname [info script]] common.tcl]

open_stage floorplan
set block [ord::get_db_block]
set halo [dict get $floorplan halo]

# Place the taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# Connect the supplies
set sensor [lindex [get_cells -filter "ref_name == pvt_sensor" *] 0]
set sensor_pattern "^[string map {. \\. [ \\[ ] \\]} [get_full_name $sensor]]\$"
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VDDS -inst_pattern $sensor_pattern -pin_pattern {^VDDS$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDS

# Build the core grid; M5 and M7 are twice the kit's stock, for the drop in the datapath over the bank centroid
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins -nets {VDD VSS}
lassign [dict get $floorplan m5_straps] m5_width m5_spacing m5_pitch m5_offset
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset \
  -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0 -nets {VDD VSS}

# Lay the mesh under the bumps, each net at twice the strap step
set core_box [dict get $floorplan core]
set mesh_width [dict get $floorplan mesh_width]
foreach {layer axis} {M9 0 M8 1} {
  set straps [dict get $floorplan [string tolower $layer]]
  lassign [lindex $straps 0] first_net first
  lassign [lindex $straps 1] second_net second
  set step [expr {$second - $first}]
  add_pdn_stripe -grid core -layer $layer -width $mesh_width -spacing [expr {$step - $mesh_width}] \
    -pitch [expr {2 * $step}] -offset [expr {$first - [lindex $core_box $axis]}] -nets [list $first_net $second_net]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the bank supply pins on M4 to the M5 straps that cross them
define_pdn_grid -name srams -macro -cells {fakeram7_2048x39} -halo $halo -voltage_domains CORE
add_pdn_connect -grid srams -layers {M4 M5}

# Give the table its own dense M5 straps, since its 1 mW enters on a 14.6 um wide body that the core straps cross only twice per net
define_pdn_grid -name table -macro -cells {fakeram7_64x28} -halo $halo -voltage_domains CORE
add_pdn_stripe -grid table -layer M5 -width 0.216 -spacing 0.324 -pitch 1.08 -offset 0.3 -nets {VDD VSS}
add_pdn_connect -grid table -layers {M4 M5}
add_pdn_connect -grid table -layers {M5 M6}

# Cut the core straps over the sensor on M5, M6 and M9 for the first pass
set window [dict get $floorplan sensor_window]
set obstructions {}
foreach layer {M5 M6 M9} {
  lappend obstructions [create_obstruction -region $window -layer $layer]
}

# Join the sensor pins on M6 to its own M7 straps, VSS also to the core M8 strap over its centre
define_pdn_grid -name sensor -macro -instances [list $sensor_pattern] -halo $halo -voltage_domains CORE
add_pdn_stripe -grid sensor -layer M7 -width 0.544 -spacing 2.456 -pitch 6.0 -offset 1.5 -nets {VDDS VSS}
add_pdn_connect -grid sensor -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sensor -layers {M7 M8}

pdngen

# Take VDDS up to its bump in a second pass, after the core straps are cut
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDS
define_pdn_grid -name built -existing
define_pdn_grid -name sensor_bump -macro -instances [list $sensor_pattern] -halo 0 -voltage_domains CORE
add_pdn_stripe -grid sensor_bump -layer M8 -width $mesh_width -pitch 16.0 -offset 7.0 -nets {VDDS}
add_pdn_stripe -grid sensor_bump -layer M9 -width $mesh_width -pitch 30.0 -offset 15.0 -nets {VDDS}
add_pdn_connect -grid sensor_bump -layers {M7 M8}
add_pdn_connect -grid sensor_bump -layers {M8 M9} -cut_pitch 0.114
pdngen -dont_add_pins

# Make the VDDS strap under the bump a pin of the block
set vdds [$block findNet VDDS]
set m9 [[ord::get_db_tech] findLayer M9]
set bterm [odb::dbBTerm_create $vdds VDDS]
$bterm setSigType POWER
$bterm setIoType INOUT
$bterm setSpecial
foreach swire [$vdds getSWires] {
  foreach sbox [$swire getWires] {
    if {![$sbox isVia] && [$sbox getTechLayer] eq $m9} {
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $m9 [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
      $bpin setPlacementStatus FIRM
    }
  }
}
if {[llength [$bterm getBPins]] == 0} {
  error "grid: no M9 strap for VDDS"
}

# Check every supply net
foreach net {VDD VSS VDDS} {
  with_output_to_variable grid_log {
    check_power_grid -net $net
  }
  puts -nonewline $grid_log
  if {![regexp {All shapes on net \S+ are connected} $grid_log]} {
    error "grid: $net is not connected throughout"
  }
}
check_supplies
stage_message "[llength [get_cells -filter "ref_name == TAPCELL_ASAP7_75t_R" *]] taps and end caps"

save_stage
