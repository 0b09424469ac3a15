source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# PORT BUFFERS
# Sign-off wants a buffer between every switching port and the logic behind it. Clock inputs and scan_en,
# which the case analysis holds, are left out.
buffer_ports

# PLACEMENT
global_placement -timing_driven -density 0.65
estimate_parasitics -placement
# Timing-driven placement takes the scan enable tree apart and rebuilds it, so the fanout
# bound is set here to keep every branch of it, and every other net, within 32 loads.
# Repair leaves the slew of a net that the case analysis holds constant alone, and one branch of the
# tree reached 0.40 ns at SS against the 0.32 ns limit. The case analysis is lifted for this repair.
set_max_fanout 32 [current_design]
unset_case_analysis [get_ports scan_en]
repair_design
read_sdc $::env(LAYOUT_SDC)
detailed_placement

# PORT BUFFERS AGAIN
# The repairs inside timing-driven placement can take a port's buffer out and drive the port's net from a
# larger cell. Every input still read by logic other than a buffer gets a buffer back here.
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}
set port_buffer_cell [get_lib_cells */HB1xp67_ASAP7_75t_SL]
set rebuffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  if {[$bterm getName] in {core_clk fabric_clk scan_en}} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![is_buffer [$iterm getInst]]} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] \
      -buffer_name port_buffer -net_name port_net
    incr rebuffered
  }
}
puts "place: $rebuffered input ports buffered again"
detailed_placement
check_placement -verbose

# LEGALITY AND SUPPLIES
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
    error "place: macro [$inst getName] is [$inst getPlacementStatus], not FIRM"
  }
}
global_connect
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

set place_dir $layout_dir/place
file mkdir $place_dir
write_db $place_dir/placed.odb
write_def $place_dir/placed.def
write_verilog $place_dir/placed.v

# PLACED TIMING
# Clocks are still ideal, so the hold figures here only show where the tree will need care.
estimate_parasitics -placement
report_design_area > $place_dir/area.rpt
report_stage_timing $place_dir

# CONSTRAINT CHECK
# Every endpoint must be timed. check_setup also lists data pins that only a set_max_delay bounds (the reset
# synchronizers' first stages), so each one it lists counts as untimed only if report_checks finds no path to it.
# The stage fails after its outputs are written, so they can be read.
check_setup -verbose > $place_dir/check_setup.rpt
check_setup -unconstrained_endpoints -verbose > $place_dir/unconstrained.rpt
set stream [open $place_dir/unconstrained.rpt]
set listed [lmap pin [regexp -all -inline -line {^\s+\S+$} [read $stream]] { string trim $pin }]
close $stream
set untimed {}
foreach pin $listed {
  set endpoint [expr {[string first / $pin] < 0 ? [get_ports $pin] : [get_pins $pin]}]
  report_checks -path_delay max -to $endpoint -format end > $place_dir/endpoint.rpt
  set stream [open $place_dir/endpoint.rpt]
  if {![regexp {\((MET|VIOLATED)\)} [read $stream]]} { lappend untimed $pin }
  close $stream
}
file delete $place_dir/endpoint.rpt
puts "place: [llength $listed] endpoints without a clocked check, [llength $untimed] of them untimed"
if {[llength $untimed]} {
  error "place: [llength $untimed] unconstrained endpoints, such as [lrange $untimed 0 3]"
}
