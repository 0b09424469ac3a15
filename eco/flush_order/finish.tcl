set_thread_count 4
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set eco_dir $::env(ECO_DIR)
source $::env(FLOW_DIR)/libraries.tcl

# DESIGN
read_abstracts $platform_dir
read_def $eco_dir/spliced.def
set block [ord::get_db_block]
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals
}

# FINAL VIEWS
write_db $eco_dir/corinna_zc.odb
write_def $eco_dir/corinna_zc.def
set removed {TAPCELL_ASAP7_75t_R}
foreach vt {L R SL} {
  lappend removed FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  foreach size {1 2 4 6 10} {
    lappend removed DECAPx${size}_ASAP7_75t_$vt
  }
}
write_verilog -remove_cells $removed $eco_dir/corinna_zc.v

# GDS
# As in the released layout, the register files stay empty cells.
set merge [list $::env(PYTHON_EXE) $::env(FLOW_DIR)/../scripts/gds_merge.py --def $eco_dir/corinna_zc.def \
  --top corinna_zc --lyt $platform_dir/KLayout/asap7.lyt --empty {^fakeregfile_} --out $eco_dir/corinna_zc.gds \
  --lef $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend merge --lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  lappend merge --gds $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
lappend merge --lef $platform_dir/lef/fakeregfile_128x64.lef --lef $platform_dir/lef/fakeregfile_64x64.lef
puts [exec {*}$merge 2>@1]
