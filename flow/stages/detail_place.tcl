# Detailed placement

set stage detail_place
source [file join [file dirname [info script]] common.tcl]

open_stage scan_stitch
read_constraints

# Repair slew, capacitance and fanout, the scan enable tree included
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_timing_summary "after detailed placement"
report_design_area

save_stage
write_verilog $layout_dir/$stage.v

# Estimate the static drop from the bumps with every bank active, which bounds any two active banks
set bank_watts 0.005
set table_watts 0.001
set sensor_watts 0.00063
foreach inst [get_cells -filter "ref_name == fakeram7_2048x39" *] {
  set_pdnsim_inst_power -inst [get_full_name $inst] -power $bank_watts
}
set_pdnsim_inst_power -inst [get_full_name [get_cells -filter "ref_name == fakeram7_64x28" *]] -power $table_watts
set_pdnsim_inst_power -inst [get_full_name [get_cells -filter "ref_name == pvt_sensor" *]] -power $sensor_watts
set report [open $layout_dir/reports/$stage.ir.rpt w]
foreach net {VDD VSS VDDS} {
  with_output_to_variable ir_log {
    analyze_power_grid -net $net -vsrc $layout_dir/bumps_$net.vsrc
  }
  puts $report $ir_log
  regexp {Percentage drop\s*:\s*(\S+)} $ir_log -> drop
  stage_message "static drop on $net $drop %"
}
close $report

report_congestion
