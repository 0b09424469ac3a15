set_thread_count 4

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set views_dir $::env(VIEWS_DIR)
source [file dirname [info script]]/libraries.tcl

read_abstracts $platform_dir
read_def $::env(VIEWS_DEF)

# CUT RESISTANCE
# The technology LEF gives the cuts no resistance, so they take the platform's values, as the sign-off
# extraction does. setRC.tcl states them in kilohms.
set tech [ord::get_db_tech]
set stream [open $platform_dir/setRC.tcl]
set cuts [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $stream]]
close $stream
if {![llength $cuts]} {
  error "views: setRC.tcl gives no cut resistance"
}
foreach {-> cut kilohms} $cuts {
  [$tech findLayer $cut] setResistance [expr {$kilohms * 1000}]
}

# PARASITICS
# This runs in the extractor that sign-off uses, so that the view holds the parasitics that the block was
# signed off with; the router's own extraction reads about a tenth more capacitance. The platform's rules
# hold a single RC model, so both corners get the same extraction. Should the rules ever hold more, each
# corner must be given its own model here.
set rules $platform_dir/rcx_patterns.rules
set stream [open $rules]
set header [read $stream 4096]
close $stream
if {![regexp -line {^DensityRate\s+(\d+)} $header -> models] || $models != 1} {
  error "views: $rules does not hold exactly one RC model"
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules
write_spef $views_dir/work/extracted.spef

# The date line is cleared, so that the view changes only with the layout.
set stream [open $views_dir/work/extracted.spef]
set spef [read $stream]
close $stream
regsub -line {^\*DATE .*$} $spef {*DATE ""} spef
foreach corner {ss ff} {
  set stream [open $views_dir/corinna_zc_$corner.spef w]
  puts -nonewline $stream $spef
  close $stream
}
file delete $views_dir/work/extracted.spef
