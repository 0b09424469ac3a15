set_thread_count 4

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set views_dir $::env(VIEWS_DIR)
set work_dir $views_dir/work
set step $::env(VIEWS_STEP)
file mkdir $work_dir

# OUTLINE SETTINGS
source [file dirname [info script]]/outlines/$::env(LAYOUT_OUTLINE).tcl

# LIBRARIES
# The sign-off corners as the layout loads them, one corner a session where a view depends on it.
source [file dirname [info script]]/libraries.tcl
proc read_corners {corners} {
  global lib_dir
  define_corners {*}$corners
  foreach corner $corners {
    read_corner_libraries $lib_dir $corner [dict get {ss SS ff FF} $corner]
  }
}

proc read_text {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

proc write_text {path text} {
  set stream [open $path w]
  puts -nonewline $stream $text
  close $stream
}

switch $step {

  netlist {
    read_db $::env(VIEWS_DB)
    set block [ord::get_db_block]

    # PHYSICAL CELLS
    # Fillers, decap and taps carry no logic, so they stay out of both netlists, whichever of them the
    # final database holds.
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* [$master getName]]} {
          lappend physical [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical $views_dir/corinna_zc.v

    # The supplies become ports of the power-aware netlist, as they are pins of the abstract. This session's
    # copy of the design gets them; nothing is written back.
    foreach {net type} {VDD POWER VSS GROUND} {
      set bterm [odb::dbBTerm_create [$block findNet $net] $net]
      $bterm setIoType INOUT
      $bterm setSigType $type
    }
    write_verilog -include_pwr_gnd -remove_cells $physical $views_dir/corinna_zc_pg.v

    # CHIP WRAPPER
    # A top that holds the block as one cell, for timing its Liberty model in the comparison.
    set buses {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      set direction [string tolower [$bterm getIoType]]
      if {[regexp {^(.*)\[([0-9]+)\]$} [$bterm getName] -> base index]} {
        dict lappend buses $base $index
      } else {
        set base [$bterm getName]
        dict set buses $base {}
      }
      dict set directions $base $direction
    }
    set lines [list "module corinna_zc_chip ([join [dict keys $buses] {, }]);"]
    set connections {}
    dict for {name indices} $buses {
      set range ""
      if {[llength $indices]} {
        set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
      }
      lappend lines "  [dict get $directions $name] $range$name;"
      lappend connections ".$name\($name\)"
    }
    lappend lines "  corinna_zc u_block ([join $connections {, }]);" endmodule
    write_text $work_dir/chip_wrapper.v "[join $lines \n]\n"
  }

  abstract {
    read_db $::env(VIEWS_DB)
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set m9 [$tech findLayer M9]

    # M9 STRAPS
    foreach net {VDD VSS} {
      set straps($net) {}
      foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [$box getTechLayer] eq $m9} {
            lappend straps($net) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }

    set pins {}
    switch $supply_pins {

      straps {
        # The chip may place the die at any phase of its bump grids, so every M9 strap segment is a pin, drawn
        # exactly as in the final database.
        foreach net {VDD VSS} {
          foreach strap $straps($net) {
            lappend pins $net $strap
          }
        }
      }

      bumps {
        # BUMP SITES
        # The supply pins are the M9 straps under the 20 um bump pads, exactly where the sign-off drop analysis
        # feeds the grid. Each strap's run of feed points, 1.6 um squares, becomes one pin rectangle.
        set point_half [expr {round(0.8 * $dbu)}]
        set sources [read_text $::env(VIEWS_POWER_SOURCES)]
        foreach net {VDD VSS} {
          if {![regexp -line "^sources\\.$net = (.*)\$" $sources -> points]} {
            error "views: no feed points for $net in $::env(VIEWS_POWER_SOURCES)"
          }
          set columns {}
          foreach {-> layer x y} [regexp -all -inline {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} $points] {
            if {$layer ne "M9"} {
              error "views: feed point of $net on $layer, where the pins are drawn on M9"
            }
            dict lappend columns [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
          }
          dict for {x ys} $columns {
            set ys [lsort -integer $ys]
            set first [lindex $ys 0]
            set last $first
            foreach y [concat [lrange $ys 1 end] {{}}] {
              if {$y ne "" && $y - $last == 2 * $point_half} {
                set last $y
                continue
              }
              lappend pins $net [list [expr {$x - $point_half}] [expr {$first - $point_half}] \
                [expr {$x + $point_half}] [expr {$last + $point_half}]]
              set first $y
              set last $y
            }
          }
        }
      }

      default {
        error "views: supply_pins is $supply_pins, not straps or bumps"
      }
    }

    # Every pin must lie on an M9 strap of its own net in the final database.
    foreach {net rect} $pins {
      lassign $rect x0 y0 x1 y1
      set found 0
      foreach strap $straps($net) {
        lassign $strap sx0 sy0 sx1 sy1
        if {$x0 >= $sx0 && $x1 <= $sx1 && $y0 >= $sy0 && $y1 <= $sy1} {
          set found 1
          break
        }
      }
      if {!$found} {
        error "views: $net pin [lmap v $rect {expr {$v / double($dbu)}}] lies on no M9 strap of $net"
      }
    }

    # SUPPLY PINS
    # The abstract writer turns every supply wire into pin shapes, so this session's copy of the grid is
    # removed (nothing is written back) and only the pins above are drawn. M8 is blocked whole, since it carries
    # the grid and the chip may not route there.
    foreach net {VDD VSS} {
      set net_object [$block findNet $net]
      foreach swire [$net_object getSWires] {
        odb::dbSWire_destroy $swire
      }
      set bterm [odb::dbBTerm_create $net_object $net]
      $bterm setIoType INOUT
      $bterm setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
    }
    foreach {net rect} $pins {
      set bpin [odb::dbBPin_create [$block findBTerm $net]]
      odb::dbBox_create $bpin $m9 {*}$rect
      $bpin setPlacementStatus FIRM
    }
    odb::dbObstruction_create $block [$tech findLayer M8] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    write_abstract_lef -bloat_occupied_layers $work_dir/abstract.lef

    # M9 OBSTRUCTION
    # M9 is blocked outside the supply pins. The writer would block the whole layer, pins included, so the
    # rectangles are added here: the die is cut into columns at every pin edge, and each column is blocked
    # between the pins that span it.
    set edges [list [$die xMin] [$die xMax]]
    foreach {net rect} $pins {
      lappend edges [lindex $rect 0] [lindex $rect 2]
    }
    set edges [lsort -integer -unique $edges]
    set blocked {}
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
      set spans {}
      foreach {net rect} $pins {
        lassign $rect x0 y0 x1 y1
        if {$x0 <= $left && $x1 >= $right} {
          lappend spans [list $y0 $y1]
        }
      }
      set bottom [$die yMin]
      foreach span [lsort -integer -index 0 $spans] {
        lassign $span y0 y1
        if {$y0 > $bottom} {
          lappend blocked [list $left $bottom $right $y0]
        }
        set bottom [expr {max($bottom, $y1)}]
      }
      if {$bottom < [$die yMax]} {
        lappend blocked [list $left $bottom $right [$die yMax]]
      }
    }
    set obstruction [list "    LAYER M9 ;"]
    foreach rect $blocked {
      lappend obstruction "     RECT [join [lmap v $rect {format %.3f [expr {$v / double($dbu)}]}]] ;"
    }
    set lef [read_text $work_dir/abstract.lef]
    if {![regexp -indices {\n  END\nEND corinna_zc\n} $lef place] || [string first "\n  OBS\n" $lef] < 0} {
      error "views: the abstract has no obstruction section to extend"
    }
    set at [expr {[lindex $place 0] + 1}]
    write_text $views_dir/corinna_zc.lef \
      "[string range $lef 0 [expr {$at - 1}]][join $obstruction \n]\n[string range $lef $at end]"
  }

  sdc {
    source [file dirname [info script]]/views_sdc.tcl
    set mode $::env(VIEWS_MODE)
    read_corners {ss ff}
    read_db $::env(VIEWS_DB)
    foreach corner {ss ff} {
      read_spef -corner $corner $views_dir/corinna_zc_$corner.spef
    }

    # The helper measures the clock arrivals behind the built tree, so the budgets resolve as sign-off reads
    # them, with one reference register for both corners.
    set ::clock_tree_built 1
    views_sdc::resolve constraints/$mode.sdc {ss ff}
    write_text $views_dir/corinna_zc_$mode.sdc [views_sdc::standalone]
    write_text $work_dir/${mode}_model.sdc [views_sdc::standalone {set_driving_cell}]
    write_text $work_dir/${mode}_chip.sdc [views_sdc::chip_context]
    set unclocked [list [views_sdc::unclocked_inputs]]
    write_text $work_dir/${mode}_unclocked.sdc "set_false_path -from \[get_ports $unclocked\]\n"
    write_sdc $work_dir/${mode}_resolved.sdc
  }

  sdc_check {
    # STANDALONE CHECK
    # The written SDC is read without the helper and must give the same constraints as the project's SDC.
    set mode $::env(VIEWS_MODE)
    set sdc $views_dir/corinna_zc_$mode.sdc
    foreach pattern {{\{\*\}} {^\s*(source|proc|set|foreach|if)\M} {at_mean_arrival} {scan_port_clock}} {
      if {[regexp -line -lineanchor $pattern [read_text $sdc]]} {
        error "views: $sdc still holds a Tcl construct ($pattern)"
      }
    }
    read_corners {ss ff}
    read_db $::env(VIEWS_DB)
    read_sdc $sdc
    write_sdc $work_dir/${mode}_standalone.sdc
    if {[read_text $work_dir/${mode}_standalone.sdc] ne [read_text $work_dir/${mode}_resolved.sdc]} {
      error "views: $sdc does not give the constraints of constraints/$mode.sdc"
    }
    puts "views: $sdc gives the constraints of constraints/$mode.sdc"
  }

  model {
    # TIMING MODEL
    # One corner a session, since with both loaded the fast model takes slow figures. The SDC leaves out the
    # driving cell, which a model writer may count into every arc.
    set mode $::env(VIEWS_MODE)
    set corner $::env(VIEWS_CORNER)
    read_corners $corner
    read_db $::env(VIEWS_DB)
    read_sdc $work_dir/${mode}_model.sdc
    read_spef -corner $corner $views_dir/corinna_zc_$corner.spef
    set name [expr {$mode eq "func" ? "corinna_zc_$corner" : "corinna_zc_${mode}_$corner"}]
    write_timing_model -scene $corner -library_name $name -cell_name corinna_zc $work_dir/$name.lib

    # The writer gives the area of the cells inside. A chip counts a hard block by its outline.
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set outline [format %.3f [expr {[$die dx] * [$die dy] / double($dbu * $dbu)}]]
    set model [read_text $work_dir/$name.lib]
    if {![regsub {(cell \("corinna_zc"\) \{\s*area : )[0-9.]+;} $model "\\1$outline;" model]} {
      error "views: no area in the model's cell"
    }
    write_text $views_dir/$name.lib $model
  }

  flat {
    # FLAT TIMING
    # The final netlist with this corner's parasitics and the project's SDC, read as sign-off reads it: one
    # corner a session, with the helper's reference register for that corner.
    set mode $::env(VIEWS_MODE)
    set corner $::env(VIEWS_CORNER)
    read_abstracts $platform_dir
    read_corners $corner
    read_verilog $views_dir/corinna_zc.v
    link_design corinna_zc
    set spef $views_dir/corinna_zc_$corner.spef
    read_spef -corner $corner $spef
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    # A load set after the parasitics is timed wrongly until they are read again.
    read_spef -corner $corner $spef
    # Every driver must have parasitics, except the unread inputs, whose nets have no wire to extract, and the
    # open outputs of spare gates, which drive no net at all.
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set bare {}
    foreach {-> name} [regexp -all -inline -line {^\s+(\S+)\s*$} $annotation] {
      set inst [[ord::get_db_block] findInst [file dirname $name]]
      if {$inst ne "NULL" && [[$inst findITerm [file tail $name]] getNet] eq "NULL"} continue
      set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_ports -quiet $name]]]
      if {[llength [get_ports -quiet $name]] == 0 || [llength $loads]} {
        lappend bare $name
      }
    }
    if {[llength $bare] || ![regexp {Found 0 partially unannotated drivers} $annotation]} {
      error "views: $spef leaves drivers of corinna_zc.v without parasitics\n$annotation"
    }

    set lines {}
    foreach clock {core_clk fabric_clk} {
      set pin [lindex [at_mean_arrival $clock] end]
      lappend lines [join [list clock $clock [get_full_name $pin] \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]] \t]
    }

    # Only clocked paths are compared, so the paths from unclocked inputs are cut. Clock reconvergence
    # pessimism is credited between the reference register and the port's register, which a top that sees the
    # block as one cell can't do, so each port is timed with the credit and without it.
    read_sdc $work_dir/${mode}_unclocked.sdc
    set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
    foreach port $ports {
      set object [get_ports $port]
      set slacks($port) [list [get_property $object slack_max] [get_property $object slack_min]]
    }
    set ::sta_crpr_enabled 0
    foreach port $ports {
      set object [get_ports $port]
      lappend lines [join [list port $port [get_property $object direction] {*}$slacks($port) \
        [get_property $object slack_max] [get_property $object slack_min]] \t]
    }

    # The worst setup slack between registers in each clock's own group, with the credit, against which the
    # model's minimum period is held. Paths under a delay bound stand in a group of their own.
    set ::sta_crpr_enabled 1
    set_false_path -from [all_inputs -no_clocks]
    set_false_path -to [all_outputs]
    foreach clock {core_clk fabric_clk} {
      with_output_to_variable text {
        report_checks -path_delay max -path_group $clock -group_path_count 1 -format end -digits 4
      }
      if {![regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
        error "views: no path between registers of $clock"
      }
      lappend lines [join [list period $clock [get_property [get_clocks $clock] period] $slack] \t]
    }
    write_text $work_dir/flat_${mode}_$corner.tsv "[join $lines \n]\n"
  }

  chip {
    # MODEL IN A TOP
    # The Liberty model as a chip sees it: one cell in a top of the same ports, with the budgets moved to count
    # from the clock edge at the port by the reference register's arrival in the flat timing.
    set mode $::env(VIEWS_MODE)
    set corner $::env(VIEWS_CORNER)
    set name [expr {$mode eq "func" ? "corinna_zc_$corner" : "corinna_zc_${mode}_$corner"}]
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
      read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $views_dir/corinna_zc.lef
    read_corners $corner
    read_liberty -corner $corner $views_dir/$name.lib
    read_verilog $work_dir/chip_wrapper.v
    link_design corinna_zc_chip
    foreach line [split [read_text $work_dir/flat_${mode}_$corner.tsv] \n] {
      lassign [split $line \t] kind clock pin early late
      if {$kind eq "clock"} {
        set ::views_ref($clock,early) $early
        set ::views_ref($clock,late) $late
      }
    }
    read_sdc $work_dir/${mode}_chip.sdc
    read_sdc $work_dir/${mode}_unclocked.sdc

    set lines {}
    foreach port [lsort [lmap port [get_ports *] {get_full_name $port}]] {
      set object [get_ports $port]
      lappend lines [join [list port $port [get_property $object direction] \
        [get_property $object slack_max] [get_property $object slack_min]] \t]
    }
    write_text $work_dir/chip_${mode}_$corner.tsv "[join $lines \n]\n"
  }

  default {
    error "views: unknown step $step"
  }
}
