source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELL AREA WITH SCAN FLOPS
# Flops are counted at the area of their scan twin, because the swap comes after sizing.
set cell_area 0.0
set macro_area 0.0
set flop_count 0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    set master [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_$vt]
    incr flop_count
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

# OUTLINE
# The die of each outline is frozen, so that a netlist change moves nothing that chip integration plans around.
# Both are derived in the specification, and this stage reports the utilization that each reaches.
set margin 1.08
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

puts [format "floorplan: %d cells (%d flops) %.1f um2, macros %.1f um2" $cell_count $flop_count $cell_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $core_width $core_height $die_width $die_height [expr {100.0 * $utilization}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# FIGURES
file mkdir $layout_dir/floorplan
set figures [open $layout_dir/floorplan/floorplan.txt w]
puts $figures "cell_area_um2 [format %.3f $cell_area]"
puts $figures "macro_area_um2 [format %.3f $macro_area]"
puts $figures "utilization [format %.4f $utilization]"
puts $figures "core_width_um [format %.3f $core_width]"
puts $figures "core_height_um [format %.3f $core_height]"
puts $figures "die_width_um [format %.3f $die_width]"
puts $figures "die_height_um [format %.3f $die_height]"
close $figures

write_db $layout_dir/floorplan/floorplan.odb
write_def $layout_dir/floorplan/floorplan.def
