set run $::env(RUN)
set report $::env(REPORT)
set endpoint $::env(ENDPOINT)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set flow_dir [file normalize [file dirname [info script]]/../flow]

# LIBRARIES AND LAYOUT
source $flow_dir/libraries.tcl
define_corners slow
read_corner_libraries $platform_dir/lib/NLDM slow SS
read_abstracts $platform_dir
read_def $::env(DEF)

# CONSTRAINTS
# As in sign-off, the parasitics are read before the constraints, because the port budgets take their reference
# pin from the propagated clock arrivals.
set spef $run/parasitics/SS.spef
read_spef $spef
# The port budget procedure propagates the clocks and picks a reference pin only once the tree is marked built.
set ::clock_tree_built 1
foreach {name value} $::env(SDC_VARS) {
  set ::env($name) $value
}
cd [file dirname $flow_dir]
read_sdc constraints/func.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
# Sign-off reads the parasitics again here: the timer keeps the reduced net models made while the constraints
# asked for arrivals, and the driving cells and loads set after that would not reach them.
read_spef $spef
set_cmd_units -time ns -capacitance fF -resistance kohm

# PATH
# The launch clock section expands the clock path to the input delay's reference pin.
set fields {slew cap input_pin net fanout}
set path [lindex [find_timing_paths -path_delay max -to $endpoint] 0]
set stream [open $report w]
puts $stream [format "slack %.6f" [get_property $path slack]]
close $stream
report_checks -path_delay max -to $endpoint -format full_clock_expanded -fields $fields -digits 4 >> $report
