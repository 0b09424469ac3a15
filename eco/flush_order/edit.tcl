set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

foreach settings $::env(ECO_SETTINGS) { source $settings }

# SLACK BEFORE
# The consumers' slack is estimated from placement both before and after the edit, so the difference is the
# delay that the edit adds before any wire is drawn.

proc consumer_slacks {label} {
  estimate_parasitics -placement
  set lines {}
  foreach pin_name $::eco_consumers {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      lappend lines [format "%-8s %-40s (no such pin)" $label $pin_name]
      continue
    }
    lappend lines [format "%-8s %-40s setup %7.1f ps" $label $pin_name [get_property $pin slack_max]]
  }
  return $lines
}
set report [consumer_slacks released]

# NEW CELLS
# Only an outline without spare cells adds cells. Each takes the nearest sites that hold fill or decap alone,
# which are removed, and the gaps beside it are filled again.
if {[info exists eco_new_cells]} {
  set cell_file $eco_dir/new_cells.txt
  set stream [open $cell_file w]
  foreach {name master x y} $eco_new_cells {
    puts $stream "$name $master $x $y"
  }
  close $stream
  set command [list $::env(PYTHON_EXE) $::env(FLOW_DIR)/../scripts/free_sites.py --def $layout_dir/final/corinna_zc.def \
    --cells $cell_file --out $eco_dir/new_cells_placed.txt]
  foreach lef [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_220121a.lef] { lappend command --lef $lef }
  lappend command --lef $platform_dir/lef/fakeregfile_128x64.lef --lef $platform_dir/lef/fakeregfile_64x64.lef
  puts [exec {*}$command 2>@1]
  set stream [open $eco_dir/new_cells_placed.txt]
  set placed [split [string trim [read $stream]] \n]
  close $stream
  set removed_count 0
  foreach line $placed {
    set fields [regexp -all -inline {\S+} $line]
    lassign $fields name master_name x y orient
    foreach old [lrange $fields 6 end] {
      odb::dbInst_destroy [$block findInst $old]
      incr removed_count
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    $inst setOrient [expr {$orient eq "FS" ? "MX" : "R0"}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set fillers {}
  foreach vt {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  filler_placement -prefix FLUSH_ORDER_FILL_ $fillers
  global_connect
  check_placement -verbose
  puts "edit: [llength $placed] new cells in place of $removed_count fill and decap cells"
}

# NETLIST EDIT
# Spare cells and their tie nets are held against repair, so they are released before they are connected.
# A pin is taken off its net before it joins another, and every net that gains or loses a pin is rerouted.
set changed {}
proc net_of {spec} {
  global block
  if {[regexp {^@(.+)/([^/]+)$} $spec -> inst_name pin_name]} {
    return [[[$block findInst $inst_name] findITerm $pin_name] getNet]
  }
  set net [$block findNet $spec]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $spec]
    $net setSigType SIGNAL
  }
  return $net
}

set edits {}
foreach {inst_name pin_name spec} $eco_edits {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "edit: no instance $inst_name" }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} { error "edit: $inst_name has no pin $pin_name" }
  lappend edits $iterm [net_of $spec]
}
foreach {iterm net} $edits {
  set inst [$iterm getInst]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set changed [$old getName] 1
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  dict set changed [$net getName] 1
  puts "edit: [$inst getName]/[[$iterm getMTerm] getName] from [expr {$old eq "NULL" ? "-" : [$old getName]}] to [$net getName]"
}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    error "edit: net $name is left without pins"
  }
}
puts "edit: [expr {[llength $eco_edits] / 3}] pins on [dict size $changed] nets"

# SCAN CHAINS
# The released chain file, with a stitched flop listed after the chain flop whose QN now drives its SI.
set stream [open $layout_dir/scan/scan_chains.txt]
set chain_lines [split [string trimright [read $stream] \n] \n]
close $stream
if {[info exists eco_scan_stitch]} {
  lassign $eco_scan_stitch flop after
  set after_iterm [[$block findInst $after] findITerm QN]
  set flop_si [[$block findInst $flop] findITerm SI]
  if {[$after_iterm getNet] ne [$flop_si getNet]} { error "edit: $after/QN does not drive $flop/SI" }
  set position [lsearch -exact $chain_lines "flop $after"]
  if {$position < 0} { error "edit: $after is on no chain" }
  set chain_lines [linsert $chain_lines [expr {$position + 1}] "flop $flop"]
  for {set header $position} {![string match "chain *" [lindex $chain_lines $header]]} {incr header -1} {}
  set words [lindex $chain_lines $header]
  lset words 3 [expr {[lindex $words 3] + 1}]
  lset chain_lines $header [join $words]
  puts "edit: $flop stitched after $after on chain [lindex $words 1], now [lindex $words 3] flops"
}
set stream [open $eco_dir/scan_chains.txt w]
puts $stream [join $chain_lines \n]
close $stream

lappend report {*}[consumer_slacks patched]
set stream [open $eco_dir/slack_estimate.txt w]
puts $stream [join $report \n]
close $stream
puts [join $report \n]

# WIRES
# The changed nets lose their wires here and are routed alone, with every other net held as it is.
foreach name [dict keys $changed] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set stream [open $eco_dir/changed_nets.txt w]
puts $stream [join [lsort [dict keys $changed]] \n]
close $stream

write_db $eco_dir/edited.odb
write_def $eco_dir/edited.def
