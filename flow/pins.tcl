source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set width [expr {[$die dx] / double([$block getDbUnitsPerMicron])}]

proc span {edge from to} {
  global width
  format "%s:%.2f-%.2f" $edge [expr {$from * $width}] [expr {$to * $width}]
}

# PINS OF THE 1.0 LAYOUT
# The fast grade fits the 1.0 slot, so its pins take the shapes that the 1.0 layout's pins stage gave, read from
# that stage's DEF. Its own netlist would lead the pin placer to another order.
if {[info exists ::env(LAYOUT_PINS_FROM)]} {
  set stream [open $::env(LAYOUT_PINS_FROM)]
  set def [read $stream]
  close $stream
  regexp -line {^UNITS DISTANCE MICRONS (\d+) ;} $def -> units
  regexp {\nPINS \d+ ;(.*?)\nEND PINS} $def -> pins
  set placed 0
  foreach {-> name layer x1 y1 x2 y2 x y} [regexp -all -inline -- \
      {- (\S+) \+ NET \S+[^;]*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N ;} $pins] {
    place_pin -pin_name $name -layer $layer -placed_status \
      -location [list [expr {($x + ($x1 + $x2) / 2.0) / $units}] [expr {($y + ($y1 + $y2) / 2.0) / $units}]] \
      -pin_size [list [expr {($x2 - $x1) / double($units)}] [expr {($y2 - $y1) / double($units)}]]
    incr placed
  }
  if {$placed != [llength [$block getBTerms]]} {
    error "pins: $placed pins read from $::env(LAYOUT_PINS_FROM), the design has [llength [$block getBTerms]]"
  }
} else {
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
}

file mkdir $layout_dir/pins
write_db $layout_dir/pins/pins.odb
write_def $layout_dir/pins/pins.def
