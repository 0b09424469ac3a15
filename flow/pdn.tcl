source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TAPS
# The rows were cut around the macros in the macro stage, so no further margin is taken here.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 0 -halo_width_y 0

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M8 and M9 straps repeat every top_strap_pitch with the rails half a pitch apart. On the outline of release 1.0
# each rail's 40 um bump grid lands on its own straps (VDD bumps at 10 + 40i um, VSS bumps at 30 + 40i um, in x
# and in y).
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $top_strap_width -pitch $top_strap_pitch -starts_with POWER \
  -offset [expr {$top_strap_first - $core_bottom}]
add_pdn_stripe -grid core -layer M9 -width $top_strap_width -pitch $top_strap_pitch -starts_with POWER \
  -offset [expr {$top_strap_first - $core_left}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default cut arrays break the V6 and V8 spacing rules of the deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The register files carry their rails on M4 and draw four fifths of the block's current at sign-off, so they
# get wide M5 straps at a finer pitch than the cells and M7 straps of their own. The M5 pairs start 0.46 um
# inside the macro and end as far from its other edge, which keeps them off the pin edge.
define_pdn_grid -name macros -macro -cells {fakeregfile_128x64 fakeregfile_64x64} -halo {1.08 1.08 1.08 1.08} \
  -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.408 -spacing 0.144 -pitch 2.16 -offset 1.54
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid macros -layers {M7 M8}

pdngen

check_power_grid -net VDD -floorplanning -dont_require_terminals
check_power_grid -net VSS -floorplanning -dont_require_terminals

# BUMP SITES
# Feed points for the sign-off drop analysis. The chip's bumps lie on a 40 um grid for each rail, with the VSS
# grid half a pitch from the VDD grid in x and in y, and bump_phase gives the first VDD bump from the die's lower
# left corner. A bump whose centre lies over the die is taken as a 20 um pad whose vias land on every M9 strap
# of its own rail that lies wholly under it. Sign-off reads a point as a 1.6 um square, so each bump gives a row
# of points along those straps. One point a bump would crowd the whole bump current into one strap, which a pad
# does not do.
file mkdir $layout_dir/pdn
set bump_pitch 40.0
set pad_half 10.0
set point_pitch 1.6
set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

proc m9_straps {net} {
  global block dbu
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box dx] / 2.0 / $dbu}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  return $straps
}

proc bump_sites {first_x first_y} {
  global bump_pitch die_right die_top
  set start_x [expr {$first_x - floor($first_x / $bump_pitch) * $bump_pitch}]
  set start_y [expr {$first_y - floor($first_y / $bump_pitch) * $bump_pitch}]
  set bumps {}
  for {set x $start_x} {$x <= $die_right} {set x [expr {$x + $bump_pitch}]} {
    for {set y $start_y} {$y <= $die_top} {set y [expr {$y + $bump_pitch}]} {
      lappend bumps [list $x $y]
    }
  }
  return $bumps
}

proc feed_points {straps bumps} {
  global pad_half point_pitch
  set count [expr {int(2 * $pad_half / $point_pitch)}]
  set points {}
  foreach bump $bumps {
    lassign $bump bump_x bump_y
    foreach strap $straps {
      lassign $strap x half_width y_min y_max
      if {abs($x - $bump_x) + $half_width > $pad_half} continue
      for {set index 0} {$index < $count} {incr index} {
        set y [expr {$bump_y + ($index - ($count - 1) / 2.0) * $point_pitch}]
        if {$y - $point_pitch / 2 < $y_min || $y + $point_pitch / 2 > $y_max} continue
        lappend points [format {["M9", %.1f, %.1f]} $x $y]
      }
    }
  }
  return [lsort -dictionary $points]
}

# The phase of each rail's bumps, in x and y.
proc rail_phases {phase} {
  global bump_pitch
  lassign $phase x y
  set half [expr {$bump_pitch / 2}]
  list VDD [list $x $y] VSS [list [expr {$x + $half}] [expr {$y + $half}]]
}

