# SDC RESOLVER
# The project's SDC is run line by line in this session. Every constraint it sets is written out with its
# objects named, and every comment is kept in place, so that the result reads without the helper, the
# variables or the procs that produced it.
namespace eval views_sdc {
  namespace eval real {}
  variable handle {_[0-9a-f]+_p_[A-Za-z]+}
  variable depth 0
  variable calls {}
  variable arrivals {}
  variable queries [dict create]
  variable items {}
  variable corners {}
  variable getters {Port get_ports Pin get_pins Instance get_cells Net get_nets Clock get_clocks
                    LibertyCell get_lib_cells}
  variable constraint_commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_propagated_clock set_clock_groups set_case_analysis set_input_delay set_output_delay set_driving_cell
    set_input_transition set_load set_timing_derate set_max_delay set_min_delay set_false_path
    set_multicycle_path set_disable_timing set_max_transition set_max_capacitance set_max_fanout
    set_clock_gating_check set_data_check set_sense
  }
  variable query_commands {
    get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks
    all_registers
  }
}

proc views_sdc::wrap {command kind} {
  if {[info commands ::views_sdc::real::$command] ne "" || [info commands ::$command] eq ""} return
  rename ::$command ::views_sdc::real::$command
  proc ::$command {args} "::views_sdc::$kind $command \$args"
}

# Only the outermost constraint of a call is recorded, not what it sets through others.
proc views_sdc::constraint {command arguments} {
  variable depth
  variable calls
  if {$depth == 0} {
    lappend calls [list $command $arguments]
  }
  incr depth
  try {
    return [uplevel 2 [list ::views_sdc::real::$command {*}$arguments]]
  } finally {
    incr depth -1
  }
}

# Each query's result is kept with its words, so that a collection is written as the query that made it.
proc views_sdc::query {command arguments} {
  variable queries
  variable handle
  set result [uplevel 2 [list ::views_sdc::real::$command {*}$arguments]]
  if {[llength $result] && ![regexp $handle $arguments]} {
    dict set queries $result [list $command {*}$arguments]
  }
  return $result
}

proc views_sdc::helper {command arguments} {
  variable arrivals
  set words [uplevel 2 [list ::views_sdc::real::$command {*}$arguments]]
  lappend arrivals [list [lindex $arguments 0] $words]
  return $words
}

proc views_sdc::is_collection {value} {
  variable handle
  if {[catch {llength $value} count] || !$count} {
    return 0
  }
  foreach element $value {
    if {![regexp "^$handle\$" $element]} {
      return 0
    }
  }
  return 1
}

# A word of a constraint as {text kinds value}: the text to write, the kinds of object it names and the value
# that the constraint was given.
proc views_sdc::word {value} {
  variable queries
  variable getters
  variable handle
  if {![is_collection $value]} {
    if {[regexp $handle $value]} {
      error "an object inside a word can't be named: $value"
    }
    return [list [list $value] {} $value]
  }
  set kinds [lsort -unique [lmap object $value {sta::object_type $object}]]
  if {[dict exists $queries $value]} {
    return [list "\[[dict get $queries $value]\]" $kinds $value]
  }
  if {[llength $kinds] != 1 || ![dict exists $getters $kinds]} {
    error "objects of kinds [join $kinds {, }] can't be named together"
  }
  set names [lmap object $value {expr {$kinds eq "Clock" ? [get_name $object] : [get_full_name $object]}}]
  if {[llength $names] == 1} {
    set names [lindex $names 0]
  }
  set query [list [dict get $getters $kinds] $names]
  set found [uplevel #0 $query]
  if {[lsort $found] ne [lsort $value]} {
    error "$query finds other objects than the constraint was given"
  }
  return [list "\[$query\]" $kinds $value]
}

# The clock arrival at a pin in one corner, midway between early and late, as the helper measures it.
proc views_sdc::pin_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no arrival of $clock at [get_full_name $pin] in $corner"
  }
  return [expr {($early + $late) / 2}]
}

proc views_sdc::arrival_comment {clock words} {
  variable corners
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    return [list "# $clock reaches no register behind a tree, so its budgets count from the port."]
  }
  set pin [lindex $words [expr {$at + 1}]]
  set means {}
  set offset 0.0
  foreach corner $corners {
    set mean [mean_clock_arrival $clock $corner]
    lappend means [format "%.1f ps (%s)" $mean $corner]
    set offset [expr {max($offset, abs([pin_arrival $pin $clock $corner] - $mean))}]
  }
  set within [format %.1f [expr {max(0.1, ceil($offset * 10) / 10.0)}]]
  return [list \
    "# $clock reaches its registers [join $means { and }] after the port, on average. Its budgets count from" \
    "# [get_full_name $pin], which lies within $within ps of that mean at each corner."]
}

