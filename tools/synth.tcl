# Galax-HARQ synthesis

# arguments from tools/synth.mk
lassign $argv out_dir threads sdc_file
set rtl_files [lrange $argv 3 end]
set_thread_count $threads
puts "synthesis: [llength $rtl_files] RTL files into $out_dir with $threads threads"

# Read the standard cells ahead of the SRAM views, because the first library sets the time unit (ps).
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
    puts "synthesis: read the $vt slow-corner libraries"
}

# macros
read_liberty [list $lib_dir/fakeram7_2048x39.lib $lib_dir/fakeram7_64x28.lib views/pvt_sensor_slow.lib]
puts "synthesis: read the SRAM and sensor views"

# wires of the process
read_lef [list \
    $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeram7_2048x39.lef \
    $platform/lef/fakeram7_64x28.lef \
    views/pvt_sensor.lef]
flow_source $platform/setRC.tcl

# Build against 10% more derate than the layout's, so that the loop stages keep room for the wires across the
# bank field. Take no tree depth off the port budgets, because the constraints count them from the mean clock arrival.
set_layout_estimate -figures {derate 0.10 latency 0}

# Bar the fractional-drive cells as the platform does, and the scan flops until the scan swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF*}

# Bar DFFHQx4 and DFFLQx4, because they have a Q output and no scan twin, and the flops with asynchronous controls,
# because no scan flop has them.
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*}

# Keep every flop in LVT, so that the SLVT share goes to logic and all registers share one clock-to-output
# and hold figure at each corner.
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}

# registers as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# design
read_rtl -top galax_harq $rtl_files
link_design galax_harq
puts "synthesis: linked galax_harq"

# Hold the clock gate cell of every clock_gate wrapper, also one whose enable turns out constant.
set clock_gates [get_cells -hierarchical *u_cell]
set_dont_touch $clock_gates
puts "synthesis: holding [llength $clock_gates] clock gates"

# functional constraints
read_sdc -read_dir /opt/signoff $sdc_file
puts "synthesis: read $sdc_file"

# build
file mkdir $out_dir/stages $out_dir/reports
synthesize -effort high -stages $out_dir/stages
puts "synthesis: built the netlist"

# reports
report_results > $out_dir/reports/results.txt
report_cell_usage -flat > $out_dir/reports/cell_usage.txt
report_design_area > $out_dir/reports/area.txt
report_checks -path_count 20 > $out_dir/reports/paths.txt
report_estimate -path_count 4 > $out_dir/reports/estimate.txt
report_memories > $out_dir/reports/memories.txt
write_register_record -flat $out_dir/reports/registers.tsv
puts "synthesis: wrote reports to $out_dir/reports"

# netlist
write_netlist -flat $out_dir/galax_harq.v
puts "synthesis: wrote $out_dir/galax_harq.v"
