set_thread_count 4

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set layout_dir $::env(LAYOUT_DIR)

# OUTLINE SETTINGS
set outline $::env(LAYOUT_OUTLINE)
source [file dirname [info script]]/outlines/$outline.tcl

# LIBRARIES
# Setup is repaired at SS and hold at FF, so both corners are loaded in every stage. The register files ship
# a typical view only, which serves both corners and is derated 10% by the SDC.
define_corners slow fast
source [file dirname [info script]]/libraries.tcl
read_corner_libraries $lib_dir slow SS
read_corner_libraries $lib_dir fast FF

# DESIGN
if {[info exists ::env(LAYOUT_INPUT_DB)]} {
  read_db $::env(LAYOUT_INPUT_DB)
} else {
  read_abstracts $platform_dir
  read_verilog $::env(LAYOUT_NETLIST)
  link_design corinna_zc
}

read_sdc $::env(LAYOUT_SDC)

# PARASITICS
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
# The platform leaves M8 and M9 without resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# RESTRICTED CELL LIST
set excluded_file [open $::env(LAYOUT_DONT_USE)]
set excluded_cells [regexp -all -inline {\S+} [read $excluded_file]]
close $excluded_file
set_dont_use [get_lib_cells -quiet $excluded_cells]
puts "setup: [llength $excluded_cells] cells excluded"

# STAGE TIMING
# report_wns and report_tns cover the whole design, so the figures for each clock come from endpoint reports.
# Both corners are searched, which in practice reads setup at SS and hold at FF.
proc report_stage_timing {dir} {
  set figures {}
  foreach {check delay} {setup max hold min} {
    foreach clock {core_clk fabric_clk} {
      set file $dir/${check}_$clock.rpt
      report_checks -path_delay $delay -path_group $clock -fields {fanout capacitance slew} -digits 1 > $file
      report_checks -path_delay $delay -path_group $clock -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max 0 -format end >> $file
      set stream [open $file]
      set text [read $stream]
      close $stream
      set worst ""
      regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> worst
      set total 0.0
      set count 0
      foreach {line slack} [regexp -all -inline -line {(-?[0-9.]+) \(VIOLATED\)\s*$} $text] {
        set total [expr {$total + $slack}]
        incr count
      }
      lappend figures [format "%-11s %-5s worst slack %8s ps  tns %10.1f ps  failing endpoints %d" \
        $clock $check $worst $total $count]
    }
  }
  set summary [open $dir/timing.rpt w]
  puts $summary [join $figures \n]
  close $summary
  puts [join $figures \n]
}

# REPAIR SETTINGS
# A configuration's settings may ask setup repair for slack in hand (repair_setup_margin, in ps), and keep hold
# repair off the nets between the data input ports and their buffers (hold_off_port_nets). A hold buffer there
# delays every load of the port, the logic behind a link compare as much as the register that needed it.
proc repair_setup {args} {
  if {[info exists ::repair_setup_margin]} {
    lappend args -setup_margin $::repair_setup_margin
  }
  repair_timing -setup {*}$args
}

proc repair_hold {args} {
  set held {}
  if {[info exists ::hold_off_port_nets] && $::hold_off_port_nets} {
    foreach port [get_ports -filter "direction == input"] {
      if {[get_name $port] in {core_clk fabric_clk scan_en}} continue
      lappend held {*}[get_nets -quiet -of_objects $port]
    }
    set_dont_touch $held
  }
  repair_timing -hold {*}$args
  if {[llength $held]} {
    unset_dont_touch $held
  }
}

