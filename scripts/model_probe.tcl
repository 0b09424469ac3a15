# SESSION
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set views_dir $::env(VIEWS_DIR)
set port $::env(PROBE_PORT)
set clock $::env(PROBE_CLOCK)
source [file dirname [info script]]/../flow/libraries.tcl
define_corners ss
read_corner_libraries $platform_dir/lib/NLDM ss SS
read_verilog $views_dir/corinna_zc.v
link_design corinna_zc
read_spef -corner ss $views_dir/corinna_zc_ss.spef

# MODEL CONSTRAINTS
# The model's SDC, with the port's input delay taken to the clock edge at the clock port and no hold
# uncertainty, so that the required time less the arrival is the hold constraint that the model tabulates.
read_sdc $views_dir/work/func_model.sdc
read_spef -corner ss $views_dir/corinna_zc_ss.spef
set_propagated_clock [all_clocks]
set_input_delay -clock $clock -min 0 [get_ports $port]
set_clock_uncertainty -hold 0 [all_clocks]
set ::sta_crpr_enabled 0

# CONSTRAINT BY TRANSITION
foreach slew {0 20 40} {
  set_input_transition $slew [get_ports [list $port $clock]]
  foreach edge {rise fall} {
    set path [find_timing_paths -from [get_ports $port] -${edge}_from [get_ports $port] -path_delay min]
    set constraint [expr {[get_property $path required] - [get_property $path arrival]}]
    puts [format "model_probe: %s %s, transition %d ps: hold constraint %.2f ps" $port $edge $slew $constraint]
  }
}
