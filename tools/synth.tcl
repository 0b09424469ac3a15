lassign $argv out_dir buffer_beats excluded_file use_slvt
set rtl_files [lrange $argv 4 end]
file mkdir $out_dir

set_thread_count 4

# LIBRARIES
# The first file sets the units (ps, fF). Flops and clock gates come only from LVT and RVT, and SLVT joins
# for combinational cells when use_slvt is 1. The register files have a typical view only and come last.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set thresholds {RVT LVT}
if {$use_slvt} {
  lappend thresholds SLVT
}
foreach vt $thresholds {
  foreach family {INVBUF SIMPLE AO OA SEQ} {
    if {$vt eq "SLVT" && $family eq "SEQ"} continue
    read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach suffix {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef

# RESTRICTED CELL LIST
set handle [open $excluded_file]
set excluded [regexp -all -inline {\S+} [read $handle]]
close $handle
if {![llength $excluded]} {
  error "synth: $excluded_file lists no cells"
}

# Every flop must have a scan twin for the swap in layout, so only DFFHQN (twin SDFH) is left. DFFHQx4 has
# Q and no twin. Scan flops, latches and the flops with asynchronous controls stay out of the netlist.
set no_scan_twin {DFFHQx4_* DFFLQ* DFFASRHQN* DFFHQNV* DFFHQNH* SDF* DHL* DLL*}
set_dont_use -quiet [concat $excluded $no_scan_twin]

# DESIGN
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {$buffer_beats eq "default"} {
  read_rtl -top corinna_zc {*}$rtl_files
} else {
  read_rtl -top corinna_zc -parameter BUFFER_BEATS=$buffer_beats {*}$rtl_files
}

read_sdc -read_dir /opt/signoff constraints/func.sdc

# Port budgets count from the registers' mean clock arrival, which sign-off finds after the tree is built.
# Synthesis would count them from the clock port and take the whole tree off every output, so the clocks
# are given no latency here.
set_clock_latency 0 [all_clocks]

# The root clock gates are instantiated through the clock_gate wrapper and must stay as written.
set_dont_touch [get_cells -hierarchical *u_icg]

# SYNTHESIS
synthesize -effort high -stages $out_dir/stages

# REPORTS AND NETLIST
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/timing.txt
foreach clock {core_clk fabric_clk} {
  report_checks -path_count 5 -to [all_registers -clock $clock -data_pins] > $out_dir/timing_$clock.txt
}
report_checks -format end -path_count 200 > $out_dir/endpoints.txt
report_cell_usage -flat > $out_dir/cells.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist $out_dir/corinna_zc.v
