# Layout picture

set platform_dir $::env(PLATFORM_DIR)
set def $::env(PICTURE_DEF)
set png $::env(PICTURE_PNG)

# Read the views and the layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_2048x39.lef
read_lef $platform_dir/lef/fakeram7_64x28.lef
read_lef $::env(SENSOR_LEF)
read_def $def

# Draw the cells and the upper mesh, without the rails and straps that would cover them
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
set die [[ord::get_db_block] getDieArea]
set width_um [expr {[$die dx] / 1000.0}]
puts "picture: $def to $png"
save_image {*}$options -resolution [expr {$width_um / 3000.0}] $png