proc views_sdc::run {path line text} {
  variable calls {}
  variable arrivals {}
  variable items
  regexp {^\s*(\S+)} $text -> name
  if {$name eq "source"} {
    set target [lindex $text 1]
    if {[file pathtype $target] eq "relative" && [file exists $target]} {
      resolve_file $target
      return
    }
    if {[catch {uplevel #0 $text} message]} {
      error "$path:$line: $message"
    }
    if {[info commands ::at_mean_arrival] ne ""} {
      wrap at_mean_arrival helper
    }
    if {[llength $calls]} {
      error "$path:$line: a sourced file that sets constraints must be part of the project"
    }
    return
  }
  if {[catch {uplevel #0 $text} message]} {
    error "$path:$line: $message"
  }
  if {![llength $calls] && $name ni {set proc}} {
    error "$path:$line: resolves to no constraint"
  }
  foreach arrival $arrivals {
    foreach comment [arrival_comment {*}$arrival] {
      lappend items [list text $comment]
    }
  }
  foreach call $calls {
    lassign $call constraint arguments
    if {[catch {lmap value $arguments {word $value}} words]} {
      error "$path:$line: $constraint: $words"
    }
    lappend items [list call $constraint $words]
  }
}

proc views_sdc::resolve_file {path} {
  variable items
  set stream [open $path]
  set lines [split [string trimright [read $stream] \n] \n]
  close $stream
  set chunk ""
  set number 0
  foreach line $lines {
    incr number
    if {$chunk eq ""} {
      set start $number
    }
    append chunk $line \n
    if {![info complete $chunk]} continue
    set text [string trimright $chunk \n]
    set chunk ""
    if {[string trim $text] eq "" || [string index [string trimleft $text] 0] eq "#"} {
      lappend items [list text $text]
      continue
    }
    # A comment at the end of a command follows what the command resolves to.
    set trailing ""
    if {[regexp {^(.*?);\s*(#[^\n]*)$} $text -> head comment] && [info complete $head]} {
      set text $head
      set trailing $comment
    }
    run $path $start $text
    if {$trailing ne ""} {
      lappend items [list text $trailing]
    }
  }
  if {$chunk ne ""} {
    error "$path:$start: the command never ends"
  }
}

proc views_sdc::resolve {path corner_names} {
  variable corners $corner_names
  variable constraint_commands
  variable query_commands
  foreach name $constraint_commands {
    wrap $name constraint
  }
  foreach name $query_commands {
    wrap $name query
  }
  resolve_file $path
}

# The resolved SDC, leaving out the constraints named in skip.
proc views_sdc::standalone {{skip {}}} {
  variable items
  set lines {}
  foreach item $items {
    if {[lindex $item 0] eq "text"} {
      lappend lines [lindex $item 1]
    } elseif {[lindex $item 1] ni $skip} {
      lappend lines [join [list [lindex $item 1] {*}[lmap word [lindex $item 2] {lindex $word 0}]]]
    }
  }
  return "[join $lines \n]\n"
}

# The same constraints for a top that holds the block as one Liberty cell. What names the block's inner
# objects is left out, and each budget counts from the clock edge at the port, moved by the arrival at the
# reference register that ::views_ref(CLOCK,early|late) gives. Setup launches late and captures early, hold
# the reverse.
proc views_sdc::chip_context {} {
  variable items
  set lines {}
  foreach item $items {
    lassign $item type constraint words
    if {$type ne "call"} continue
    if {$constraint ni {set_input_delay set_output_delay}} {
      set kinds [concat {*}[lmap word $words {lindex $word 1}]]
      if {![llength [lsearch -all -inline -not -regexp $kinds {^(Port|Clock)$}]]} {
        lappend lines [join [list $constraint {*}[lmap word $words {lindex $word 0}]]]
      }
      continue
    }
    set flags {}
    set sides {}
    set reference 0
    set positional {}
    for {set index 0} {$index < [llength $words]} {incr index} {
      set word [lindex $words $index]
      switch -- [lindex $word 2] {
        -reference_pin { set reference 1; incr index }
        -clock { set clock [lindex $words [incr index] 2] }
        -max - -min { lappend sides [lindex $word 2] }
        default {
          if {[string match -* [lindex $word 2]]} {
            lappend flags [lindex $word 0]
          } else {
            lappend positional $word
          }
        }
      }
    }
    lassign $positional delay objects
    if {![llength $sides]} {
      set sides {-max -min}
    }
    foreach side $sides {
      set value [lindex $delay 2]
      if {$reference} {
        set arrival [dict get {set_input_delay,-max {+ late} set_input_delay,-min {+ early}
                               set_output_delay,-max {- early} set_output_delay,-min {- late}} $constraint,$side]
        set value "\[expr {$value [lindex $arrival 0] \$::views_ref($clock,[lindex $arrival 1])}\]"
      }
      lappend lines [join [list $constraint {*}$flags -clock $clock $side $value [lindex $objects 0]]]
    }
  }
  return "[join $lines \n]\n"
}

# Input ports that no budget clocks, such as the asynchronous resets. Their paths are bounded by exceptions
# that count no clock arrival, so the comparison of clocked figures leaves them out.
proc views_sdc::unclocked_inputs {} {
  variable items
  set clocked {}
  foreach item $items {
    lassign $item type constraint words
    if {$type ne "call" || $constraint ni {set_input_delay create_clock}} continue
    foreach word $words {
      if {[lindex $word 1] eq "Port"} {
        lappend clocked {*}[lmap port [lindex $word 2] {get_full_name $port}]
      }
    }
  }
  set unclocked {}
  foreach port [get_ports *] {
    if {[get_property $port direction] eq "input" && [get_full_name $port] ni $clocked} {
      lappend unclocked [get_full_name $port]
    }
  }
  return [lsort $unclocked]
}
