source [file dirname [info script]]/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cts_dir $layout_dir/cts
file mkdir $cts_dir

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc sta_pin {iterm} {
  sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# MACRO CLOCK PINS OFF THE TREE
# The tree builder gives macros a tree of their own and clocks them well ahead of the registers. The register
# files' clock pins are cut loose here, each macro's two pins under the lane clock that fed them, and hung on
# the register tree once it is built.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![string match fakeregfile_* [[$inst getMaster] getName]]} continue
  set lane_clock [[[$inst findITerm rclk] getNet] getName]
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    dict lappend macro_pins $lane_clock $iterm
    $iterm disconnect
  }
}

# ROOT CLOCK GATES
# A unit's root gate (u_gate or u_clock_gate) sits on the net of its clock port and moves into the rows next to
# that port, so that the unit's whole tree hangs below it. The input stage's two gates and the storage gates
# of the crossing FIFOs are leaf gates and stay by their registers.
set core [$block getCoreArea]
set row_height [expr {round(0.27 * $dbu)}]
set gate_pitch [expr {round(1.62 * $dbu)}]
set root_gates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match ICG* [[$inst getMaster] getName]] || [string match u_input.* $name]} continue
  if {![string match *.u_gate.u_icg $name] && ![string match *.u_clock_gate.u_icg $name]} continue
  set ports [[[$inst findITerm CLK] getNet] getBTerms]
  if {[llength $ports] != 1} {
    error "cts: root gate $name is not on the net of a clock port"
  }
  dict lappend root_gates [[lindex $ports 0] getName] $inst
}
dict for {port gates} $root_gates {
  lassign [centre [[$block findBTerm $port] getBBox]] port_x port_y
  if {$port_y > [$core yMax]} {
    set y [expr {[$core yMax] - 2 * $row_height}]
  } else {
    set y [expr {[$core yMin] + $row_height}]
  }
  set x [expr {$port_x - ([llength $gates] - 1) * $gate_pitch / 2}]
  foreach gate $gates {
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr x $gate_pitch
  }
}
detailed_placement
set gate_report [open $cts_dir/root_gates.txt w]
dict for {port gates} $root_gates {
  foreach gate $gates {
    $gate setPlacementStatus FIRM
    lassign [centre [$gate getBBox]] x y
    puts $gate_report [format "%-12s %-40s %8.2f %8.2f" $port [$gate getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
close $gate_report

# CLOCK TREES
# Clock wires are priced on M5 (setup.tcl). The skew bound keeps the registers on port paths within sign-off's
# 30 ps of the mean arrival, and stops the builder from spending skew on data paths.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L -max_skew 30

# MACRO CLOCK PINS ON THE REGISTER TREE
# Each lane's register files hang on a branch of their own that starts at the lane's gate: one buffer beside
# the gate, and one beside each macro's clock pins (the two pins load 50 fF). The branch has two stages where the
# register tree has three or four, so the macros are clocked ahead of the lane's registers (macro_clocks.txt).
# The read path into S3 gains the advance, and so does hold into the macros. An advance of much over 100 ps would start
# to eat the hold margin of the read data, whose clock-to-output is about 200 ps.
set branch_buffer [$db findMaster BUFx12f_ASAP7_75t_L]
set lane 0
dict for {lane_clock pins} $macro_pins {
  set gate_output [$block findNet $lane_clock]
  foreach iterm [$gate_output getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { set gate [$iterm getInst] }
  }
  set branch [odb::dbInst_create $block $branch_buffer macro_clock_branch_$lane]
  set branch_net [odb::dbNet_create $block macro_clock_$lane]
  $branch_net setSigType CLOCK
  [$branch findITerm A] connect $gate_output
  [$branch findITerm Y] connect $branch_net
  lassign [centre [$gate getBBox]] x y
  $branch setLocation $x [expr {$y - round(0.27 * $dbu)}]
  $branch setPlacementStatus PLACED

  foreach {rclk wclk} $pins {
    set macro [$rclk getInst]
    regsub -all {[^A-Za-z0-9]+} [$macro getName] _ name
    set buffer [odb::dbInst_create $block $branch_buffer clock_buffer_$name]
    set macro_net [odb::dbNet_create $block clock_$name]
    $macro_net setSigType CLOCK
    [$buffer findITerm A] connect $branch_net
    [$buffer findITerm Y] connect $macro_net
    $rclk connect $macro_net
    $wclk connect $macro_net
    lassign [centre [$rclk getBBox]] pin_x pin_y
    set side [expr {$pin_x <= [[$macro getBBox] xMin] ? -1 : 1}]
    $buffer setLocation [expr {$pin_x + $side * round(2.0 * $dbu)}] $pin_y
    $buffer setPlacementStatus PLACED
  }
  incr lane
}
detailed_placement
global_connect

# SPARE FLOPS
# A dont_touch flop stops the tree builder, so the spare flops are held only once their clock branches exist.
if {[llength $spare_pitch]} {
  set_dont_touch [get_cells spare_*_flop_*]
}

# CONSTRAINTS WITH THE TREE
# The port budgets count from the registers' mean arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
estimate_parasitics -placement
report_stage_timing $cts_dir
report_clock_skew > $cts_dir/skew_before_repair.rpt

# REPAIR
# The hold margin covers the step from estimated to extracted wires.
repair_design
repair_setup
repair_hold -hold_margin 15
detailed_placement
check_placement -verbose
global_connect

# FIGURES
estimate_parasitics -placement
report_stage_timing $cts_dir
report_clock_skew > $cts_dir/skew.rpt
report_clock_latency > $cts_dir/latency.rpt
report_design_area > $cts_dir/area.rpt
set advance_report [open $cts_dir/macro_clocks.txt w]
dict for {lane_clock pins} $macro_pins {
  set arrivals {}
  set nets [list [$block findNet $lane_clock]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[$inst isBlock]} continue
      if {[[$inst getMaster] isSequential]} {
        lappend arrivals [get_property [sta_pin $iterm] arrival_max_rise]
      } else {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  foreach {rclk wclk} $pins {
    set arrival [get_property [sta_pin $rclk] arrival_max_rise]
    puts $advance_report [format "%-44s lane registers %4d at %6.1f ps, rclk at %6.1f ps, advance %5.1f ps" \
      [[$rclk getInst] getName] [llength $arrivals] $mean $arrival [expr {$mean - $arrival}]]
  }
}
close $advance_report

write_db $cts_dir/cts.odb
write_def $cts_dir/cts.def
