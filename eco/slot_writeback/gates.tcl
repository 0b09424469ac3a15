# GATE MAPPING
set gate_pins {nor2 {A B} nand2 {A B} aoi22 {A1 A2 B1 B2} oai22 {A1 A2 B1 B2} inv {A} buf {A} xor2 {A B}}
set gate_masters {nor2 NOR2x1 nand2 NAND2x1 aoi22 AOI22x1 oai22 OAI22x1 inv INVx1 buf BUFx2 xor2 XOR2x1}

# A two-input NOR or NAND may take a spare AOI22 or OAI22 with its inputs paired.
set gate_stand_ins {nor2 aoi22 nand2 oai22}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# The mean place of the cells that drive a gate's inputs, which are either released cells or gates mapped before.
# A gate that is mapped ahead of the gates that drive it takes its place from its released inputs.
proc gate_anchor {inputs placed} {
  global block
  set xs {}
  set ys {}
  foreach input $inputs {
    if {[dict exists $placed $input]} {
      lassign [dict get $placed $input] x y
    } else {
      set net [$block findNet $input]
      if {$net eq "NULL"} continue
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq ""} { error "gates: net $input has no driver" }
      lassign [inst_centre $driver] x y
    }
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} { error "gates: no input of $inputs is placed" }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc gate_edits {inst kind used_kind output inputs} {
  global gate_pins
  set edits {}
  set pins [dict get $gate_pins $used_kind]
  if {$used_kind ne $kind} {
    set inputs [list [lindex $inputs 0] [lindex $inputs 0] [lindex $inputs 1] [lindex $inputs 1]]
  }
  foreach pin $pins input $inputs {
    lappend edits $inst $pin $input
  }
  lappend edits $inst Y $output
  return $edits
}

# New cells, for an outline without spares: each is placed on the fill and decap nearest its anchor, in the
# threshold flavour given (R, L or SL). A cell is named prefix_gate_name, since its output net has prefix_name
# and a netlist can't give a cell and a net one name.
proc new_cell_gates {gates prefix {flavour R}} {
  global gate_masters
  set placed {}
  set cells {}
  set edits {}
  foreach gate $gates {
    lassign $gate name kind output inputs
    lassign [gate_anchor $inputs $placed] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lappend cells ${prefix}_gate_$name [dict get $gate_masters $kind]_ASAP7_75t_$flavour \
      [format %.3f [expr {$x / $dbu}]] [format %.3f [expr {$y / $dbu}]]
    dict set placed $output [list $x $y]
    lappend edits {*}[gate_edits ${prefix}_gate_$name $kind $kind $output $inputs]
  }
  return [list $cells $edits]
}

# Spare cells: each gate takes the free spare of its kind in the nearest island, or a stand-in when that is
# nearer by more than a stand-in's cost, as long as enough of that kind stay free for the gates that need it.
# A gate on a path with little slack names its islands, and takes the first of them with a spare for it.
# A spare is free when its output is open and no earlier change of the ECO names it.
proc spare_gates {gates islands taken} {
  global block gate_stand_ins
  set free {}
  set centres {}
  foreach island $islands {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
      if {![regexp "^${island}_(\[a-z0-9\]+)_\\d+\$" [$inst getName] -> kind]} continue
      lassign [inst_centre $inst] x y
      lappend xs $x
      lappend ys $y
      if {$kind eq "flop" || [[$inst findITerm Y] getNet] ne "NULL" || [$inst getName] in $taken} continue
      set spares [expr {[dict exists $free $island $kind] ? [dict get $free $island $kind] : {}}]
      dict set free $island $kind [linsert $spares end [$inst getName]]
    }
    dict set centres $island [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
  set demand {}
  foreach gate $gates {
    dict incr demand [lindex $gate 1]
  }

  set placed {}
  set edits {}
  set dbu [$block getDbUnitsPerMicron]
  foreach gate $gates {
    lassign $gate name kind output inputs named
    lassign [gate_anchor $inputs $placed] x y
    set best {}
    foreach island [expr {[llength $named] ? $named : $islands}] {
      lassign [dict get $centres $island] cx cy
      set distance [expr {hypot($cx - $x, $cy - $y) / $dbu}]
      if {[llength $named]} { set distance [lsearch -exact $named $island] }
      set choices [list $kind $distance]
      if {[dict exists $gate_stand_ins $kind]} {
        lappend choices [dict get $gate_stand_ins $kind] [expr {$distance + ([llength $named] ? 0.5 : 2.0)}]
      }
      foreach {used cost} $choices {
        if {![dict exists $free $island $used] || ![llength [dict get $free $island $used]]} continue
        if {$used ne $kind} {
          set left 0
          dict for {other kinds} $free { if {[dict exists $kinds $used]} { incr left [llength [dict get $kinds $used]] } }
          if {$left <= [expr {[dict exists $demand $used] ? [dict get $demand $used] : 0}]} continue
        }
        if {![llength $best] || $cost < [lindex $best 0]} {
          set best [list $cost $island $used]
        }
      }
    }
    if {![llength $best]} { error "gates: no spare for $name ($kind)" }
    lassign $best cost island used
    set spares [dict get $free $island $used]
    set inst [lindex $spares 0]
    dict set free $island $used [lrange $spares 1 end]
    dict incr demand $kind -1
    dict set placed $output [dict get $centres $island]
    lappend edits {*}[gate_edits $inst $kind $used $output $inputs]
    puts [format "gates: %-16s %-6s on %s, %.1f um from its anchor" $name $kind $inst \
      [expr {hypot([lindex [dict get $centres $island] 0] - $x, [lindex [dict get $centres $island] 1] - $y) / $dbu}]]
  }
  return $edits
}
