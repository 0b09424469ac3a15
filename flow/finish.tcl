set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set final_dir $layout_dir/final
file mkdir $final_dir

# FILL
# Plain fillers only, because decap cells placed after routing can break the spacing to wires already there.
# The decap went in before detailed routing. Each gap takes fillers of its neighbours' threshold voltage, whose
# implant layers must match.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals
}

# FINAL VIEWS
write_db $final_dir/corinna_zc.odb
write_def $final_dir/corinna_zc.def
set decaps {}
foreach vt {L R SL} {
  foreach size {1 2 4 6 10} {
    lappend decaps DECAPx${size}_ASAP7_75t_$vt
  }
}
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers $decaps] $final_dir/corinna_zc.v
report_design_area > $final_dir/area.rpt

# GDS
# The register files have no drawn layout and stay empty cells, as their LEF abstracts are all that exists.
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
set gds_files {}
foreach vt {L R SL} {
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
lappend lef_files $platform_dir/lef/fakeregfile_128x64.lef $platform_dir/lef/fakeregfile_64x64.lef
set merge [list $::env(PYTHON_EXE) [file dirname [info script]]/../scripts/gds_merge.py \
  --def $final_dir/corinna_zc.def --top corinna_zc --lyt $platform_dir/KLayout/asap7.lyt \
  --empty {^fakeregfile_} --out $final_dir/corinna_zc.gds]
foreach file $lef_files { lappend merge --lef $file }
foreach file $gds_files { lappend merge --gds $file }
puts [exec {*}$merge 2>@1]
