set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set route_dir $layout_dir/route
file mkdir $route_dir

# LAYERS
# Signals and clocks stay on M2 to M7, so M8 and M9 carry only the grid. Each layer keeps a quarter of its
# tracks in reserve for the detailed router, as the platform does.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# MACRO PIN EDGES
# The register files' pins are 24 nm squares on M4 at the pin edge, and the macro's own M4 rails start 24 nm
# inside them. Where an M5 track falls within the pins (lane 2), the router drops vias onto them whose M4
# landing touches the rails, and about 300 shorts and spacing faults stay. An M5 blockage over the strip of the
# pin edge makes it reach those pins on M4 from the channel instead.
set dbu [$block getDbUnitsPerMicron]
set strip [expr {round(0.1 * $dbu)}]
set m5 [[$block getTech] findLayer M5]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[[[$inst findITerm rclk] getBBox] xMin] <= [$box xMin]} {
    odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] [expr {[$box xMin] + $strip}] [$box yMax]
  } else {
    odb::dbObstruction_create $block $m5 [expr {[$box xMax] - $strip}] [$box yMin] [$box xMax] [$box yMax]
  }
}

# GLOBAL ROUTE
# Congestion stops the stage here, with its report, before any time goes into detailed routing.
global_route -congestion_report_file $route_dir/congestion.rpt
estimate_parasitics -global_routing
report_stage_timing $route_dir

# REPAIR ON GLOBAL ROUTES
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 15
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $route_dir/congestion_repaired.rpt
check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_stage_timing $route_dir
file copy -force $route_dir/timing.rpt $route_dir/timing_global.rpt

# ANTENNAS
# The ASAP7 technology LEF states no antenna rules, so this must find nothing.
set antenna_count [check_antennas -report_file $route_dir/antenna.rpt]
if {$antenna_count} {
  error "route: $antenna_count antenna violations"
}

# DETAILED ROUTE
detailed_route -output_drc $route_dir/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
write_db $route_dir/route.odb
write_def $route_dir/route.def

# EXTRACTED TIMING
set rules $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $route_dir/route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $route_dir/route.spef
}
report_stage_timing $route_dir
report_clock_skew > $route_dir/skew.rpt
report_design_area > $route_dir/area.rpt
