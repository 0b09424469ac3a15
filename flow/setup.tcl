set_thread_count 4

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set layout_dir $::env(LAYOUT_DIR)

# SLOW CORNER LIBRARIES
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
# The register files ship a typical view only, so the SDC derates them 10%.
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# DESIGN
if {[info exists ::env(LAYOUT_INPUT_DB)]} {
  read_db $::env(LAYOUT_INPUT_DB)
} else {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeregfile_128x64.lef
  read_lef $platform_dir/lef/fakeregfile_64x64.lef
  read_verilog $::env(LAYOUT_NETLIST)
  link_design corinna_zc
}

read_sdc $::env(LAYOUT_SDC)

# PARASITICS
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
# The platform leaves M8 and M9 without resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# RESTRICTED CELL LIST
set excluded_file [open $::env(LAYOUT_DONT_USE)]
set excluded_cells [regexp -all -inline {\S+} [read $excluded_file]]
close $excluded_file
set_dont_use [get_lib_cells -quiet $excluded_cells]
puts "setup: [llength $excluded_cells] cells excluded"
