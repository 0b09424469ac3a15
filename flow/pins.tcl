source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set width [expr {[$die dx] / double([$block getDbUnitsPerMicron])}]

proc span {edge from to} {
  global width
  format "%s:%.2f-%.2f" $edge [expr {$from * $width}] [expr {$to * $width}]
}

# RASTERIZER LINK AND RESULTS
set_io_pin_constraint -pin_names [get_ports {rast_valid rast_data[*] rast_ready}] -region left:*
set_io_pin_constraint -pin_names [get_ports {blend_valid blend_data[*] blend_ready}] -region right:*

# CORE CLOCK, RESET AND SCAN
set_io_pin_constraint -pin_names [get_ports {core_clk core_rst_n}] -region [span top 0.48 0.52]
set_io_pin_constraint -pin_names [get_ports {scan_en scan_in[*]}] -region [span top 0.37 0.47]
set_io_pin_constraint -pin_names [get_ports {scan_out[*]}] -region [span top 0.53 0.63]

# AXI
# Address channels sit at the ends of the south edge and the two data channels meet at the fabric clock.
set_io_pin_constraint -pin_names [get_ports {axi_aw* axi_b*}] -region [span bottom 0.02 0.20]
set_io_pin_constraint -pin_names [get_ports {axi_w*}] -region [span bottom 0.20 0.48]
set_io_pin_constraint -pin_names [get_ports {fabric_clk fabric_rst_n}] -region [span bottom 0.48 0.52]
set_io_pin_constraint -pin_names [get_ports {axi_r*}] -region [span bottom 0.52 0.80]
set_io_pin_constraint -pin_names [get_ports {axi_ar*}] -region [span bottom 0.80 0.98]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2

file mkdir $layout_dir/pins
write_db $layout_dir/pins/pins.odb
write_def $layout_dir/pins/pins.def
