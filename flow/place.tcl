source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# PLACEMENT
global_placement -timing_driven -density 0.65
estimate_parasitics -placement
# Timing-driven placement takes the scan enable tree apart and rebuilds it, so the fanout
# bound is set here to keep every branch of it, and every other net, within 32 loads.
set_max_fanout 32 [current_design]
repair_design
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

# PLACED TIMING AT SS
# report_tns and report_wns cover the whole design, so the figures per clock come from endpoint reports.
estimate_parasitics -placement
report_design_area > $place_dir/area.rpt

proc clock_figures {clock place_dir} {
  set worst ""
  report_checks -path_delay max -path_group $clock -group_path_count 1 -format end > $place_dir/worst_$clock.rpt
  set stream [open $place_dir/worst_$clock.rpt]
  regexp {(-?[0-9.]+)( \(VIOLATED\)| \(MET\))?\s*$} [string trim [read $stream]] -> worst
  close $stream
  report_checks -path_delay max -path_group $clock -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0 -format end > $place_dir/failing_$clock.rpt
  set total 0.0
  set count 0
  set stream [open $place_dir/failing_$clock.rpt]
  foreach line [split [read $stream] \n] {
    if {[regexp {(-?[0-9.]+) \(VIOLATED\)} $line -> slack]} {
      set total [expr {$total + $slack}]
      incr count
    }
  }
  close $stream
  format "%-11s worst slack %8s ps  tns %10.1f ps  failing endpoints %d" $clock $worst $total $count
}

set figures [lmap clock {core_clk fabric_clk} { clock_figures $clock $place_dir }]
set summary [open $place_dir/timing.rpt w]
puts $summary [join $figures \n]
close $summary
report_wns >> $place_dir/timing.rpt
report_tns >> $place_dir/timing.rpt
foreach clock {core_clk fabric_clk} {
  report_checks -path_delay max -path_group $clock -group_path_count 5 -fields {fanout capacitance slew} \
    -digits 1 >> $place_dir/timing.rpt
}
puts [join $figures \n]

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
