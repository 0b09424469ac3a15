source [file dirname [info script]]/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOP SWAP
# Each DFFHQN becomes the SDFH of the same drive and threshold voltage. Both have QN only, so the function is kept
# and every chain inverts from one stage to the next. The instance is rebuilt because the masters differ in pins.
set missing {}
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL)} $master] || [string match SDFH* $master]} continue
  if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    lappend missing "[$inst getName] ($master)"
    continue
  }
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFH${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $pins {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
if {[llength $missing]} {
  error "scan: [llength $missing] registers have no scan twin, such as [lrange $missing 0 4]"
}
global_connect
puts "scan: $swapped flops swapped to SDFH"

# FIRST PLACEMENT
global_placement -density 0.65

# SPARE FLOPS
# An island goes on every grid point that a row holds, since the rows stop at each macro's halo. Its two flops go
# in before the stitching, behind the root gate of the nearest register's unit, the unit that they would serve.
# They carry no dont_touch until the tree is built.
# Global placement moved PLACED spares up to 24 um off their points, so they stand FIRM on free sites. Repair
# gave each load of a tie net a tie cell of its own, so the tie cell and its net are held.
if {[llength $spare_pitch]} {
  set registers {}
  set fixed {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend registers [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    } elseif {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
      lappend fixed $box
    }
  }
  # A leaf gate belongs to one bank of registers (a FIFO word, a skid register, an input stage entry) and opens
  # only on its load, so a spare flop is clocked from above it: the net of the unit's root gate, or the clock
  # port's net. The input stage's entry gates carry a root gate's name, as in the clock tree stage.
  proc unit_clock {net} {
    while {1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} { return $net }
      if {[regexp {\.u_(clock_)?gate\.u_icg$} [$driver getName]] && ![string match u_input.* [$driver getName]]} {
        return $net
      }
      set net [[$driver findITerm CLK] getNet]
    }
  }

  set spare_flop [$db findMaster SDFHx1_ASAP7_75t_R]
  set spare_tie [$db findMaster TIELOx1_ASAP7_75t_R]
  set flop_width [$spare_flop getWidth]
  set span [expr {2 * $flop_width + [$spare_tie getWidth]}]
  set core [$block getCoreArea]
  set spare_flops 0
  for {set i 0} {[set x [expr {round(($spare_first + $i * $spare_pitch) * $dbu)}]] < [$core xMax]} {incr i} {
    for {set j 0} {[set y [expr {round(($spare_first + $j * $spare_pitch) * $dbu)}]] < [$core yMax]} {incr j} {
      set row ""
      foreach candidate [$block getRows] {
        set box [$candidate getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { set row $candidate }
      }
      if {$row eq ""} continue

      set row_box [$row getBBox]
      set site [$row getSpacing]
      set left [expr {min(max($x - $flop_width, [$row_box xMin]), [$row_box xMax] - $span)}]
      set left [expr {[$row_box xMin] + ($left - [$row_box xMin]) / $site * $site}]
      set free ""
      for {set step 0} {$step < 100 && $free eq ""} {incr step} {
        foreach candidate [list [expr {$left - $step * $site}] [expr {$left + $step * $site}]] {
          if {$candidate < [$row_box xMin] || $candidate + $span > [$row_box xMax]} continue
          set blocked 0
          foreach box $fixed {
            if {[$box xMin] < $candidate + $span && $candidate < [$box xMax] && [$box yMin] < [$row_box yMax] \
                && [$row_box yMin] < [$box yMax]} { set blocked 1 }
          }
          if {!$blocked} {
            set free $candidate
            break
          }
        }
      }
      if {$free eq ""} {
        error "scan: no free sites for the spare island at ($x, $y)"
      }
      set left $free

      set nearest ""
      set nearest_distance inf
      foreach register $registers {
        lassign $register inst register_x register_y
        set distance [expr {hypot($register_x - $x, $register_y - $y)}]
        if {$distance < $nearest_distance} {
          set nearest $inst
          set nearest_distance $distance
        }
      }
      set clock_net [unit_clock [[$nearest findITerm CLK] getNet]]

      set island spare_x${i}y${j}
      set tie [odb::dbInst_create $block $spare_tie ${island}_tie]
      set tie_net [odb::dbNet_create $block ${island}_low]
      [$tie findITerm L] connect $tie_net
      foreach index {0 1} {
        set flop [odb::dbInst_create $block $spare_flop ${island}_flop_$index]
        [$flop findITerm D] connect $tie_net
        [$flop findITerm SE] connect $scan_enable
        [$flop findITerm CLK] connect $clock_net
        incr spare_flops
      }
      foreach inst [list [$block findInst ${island}_flop_0] $tie [$block findInst ${island}_flop_1]] {
        $inst setOrient [$row getOrient]
        $inst setLocation $left [$row_box yMin]
        $inst setPlacementStatus FIRM
        incr left [[$inst getMaster] getWidth]
      }
    }
  }
  set_dont_touch [get_cells spare_*_tie]
  set_dont_touch [get_nets spare_*_low]
  global_connect
  puts "scan: $spare_flops spare flops added"
}

# CLOCK DOMAINS
# A flop's domain is the clock port found by walking back from its clock pin through clock gates and buffers.
proc clock_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
}

set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ni {core_clk fabric_clk}} {
    error "scan: [$inst getName] is clocked from '$port', not from core_clk or fabric_clk"
  }
  set box [$inst getBBox]
  dict lappend domains $port [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CHAINS BY LOCATION
# Each domain starts with one chain, and every further chain goes to the domain whose chains are then longest,
# which keeps the longest chain as short as the split by domain allows. A domain is cut by recursive bisection
# along its longer side into as many compact regions as it has chains, and each region is walked in rows 5 um high.
set chain_count 16
set shares {}
foreach port [dict keys $domains] {
  dict set shares $port 1
}
for {set given [dict size $shares]} {$given < $chain_count} {incr given} {
  set longest ""
  set longest_length 0.0
  dict for {port share} $shares {
    set length [expr {[llength [dict get $domains $port]] / double($share)}]
    if {$length > $longest_length} {
      set longest $port
      set longest_length $length
    }
  }
  dict incr shares $longest
}

proc bisect {flops parts} {
  if {$parts == 1} { return [list $flops] }
  set xs [lmap flop $flops { lindex $flop 1 }]
  set ys [lmap flop $flops { lindex $flop 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $flops]
  set low_parts [expr {$parts / 2}]
  set cut [expr {int(round([llength $flops] * $low_parts / double($parts)))}]
  concat [bisect [lrange $sorted 0 $cut-1] $low_parts] [bisect [lrange $sorted $cut end] [expr {$parts - $low_parts}]]
}

set band [expr {round(5.0 * $dbu)}]
set chains {}
foreach port [lsort [dict keys $domains]] {
  foreach region [bisect [dict get $domains $port] [dict get $shares $port]] {
    set walk [lmap flop $region {
      set row [expr {[lindex $flop 2] / $band}]
      set x [expr {$row % 2 ? -[lindex $flop 1] : [lindex $flop 1]}]
      list [lindex $flop 0] $row $x
    }]
    set order [lmap flop [lsort -integer -index 1 [lsort -integer -index 2 $walk]] { lindex $flop 0 }]
    # A chain must not end on the first stage of a synchronizer, so the last other flop is moved to the end.
    for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
      if {![string match *first_stage* [[lindex $order $last] getName]]} break
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    lappend chains [list $port $order]
  }
}

# STITCHING
# The scan outputs are tied low in the netlist. Each one is taken off its tie and driven by its chain's last QN.
proc remove_dead_drivers {net} {
  while {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver_pin [lindex [$net getITerms] 0]
    if {![$driver_pin isOutputSignal]} return
    set driver [$driver_pin getInst]
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {[llength $inputs] != 1} return
    set net [lindex $inputs 0]
  }
}

set index 0
file mkdir $layout_dir/scan
set chain_file [open $layout_dir/scan/scan_chains.txt w]
puts $chain_file "# chain domain length scan_in scan_out, then its flops from scan_in to scan_out; QN drives SI, so each stage inverts"
foreach chain $chains {
  lassign $chain port order
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }
  puts $chain_file "chain $index $port [llength $order] scan_in\[$index\] scan_out\[$index\]"
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${index}_[$flop getId]"]
      $output connect $previous
    }
    puts $chain_file "flop [string map {\\ {}} [$flop getName]]"
  }
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if {$tie_net ne "NULL"} { remove_dead_drivers $tie_net }
  $scan_out connect $previous
  puts [format "scan: chain %2d %-10s %5d flops" $index $port [llength $order]]
  incr index
}
close $chain_file

