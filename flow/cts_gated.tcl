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

# REGISTER FILE CLOCK GATES OFF THE TREE
# Each register-file clock pin is driven by a clock gate of its memory wrapper, on the lane clock. The tree builder
# would take the gates for sinks of the lane's tree, so their clock pins are cut loose here, each gate under the
# lane clock that fed it, and hung on a branch of the tree once it is built.
set macro_gates {}
set gate_names {}
foreach inst [$block getInsts] {
  if {![string match fakeregfile_* [[$inst getMaster] getName]]} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set gate ""
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal]} { set gate [$load getInst] }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]] || [llength [[$iterm getNet] getITerms]] != 2} {
      error "cts: [$inst getName]/$pin is not driven by a clock gate of its own"
    }
    set gate_clock [$gate findITerm CLK]
    dict lappend macro_gates [[$gate_clock getNet] getName] [list $gate $iterm]
    dict set gate_names [$gate getName] 1
    $gate_clock disconnect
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
  # A register file's gate is never a root gate, whatever its wrapper calls it.
  if {[dict exists $gate_names $name]} continue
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

# LANE ROOT GATES
# Each lane's gate drives the long wires to its two register files, so it is resized to lane_clock_gate. This
# waits until the tree is built: with the larger gate in place before, the builder picked another tree and half
# the leads fell short.
set lane_gates {}
dict for {lane_clock gates} $macro_gates {
  foreach iterm [[$block findNet $lane_clock] getITerms] {
    if {[$iterm isOutputSignal]} { dict set lane_gates $lane_clock [$iterm getInst] }
  }
}
set lane_gate_master [$db findMaster $lane_clock_gate]
dict for {lane_clock gate} $lane_gates {
  $gate swapMaster $lane_gate_master
  $gate setPlacementStatus PLACED
}

# LANE REGISTER TREES
# The lane's register tree moves behind a buffer beside the gate, where the 1.0 layout had the register files'
# branch buffer. Without it the leads at FF came within 0 to 3 ps of the 1.0 leads after routing, because the
# long wires to the register files do not speed up at FF as the register tree does.
set register_buffer_master [$db findMaster $register_clock_buffer]
set lane 0
dict for {lane_clock gate} $lane_gates {
  set gate_output [$block findNet $lane_clock]
  set register_net [odb::dbNet_create $block register_clock_$lane]
  $register_net setSigType CLOCK
  foreach iterm [$gate_output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $register_net
    }
  }
  set buffer [odb::dbInst_create $block $register_buffer_master register_clock_buffer_$lane]
  [$buffer findITerm A] connect $gate_output
  [$buffer findITerm Y] connect $register_net
  lassign [centre [$gate getBBox]] x y
  $buffer setLocation [expr {$x + $dbu}] [expr {$y - $row_height}]
  $buffer setPlacementStatus PLACED
  incr lane
}

# REGISTER FILE CLOCK GATES ON THE LANE CLOCK
# Each register file has a buffer beside its clock pins, fed from the lane's gate, and the buffer drives the
# file's two clock gates, each 2 um from the pin that it drives (25 fF). The gates take the place of the 1.0
# layout's buffer at the pins, so the register files stay two stages below the lane's gate.
set macro_buffer_master [$db findMaster $macro_clock_buffer]
set gate_master [$db findMaster $macro_clock_gate]
dict for {lane_clock gates} $macro_gates {
  set gate_output [$block findNet $lane_clock]
  set macros {}
  foreach entry $gates {
    dict lappend macros [[[lindex $entry 1] getInst] getName] $entry
  }
  dict for {name entries} $macros {
    regsub -all {[^A-Za-z0-9]+} $name _ name
    set buffer [odb::dbInst_create $block $macro_buffer_master clock_buffer_$name]
    set macro_net [odb::dbNet_create $block clock_$name]
    $macro_net setSigType CLOCK
    [$buffer findITerm A] connect $gate_output
    [$buffer findITerm Y] connect $macro_net

    # The two pins of a macro stand 0.1 um apart, so the write clock's gate goes one row below the read
    # clock's, and the buffer one row above.
    foreach entry $entries {
      lassign $entry macro_gate pin
      set macro [$pin getInst]
      $macro_gate swapMaster $gate_master
      [$macro_gate findITerm CLK] connect $macro_net
      [[$macro_gate findITerm GCLK] getNet] setSigType CLOCK
      lassign [centre [$pin getBBox]] pin_x pin_y
      set side [expr {$pin_x <= [[$macro getBBox] xMin] ? -1 : 1}]
      set x [expr {$pin_x + $side * round(2.0 * $dbu) - ($side < 0 ? [$gate_master getWidth] : 0)}]
      set row [expr {[[$pin getMTerm] getName] eq "wclk" ? 1 : 0}]
      $macro_gate setLocation $x [expr {$pin_y - $row * $row_height}]
      $macro_gate setPlacementStatus PLACED
      if {!$row} {
        $buffer setLocation $x [expr {$pin_y + $row_height}]
        $buffer setPlacementStatus PLACED
      }
    }
  }
}
detailed_placement
dict for {lane_clock gate} $lane_gates {
  $gate setPlacementStatus FIRM
}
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
dict for {lane_clock gates} $macro_gates {
  set arrivals {}
  set nets [list [$block findNet $lane_clock]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[$inst isBlock] || [string match clock_buffer_* [$inst getName]]} continue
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
  foreach entry $gates {
    set pin [lindex $entry 1]
    set arrival [get_property [sta_pin $pin] arrival_max_rise]
    puts $advance_report [format "%-49s lane registers %4d at %6.1f ps, pin at %6.1f ps, advance %5.1f ps" \
      [[$pin getInst] getName]/[[$pin getMTerm] getName] [llength $arrivals] $mean $arrival [expr {$mean - $arrival}]]
  }
}
close $advance_report

write_db $cts_dir/cts.odb
write_def $cts_dir/cts.def
