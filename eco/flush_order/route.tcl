set_thread_count 4
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set eco_dir $::env(ECO_DIR)
source $::env(FLOW_DIR)/libraries.tcl
foreach settings $::env(ECO_SETTINGS) { source $settings }

# DESIGN
# This scratch session starts from the DEF, because held nets are turned special here, which fails on a
# database that was read whole.
read_abstracts $platform_dir
read_def $eco_dir/edited.def
set block [ord::get_db_block]

set stream [open $eco_dir/changed_nets.txt]
set changed [regexp -all -inline {\S+} [read $stream]]
close $stream

# HELD NETS
# Every other routed net becomes a special net whose wires and vias are fixed shapes, so the router neither
# moves nor reroutes it and routes around it.
proc hold_wire {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net FIXED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
}

set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $changed} continue
  if {[$net getWire] eq "NULL"} continue
  hold_wire $net
  incr held
}
puts "route: $held nets held, [llength $changed] to route"

# ROUTE
set_routing_layers -signal M2-$eco_top_layer
global_route -congestion_report_file $eco_dir/congestion.rpt
detailed_route -output_drc $eco_dir/drc.rpt -bottom_routing_layer M2 -top_routing_layer $eco_top_layer -verbose 1
write_def $eco_dir/routed.def
