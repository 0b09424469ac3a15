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
repair_setup
repair_hold -hold_margin 15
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

# DECAP
# Decap goes in before detailed routing, so that the router sees it, and where the drop of the slow corner's
# static power is worst, which is around the register-file columns and the test lanes beside them. The
# amount is derived in the specification, section Power. A cell's capacitance is the gate capacitance of its
# fins, taken from the inverter's input capacitance at 0.103 fF a fin.
set voltage 0.63
set feeds [open $layout_dir/pdn/feed_points_VDD.csv]
set sources [open $route_dir/vdd_sources.csv w]
foreach line [split [string trim [read $feeds]] \n] {
  puts $sources "$line, $voltage"
}
close $feeds
close $sources
analyze_power_grid -net VDD -corner slow -vsrc $route_dir/vdd_sources.csv
insert_decap -target_cap $decap_target -net VDD -cells {
  DECAPx10_ASAP7_75t_R 6.20 DECAPx6_ASAP7_75t_R 3.72 DECAPx4_ASAP7_75t_R 2.48
  DECAPx2_ASAP7_75t_R 1.24 DECAPx1_ASAP7_75t_R 0.62
}

# A run of decap cells whose nearest neighbours on both sides share a threshold voltage takes it, so that
# the implant layers are not cut into slivers.
proc flavour {inst} {
  if {$inst ne "" && [regexp {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> vt]} {
    return $vt
  }
  return ""
}
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  dict lappend rows $y [list $x $inst]
}
set swapped 0
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  set count [llength $cells]
  for {set first 0} {$first < $count} {incr first} {
    if {![string match DECAP* [[[lindex $cells $first 1] getMaster] getName]]} continue
    set last $first
    while {$last + 1 < $count && [string match DECAP* [[[lindex $cells [expr {$last + 1}] 1] getMaster] getName]]} {
      incr last
    }
    set left [flavour [lindex $cells [expr {$first - 1}] 1]]
    set right [flavour [lindex $cells [expr {$last + 1}] 1]]
    if {$left eq $right && $left in {L SL}} {
      for {set index $first} {$index <= $last} {incr index} {
        set inst [lindex $cells $index 1]
        regsub {_R$} [[$inst getMaster] getName] "_$left" name
        $inst swapMaster [[ord::get_db] findMaster $name]
        incr swapped
      }
    }
    set first $last
  }
}
set decap_count 0
set decap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match DECAP* [$master getName]]} {
    incr decap_count
    set decap_area [expr {$decap_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
global_connect
puts [format "route: %d decap cells, %.1f um2, %.1f pF, %d take L or SL" $decap_count $decap_area \
  [expr {$decap_target / 1000.0}] $swapped]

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
