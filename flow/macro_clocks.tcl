# REGISTER FILE CLOCK LEADS
# One session a corner, as sign-off times, since with both corners loaded an arrival is the later of the two. A pin's
# lead is the mean late arrival at its lane's registers less its own, with the wires estimated from placement.
set corner $::env(MACRO_CLOCKS_CORNER)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count 4
source [file dirname [info script]]/libraries.tcl
define_corners $corner
read_corner_libraries $platform_dir/lib/NLDM $corner $corner
read_db $::env(LAYOUT_INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]

proc arrival {iterm} {
  get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# LANE CLOCKS
# From each pin back through the buffers and clock gates that serve the register files alone, to the first net
# that clocks more than them: the output of the lane's root gate.
set lanes {}
set branch {}
foreach inst [$block getInsts] {
  if {![string match fakeregfile_* [[$inst getMaster] getName]]} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    while {1} {
      set cell [driver $net]
      set master [[$cell getMaster] getName]
      if {[string match BUF* $master]} {
        set input [$cell findITerm A]
      } elseif {[string match ICG* $master] && [llength [$net getITerms]] == 2} {
        set input [$cell findITerm CLK]
      } else {
        break
      }
      dict set branch [$cell getName] 1
      set net [$input getNet]
    }
    dict lappend lanes [$net getName] $iterm
  }
}

# LEADS
set report [open $::env(MACRO_CLOCKS_OUT) w]
dict for {lane_clock pins} $lanes {
  set arrivals {}
  set nets [list [$block findNet $lane_clock]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[$inst isBlock] || [dict exists $branch [$inst getName]]} continue
      if {[[$inst getMaster] isSequential]} {
        lappend arrivals [arrival $iterm]
      } else {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  foreach iterm $pins {
    set pin_arrival [arrival $iterm]
    puts $report [format "%s\t%s/%s\t%d\t%.1f\t%.1f\t%.1f" $corner [string map {\\ {}} [[$iterm getInst] getName]] \
      [[$iterm getMTerm] getName] [llength $arrivals] $mean $pin_arrival [expr {$mean - $pin_arrival}]]
  }
}
close $report
