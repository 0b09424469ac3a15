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
foreach library $libraries {
  read_liberty $library
}

# DESIGN
read_verilog $netlist
link_design corinna_zc
read_sdc constraints/func.sdc
if {$spef ne ""} {
  read_spef $spef
}

# WINDOWS
foreach window {load idle} {
  read_saif -scope dut $out_dir/$window.saif
  report_activity_annotation > $out_dir/$window.annotation.rpt
  report_power -digits 6 > $out_dir/$window.power.rpt
}
