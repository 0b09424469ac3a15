set platform_dir $::env(FLOW_HOME)/platforms/asap7

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
set pixels [expr {[info exists ::env(LAYOUT_PNG_PIXELS)] ? $::env(LAYOUT_PNG_PIXELS) : 800}]

# VIEW
# The supply grid would hide the cells, so its shapes are left out. The display controls work only inside the
# viewer, which runs the script below and closes.
set view {
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/names" visible false
  save_image -resolution [expr {$width / $pixels}] $::env(LAYOUT_PNG)
}
gui::show $view false
