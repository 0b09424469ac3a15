# The route stage reads only the top layer from the settings, before any design is loaded.
if {![info exists block]} return

source [file dirname [info script]]/released_gates.tcl

# SPARE CELLS
# Each gate takes a spare of the nearest island that the flush_order change left free.
set taken [lmap {inst pin spec} $eco_edits { set inst }]
set islands [lsort -unique [lmap inst [$block getInsts] {
  if {![regexp {^(spare_x\d+y\d+)_tie$} [$inst getName] -> island]} continue
  set island
}]]
lappend eco_edits {*}[spare_gates $writeback_gates $islands $taken] {*}$writeback_loads
lappend eco_consumers _41406_/A2 _41406_/Y
