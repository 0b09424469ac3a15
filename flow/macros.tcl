source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]

# MACROS BY LANE
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match fakeregfile_* $master]} continue
  if {![regexp {lane\D*(\d)} [$inst getName] -> lane]} {
    error "macros: no lane in the name of [$inst getName]"
  }
  switch $master {
    fakeregfile_128x64 { set record($lane) $inst }
    fakeregfile_64x64 { set overflow($lane) $inst }
    default { error "macros: unexpected macro $master" }
  }
}
foreach lane {0 1 2 3} {
  if {![info exists record($lane)] || ![info exists overflow($lane)]} {
    error "macros: lane $lane lacks its record or overflow macro"
  }
}

# COLUMNS
# Macro pins sit on M4 at the west edge of the LEF. Origins on a 0.048 um grid keep them on the M4 tracks, so the
# record macro stands 0.032 um above the overflow macro instead of touching it.
set track 0.048
set site 0.054
set record_height 33.6
set overflow_height 28.0
set macro_width 8.36
set overflow_y [expr {floor(($core_top - $record_height - $overflow_height - 0.032) / $track) * $track}]
set record_y [expr {$overflow_y + ceil($overflow_height / $track) * $track}]

# Lanes 0 and 2 face west (R0), lanes 1 and 3 face east (MY), back to back at the outline's two seams.
foreach {west_lane east_lane} {0 1 2 3} share $column_seams {
  set seam [expr {$core_left + round($share * $core_width / $site) * $site}]
  set west_x [expr {$seam - $macro_width}]
  place_macro -macro_name [$record($west_lane) getName] -location [list $west_x $record_y] -orientation R0 -exact
  place_macro -macro_name [$overflow($west_lane) getName] -location [list $west_x $overflow_y] -orientation R0 -exact
  place_macro -macro_name [$record($east_lane) getName] -location [list $seam $record_y] -orientation MY -exact
  place_macro -macro_name [$overflow($east_lane) getName] -location [list $seam $overflow_y] -orientation MY -exact
}
foreach lane {0 1 2 3} {
  foreach inst [list $record($lane) $overflow($lane)] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macros: lane %d %-36s %-3s %8.3f %8.3f %8.3f %8.3f" $lane [$inst getName] [$inst getOrient] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}

# KEEP-OUTS
# Rows stop 1.08 um from every macro edge. A further 3 um strip on the pin side is a soft blockage, kept free by
# global placement, so the hold buffers for the macro inputs find room next to the pins.
set halo 1.08
cut_rows -halo_width_x $halo -halo_width_y $halo
set strip 3.0
foreach lane {0 1 2 3} {
  set top [[$record($lane) getBBox] yMax]
  set bottom [[$overflow($lane) getBBox] yMin]
  set box [$record($lane) getBBox]
  if {$lane % 2 == 0} {
    set x2 [expr {[$box xMin] - round($halo * $dbu)}]
    set x1 [expr {$x2 - round($strip * $dbu)}]
  } else {
    set x1 [expr {[$box xMax] + round($halo * $dbu)}]
    set x2 [expr {$x1 + round($strip * $dbu)}]
  }
  set blockage [odb::dbBlockage_create $block $x1 $bottom $x2 $top]
  $blockage setSoft
}

file mkdir $layout_dir/macros
write_db $layout_dir/macros/macros.odb
write_def $layout_dir/macros/macros.def
