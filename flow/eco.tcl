set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set eco_dir $layout_dir/eco
file mkdir $eco_dir
set rules $platform_dir/rcx_patterns.rules

proc read_extracted {spef} {
  global rules
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc violation_count {report} {
  set stream [open $report]
  set count [regexp -all {violation type:} [read $stream]]
  close $stream
  return $count
}

# EXTRACTED TIMING OF THE ROUTED DESIGN
read_extracted $eco_dir/routed.spef
report_stage_timing $eco_dir
file rename -force $eco_dir/timing.rpt $eco_dir/timing_routed.rpt

# CELLS BEFORE THE CHANGE
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR ON EXTRACTED WIRES
# Cells stay where they are, so that only new and resized cells need new wires. The hold margin is smaller than
# in the earlier stages because the wires are now extracted. Sign-off's extraction read slews up to 1% above
# this one, so 3% of each slew limit is kept in hand.
global_route -start_incremental

# SCAN ENABLE
# Functional mode holds scan_en at 0, so repair never sees its tree, but in scan shift it switches. Its port
# then needs a buffer, and the hold at every SE pin is that of scan shift, since both modes give it the same
# minimum delay from the registers' mean clock arrival. The case analysis is lifted for the buffer, the slew
# repair and the hold repair. Setup repair in the earlier stages can rebuild a branch of the tree into one net
# of 46 loads (0.39 ns at SS on the compact outline), and leave an SE pin on the port's own net.
unset_case_analysis [get_ports scan_en]
set scan_enable_port [$block findBTerm scan_en]
insert_buffer -net [get_nets scan_en] -buffer_cell [get_lib_cells */BUFx4_ASAP7_75t_R] \
  -buffer_name scan_enable_port_buffer -net_name scan_enable_port
set port_loads [[$scan_enable_port getNet] getITerms]
if {[llength $port_loads] != 1} {
  error "eco: scan_en drives [llength $port_loads] pins after its port buffer went in"
}
set port_buffer [[lindex $port_loads 0] getInst]
set port_box [$scan_enable_port getBBox]
$port_buffer setLocation [expr {([$port_box xMin] + [$port_box xMax]) / 2}] \
  [expr {[[$block getCoreArea] yMax] - round(0.54 * [$block getDbUnitsPerMicron])}]
$port_buffer setPlacementStatus PLACED
repair_design -slew_margin 3
set_case_analysis 0 [get_ports scan_en]
repair_setup -skip_cell_moves
unset_case_analysis [get_ports scan_en]
repair_hold -hold_margin 10 -skip_cell_moves

# SCAN ENABLE FROM THE FABRIC CLOCK
# In scan shift the two clocks are in phase, and scan_en launched at the fabric registers' mean arrival reaches the
# core registers' SE pins, a path that functional timing leaves between unrelated clocks. Where a configuration's
# core registers are clocked well after the fabric's (eco_scan_enable_hold_extra, in ps), scan_en's minimum delay is
# taken that much earlier for one more hold repair, and the constraints' own values are then set again.
if {[info exists eco_scan_enable_hold_extra]} {
  set core_edge [at_mean_arrival core_clk]
  set fabric_edge [at_mean_arrival fabric_clk]
  set_input_delay {*}$core_edge -max 500 [get_ports scan_en]
  set_input_delay {*}$core_edge -min [expr {-$eco_scan_enable_hold_extra}] [get_ports scan_en]
  set_input_delay {*}$fabric_edge -max 500 -add_delay [get_ports scan_en]
  set_input_delay {*}$fabric_edge -min [expr {-$eco_scan_enable_hold_extra}] -add_delay [get_ports scan_en]
  repair_hold -hold_margin 10 -skip_cell_moves
  set_input_delay {*}$core_edge -max 500 [get_ports scan_en]
  set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
  set_input_delay {*}$fabric_edge -max 500 -add_delay [get_ports scan_en]
  set_input_delay {*}$fabric_edge -min 0 -add_delay [get_ports scan_en]
}

# A hold buffer on a long scan wire can leave its load's slew over the limit, so the slews are repaired once more
# where a configuration asks for it.
if {[info exists eco_slew_after_hold] && $eco_slew_after_hold} {
  repair_design -slew_margin 3
}
set_case_analysis 0 [get_ports scan_en]

# LEGALIZE NEW AND RESIZED CELLS
set changed 0
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    incr changed
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_connect

# NETS TO ROUTE AGAIN
# A net whose pins moved or changed loses its wire, and the incremental route gives it a new one.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed new or resized cells, [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt

# DETAILED ROUTE
detailed_route -output_drc $eco_dir/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
write_db $eco_dir/eco.odb
write_def $eco_dir/eco.def

# FIGURES
read_extracted $eco_dir/eco.spef
report_stage_timing $eco_dir
report_clock_skew > $eco_dir/skew.rpt
report_design_area > $eco_dir/area.rpt
set violations [violation_count $eco_dir/drc.rpt]
puts "eco: $violations routing violations"
if {$violations} {
  error "eco: $violations routing violations are left (drc.rpt)"
}
