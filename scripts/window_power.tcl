set out_dir $::env(POWER_DIR)
set netlist $::env(POWER_NETLIST)
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]

# LIBRARIES AT THE TYPICAL CORNER
# The register files have only a typical view, which is also the one used here.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    lappend libraries {*}[glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${vt}_TT_nldm_2*.lib*]
  }
}
lappend libraries $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_64x64.lib
if {[llength $libraries] != 17} {
  error "window_power: found [llength $libraries] of the 17 typical libraries"
}
set listing [open $out_dir/libraries.txt w]
puts $listing "# libraries read by window_power.tcl"
foreach library $libraries {
  read_liberty $library
  puts $listing $library
}
close $listing

# DESIGN
read_verilog $netlist
link_design corinna_zc
read_sdc constraints/func.sdc
if {$spef ne ""} {
  read_spef $spef
}

# PERIOD
# The workload ran at the configuration's core period, which the constraints must also give core_clk.
set period $::env(CORE_PERIOD_PS)
set sdc_period [get_property [get_clocks core_clk] period]
if {abs($sdc_period - $period) > 0.5} {
  error "window_power: the constraints give core_clk a period of $sdc_period ps, the configuration $period ps"
}

# WINDOWS
# Each window is reported twice, with unknown time counted as no activity and with the bound of it.
foreach window {load idle} {
  foreach saif [list $window $window.bound] {
    read_saif -scope dut $out_dir/$saif.saif
    report_activity_annotation > $out_dir/$saif.annotation.rpt
    report_power -digits 6 > $out_dir/$saif.power.rpt
  }
}