# SCAN ENABLE TREE
# The enable is held by case analysis in the functional SDC, so repair leaves it alone. Each chain gets a trunk
# buffer, and every 24 flops along the chain a leaf buffer, all at the centre of what they drive.
proc place_at_centre {inst loads} {
  set xs [lmap load $loads { set box [$load getBBox]; expr {([$box xMin] + [$box xMax]) / 2} }]
  set ys [lmap load $loads { set box [$load getBBox]; expr {([$box yMin] + [$box yMax]) / 2} }]
  $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $inst setPlacementStatus PLACED
}

set trunk_master [$db findMaster BUFx4_ASAP7_75t_R]
set leaf_master [$db findMaster BUFx2_ASAP7_75t_R]
set leaf_size 24
set index 0
foreach chain $chains {
  set order [lindex $chain 1]
  set trunk [odb::dbInst_create $block $trunk_master scan_enable_trunk_$index]
  set trunk_net [odb::dbNet_create $block scan_enable_trunk_$index]
  [$trunk findITerm A] connect $scan_enable
  [$trunk findITerm Y] connect $trunk_net
  set leaves {}
  for {set start 0} {$start < [llength $order]} {incr start $leaf_size} {
    set group [lrange $order $start [expr {$start + $leaf_size - 1}]]
    set leaf [odb::dbInst_create $block $leaf_master scan_enable_leaf_${index}_[llength $leaves]]
    set leaf_net [odb::dbNet_create $block scan_enable_leaf_${index}_[llength $leaves]]
    [$leaf findITerm A] connect $trunk_net
    [$leaf findITerm Y] connect $leaf_net
    foreach flop $group {
      [$flop findITerm SE] connect $leaf_net
    }
    place_at_centre $leaf $group
    lappend leaves $leaf
  }
  place_at_centre $trunk $leaves
  incr index
}
global_connect
puts "scan: scan_en drives [llength [$scan_enable getITerms]] pins after the tree"

write_db $layout_dir/scan/scan.odb
write_def $layout_dir/scan/scan.def
