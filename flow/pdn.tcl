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
# M8 and M9 straps repeat every 8 um with the rails 4 um apart, so each rail's 40 um bump grid lands on its own
# straps (VDD bumps at 10 + 40i um, VSS bumps at 30 + 40i um, in x and in y).
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set top_width 1.6
set top_pitch 8.0
set vdd_first 10.0

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $top_width -pitch $top_pitch -starts_with POWER \
  -offset [expr {$vdd_first - $core_bottom}]
add_pdn_stripe -grid core -layer M9 -width $top_width -pitch $top_pitch -starts_with POWER \
  -offset [expr {$vdd_first - $core_left}]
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
# Feed points for the sign-off drop analysis. Each bump is taken as a 20 um pad whose vias land on every M9
# strap of its own rail that lies wholly under it, three straps at this pitch. Sign-off reads a point as a
# 1.6 um square, so each bump gives a row of points along those straps. One point a bump would crowd the
# whole bump current into one strap, which a pad does not do.
file mkdir $layout_dir/pdn
set bump_pitch 40.0
set pad_half 10.0
set point_pitch 1.6
set sources [open $layout_dir/pdn/power_sources.toml w]
puts $sources {[power]}
foreach {net first} [list VDD $vdd_first VSS [expr {$vdd_first + $bump_pitch / 2}]] {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box dx] / 2.0 / $dbu}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  set bumps {}
  foreach strap $straps {
    lassign $strap x half_width y_min y_max
    if {abs(fmod($x - $first, $bump_pitch)) > 0.001} continue
    for {set y [expr {$first + ceil(($y_min - $first) / $bump_pitch) * $bump_pitch}]} {$y <= $y_max} \
        {set y [expr {$y + $bump_pitch}]} {
      lappend bumps [list $x $y]
    }
  }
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
  puts $sources "sources.$net = \[[join [lsort -dictionary $points] {, }]\]"
  set feeds [open $layout_dir/pdn/feed_points_$net.csv w]
  foreach point [lsort -dictionary $points] {
    regexp {([0-9.]+), ([0-9.]+)\]} $point -> x y
    puts $feeds "$x, $y, $point_pitch"
  }
  close $feeds
  puts "pdn: [llength $bumps] $net bumps, [llength $points] feed points"
}
close $sources

write_db $layout_dir/pdn/pdn.odb
write_def $layout_dir/pdn/pdn.def