proc write_sources {file phase} {
  global layout_dir
  set sources [open $file w]
  puts $sources {[power]}
  foreach {net first} [rail_phases $phase] {
    set bumps [bump_sites {*}$first]
    set points [feed_points [m9_straps $net] $bumps]
    puts $sources "sources.$net = \[[join $points {, }]\]"
    puts "pdn: [llength $bumps] $net bumps, [llength $points] feed points"
    if {$file eq "$layout_dir/pdn/power_sources.toml"} {
      set feeds [open $layout_dir/pdn/feed_points_$net.csv w]
      foreach point $points {
        regexp {([0-9.]+), ([0-9.]+)\]} $point -> x y
        puts $feeds "$x, $y, $::point_pitch"
      }
      close $feeds
    }
  }
  close $sources
}

write_sources $layout_dir/pdn/power_sources.toml $bump_phase

# DROP BY BUMP PHASE
# Where the chip may place the die at any phase of its bump grids, the drop is judged here for every phase on a
# drop_phase_step grid through the bump phase, before any cell is placed. The register files draw their power
# from the outline's settings, and the standard cells' power is spread evenly over the tap cells, which stand at
# a fixed pitch in every row. The solver reads higher than sign-off, so these figures rank the phases and the
# grids, and sign-off's drop check on the final layout judges the limit. Each phase also gets a feed-point file
# of its own for that check.
if {$drop_phase_step ne ""} {
  set taps [lsearch -all -inline -glob [lmap inst [$block getInsts] {
    list [[$inst getMaster] getName] [$inst getName]}] {TAPCELL*}]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $drop_macro_mw $master]} {
      set power [expr {[dict get $drop_macro_mw $master] / 1000.0}]
    } elseif {[string match TAPCELL* $master]} {
      set power [expr {$drop_cell_mw / 1000.0 / [llength $taps]}]
    } else {
      set power 0.0
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $power
  }

  file mkdir $layout_dir/pdn/phases
  set table [open $layout_dir/pdn/drop_phases.txt w]
  puts $table "# phase_x phase_y VDD_pct VSS_pct, bump phase of VDD from the die's corner, grid-stage estimate"
  set worst {0 0 0}
  lassign [lmap phase $bump_phase { expr {fmod($phase, $drop_phase_step)} }] start_x start_y
  for {set phase_x $start_x} {$phase_x < $bump_pitch} {set phase_x [expr {$phase_x + $drop_phase_step}]} {
    for {set phase_y $start_y} {$phase_y < $bump_pitch} {set phase_y [expr {$phase_y + $drop_phase_step}]} {
      set name [format "phase_%02.0f_%02.0f" $phase_x $phase_y]
      write_sources $layout_dir/pdn/phases/$name.toml [list $phase_x $phase_y]
      set drops {}
      foreach {net first} [rail_phases [list $phase_x $phase_y]] {
        set rail [expr {$net eq "VDD" ? 0.7 : 0.0}]
        set sources [open $layout_dir/pdn/phases/${name}_$net.csv w]
        foreach point [feed_points [m9_straps $net] [bump_sites {*}$first]] {
          regexp {([0-9.]+), ([0-9.]+)\]} $point -> x y
          puts $sources "$x, $y, $point_pitch, $rail"
        }
        close $sources
        analyze_power_grid -net $net -corner slow -vsrc $layout_dir/pdn/phases/${name}_$net.csv \
          -voltage_file $layout_dir/pdn/phases/${name}_$net.voltage.csv
        set drop 0.0
        set stream [open $layout_dir/pdn/phases/${name}_$net.voltage.csv]
        foreach line [lrange [split [read $stream] \n] 1 end] {
          set fields [split $line ,]
          if {[llength $fields] < 6} continue
          set drop [expr {max($drop, abs([lindex $fields end] - $rail))}]
        }
        close $stream
        file delete $layout_dir/pdn/phases/${name}_$net.voltage.csv
        lappend drops [expr {100.0 * $drop / 0.7}]
      }
      puts $table [format "%5.1f %5.1f %6.3f %6.3f" $phase_x $phase_y {*}$drops]
      set larger [tcl::mathfunc::max {*}$drops]
      if {$larger > [lindex $worst 2]} {
        set worst [list $phase_x $phase_y $larger]
      }
    }
  }
  close $table
  puts [format "pdn: worst estimated drop %.3f%% at bump phase (%.1f, %.1f)" [lindex $worst 2] {*}[lrange $worst 0 1]]
}

write_db $layout_dir/pdn/pdn.odb
write_def $layout_dir/pdn/pdn.def
