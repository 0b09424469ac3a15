# SLOW PATHS OF A STAGE
# One line for each core_clk endpoint under the threshold, with its worst startpoint, at SS. A stage before the
# tree times ideal clocks, a routed one reads its own extraction, and the final layout sign-off's.
set stage $::env(PATHS_STAGE)
set ::clock_tree_built [expr {$stage ni {place spares}}]
source [file dirname [info script]]/setup.tcl

if {$stage in {place spares cts}} {
  estimate_parasitics -placement
} elseif {$stage eq "final"} {
  read_spef -corner slow $::env(PATHS_SIGNOFF_PARASITICS)/SS.spef
  read_spef -corner fast $::env(PATHS_SIGNOFF_PARASITICS)/FF.spef
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner $layout_dir/$stage/$stage.spef
  }
}
report_checks -path_delay max -path_group core_clk -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $::env(PATHS_SLACK_MAX) -format summary > $::env(PATHS_OUT)
