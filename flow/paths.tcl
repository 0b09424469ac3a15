# SLOW PATHS OF A STAGE
# One line for each core_clk endpoint under the threshold, with its worst startpoint, at SS. A stage before the
# tree times ideal clocks, and a routed one reads its own extraction.
set stage $::env(PATHS_STAGE)
set ::clock_tree_built [expr {$stage ni {place spares}}]
source [file dirname [info script]]/setup.tcl

if {$stage in {place spares cts}} {
  estimate_parasitics -placement
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner $layout_dir/$stage/$stage.spef
  }
}
report_checks -path_delay max -path_group core_clk -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $::env(PATHS_SLACK_MAX) -format summary > $::env(PATHS_OUT)
