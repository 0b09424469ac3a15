# The route stage reads only the top layer from the settings, before any design is loaded.
if {![info exists block]} return

source [file dirname [info script]]/released_gates.tcl

# NEW CELLS
# The 1.0 outline has no spare cells, so each gate is a new cell on the fill and decap nearest the cells that
# drive it, in LVT for the path from slot_wanted.
lassign [new_cell_gates $writeback_gates slot_writeback L] cells edits
lappend eco_new_cells {*}$cells
lappend eco_edits {*}$edits {*}$writeback_loads
lappend eco_consumers _41406_/A2 _41406_/Y
