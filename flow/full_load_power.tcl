set_thread_count 4
source [file dirname [info script]]/libraries.tcl

set out_dir $::env(POWER_DIR)
source $::env(POWER_WINDOW)

# LIBRARIES AT TT
define_corners tt
read_corner_libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM tt TT

# DESIGN
read_verilog $::env(POWER_NETLIST)
link_design corinna_zc
read_sdc constraints/func.sdc
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
read_spef $::env(POWER_SPEF)

# ACTIVITY
# The trace holds the design's nets alone, so each net's activity is given to every pin on it.
read_vcd -scope $window_scope -nets -begin_time $window_begin -end_time $window_end $window_trace
report_activity_annotation > $out_dir/annotation.rpt
set stream [open $out_dir/clock_pins.txt w]
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_clock] && [get_property $pin direction] eq "input"} {
    puts $stream "[get_full_name $pin] [lindex [get_property $pin activity] 2]"
  }
}
close $stream

# POWER
report_power -digits 6 > $out_dir/power.rpt

# REGISTER FILES
# The clock pins' share is the internal power that goes when only their activity is taken away.
set macros [get_cells -filter "ref_name =~ fakeregfile_*"]
set macro_clocks {}
set stream [open $out_dir/macros.txt w]
foreach macro $macros {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      lappend macro_clocks $pin
      lassign [get_property $pin activity] density duty origin
      puts $stream "[get_full_name $macro] [get_property $macro ref_name] [get_property $pin lib_pin_name] $density $origin"
    }
  }
}
close $stream
report_power -instances $macros -digits 6 > $out_dir/macros.rpt
set_power_activity -pins $macro_clocks -density 0 -duty 0
report_power -instances $macros -digits 6 > $out_dir/macros_without_clocks.rpt
