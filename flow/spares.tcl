source [file dirname [info script]]/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spares_dir $layout_dir/spares
file mkdir $spares_dir

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ISLANDS
# The scan stage left each island's tie cell between its two flops, all three FIRM and the tie cell held. The
# gates go in on the rows above and below, with every input on the island's tie net and every output open.
set gate_mix {
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2 NOR2x1_ASAP7_75t_R 2
  inv INVx2_ASAP7_75t_R 2
  aoi22 AOI22x1_ASAP7_75t_R 1
  oai22 OAI22x1_ASAP7_75t_R 1
  xor2 XOR2x1_ASAP7_75t_R 1
  buf BUFx2_ASAP7_75t_R 1
}
set ties [lsort [lmap inst [$block getInsts] {
  if {![regexp {^spare_x\d+y\d+_tie$} [$inst getName]]} continue
  set inst
}]]
if {![llength $spare_pitch] || ![llength $ties]} {
  error "spares: the $outline outline has no spare islands (spare_pitch '$spare_pitch', [llength $ties] tie cells)"
}

# The tie nets are held against repair, so they are released while the gates are connected.
unset_dont_touch [get_nets spare_*_low]
set spare_gates {}
foreach tie $ties {
  set island [string range [$tie getName] 0 end-4]
  set tie_net [[$tie findITerm L] getNet]
  set row_height [[$tie getMaster] getHeight]
  lassign [centre $tie] tie_x tie_y
  set cursors [list [expr {$tie_x - round(1.9 * $dbu)}] [expr {$tie_x - round(1.9 * $dbu)}]]
  set side 0
  foreach {kind master_name count} $gate_mix {
    set master [$db findMaster $master_name]
    for {set index 0} {$index < $count} {incr index} {
      set gate [odb::dbInst_create $block $master ${island}_${kind}_$index]
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $tie_net }
      }
      $gate setLocation [lindex $cursors $side] [expr {$tie_y - $row_height / 2 + (1 - 2 * $side) * $row_height}]
      $gate setPlacementStatus PLACED
      lset cursors $side [expr {[lindex $cursors $side] + [$master getWidth]}]
      set side [expr {1 - $side}]
      lappend spare_gates $gate
    }
  }
}
set_dont_touch [get_cells [lmap gate $spare_gates { $gate getName }]]
set_dont_touch [get_nets spare_*_low]
puts "spares: [llength $spare_gates] spare gates in [llength $ties] islands"

# LEGALITY AND SUPPLIES
detailed_placement
check_placement -verbose
global_connect

# FIGURES
# Distances run from each register to the centre of the nearest island's spare cells.
set kinds {}
set islands {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(spare_x\d+y\d+)_} $name -> island]} continue
  dict incr kinds [[$inst getMaster] getName]
  dict lappend islands $island [centre $inst]
}
set centres {}
dict for {island points} $islands {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  dict set centres $island [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] \
    [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
}
set farthest 0.0
set farthest_register ""
set farthest_island ""
set register_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  lassign [centre $inst] x y
  set nearest inf
  dict for {island point} $centres {
    set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) / $dbu}]
    if {$distance < $nearest} {
      set nearest $distance
      set nearest_island $island
    }
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_register [$inst getName]
    set farthest_island $nearest_island
  }
  incr register_count
}

set figures [open $spares_dir/spares.txt w]
puts $figures "islands [dict size $islands]"
puts $figures "pitch_um $spare_pitch"
puts $figures "first_um $spare_first"
dict for {master count} [lsort -stride 2 $kinds] {
  puts $figures "spare $master $count"
}
puts $figures "spare_cells [tcl::mathop::+ {*}[dict values $kinds]]"
puts $figures "registers $register_count"
puts $figures [format "largest_register_distance_um %.2f %s %s" $farthest $farthest_register $farthest_island]
close $figures
puts [format "spares: %d registers, the farthest %.2f um from island %s" $register_count $farthest $farthest_island]

write_db $spares_dir/spares.odb
write_def $spares_dir/spares.def
write_verilog $spares_dir/spares.v
