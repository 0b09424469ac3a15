# The route stage reads only the top layer from the settings, before any design is loaded.
if {![info exists block]} return

source [file dirname [info script]]/gates.tcl

# OPEN WRITE-BACKS
# The write-back credit adds the eight active bits, the registered start and the registered B response in three
# groups of three and the start. The grade's own synthesis holds:
#   _14893_ _14891_  inverted parities of active bits 0 to 2, and of bits 3, 7 and the B response
#   _14894_          both of those parities
#   _14888_ _08228_  the XOR of active bits 4 and 5, and the QN of bit 6, whose parity the credit's weak XNOR
#                    drives late, so the count takes its own copy from a spare XOR
#   _08236_          QN of u_tag.start_writeback
#   _14903_ _14901_  a majority in either of the first two groups, and in the third
# No write-back is open when none of these is set, and at most one when no majority is set and no two of the
# parities and the start are.
#
# WAITING PACKETS
#   _41277_  the OAI21 of the head's miss (_12134_, the inverse of _12133_), the look-ahead's miss (_14907_) and
#            the head's kind (B), whose output _14908_ leads only to input A2 of _41279_
#   _41279_  the OAI21 of a free slot (_12138_, the inverse of _12139_), _14908_ and the inverted flush, the
#            term of the write-back that a flush or a waiting packet starts
#   _08263_  QN of the lookup's entries_same
#
# THE CUT
# A1 of _41279_ takes a free slot or a majority, so that either write-back opens only with no majority set.
# A1 of _41277_ takes the head's miss with no parity or start set, or with the look-ahead's miss of another tile
# and no two of the parities and the start, a NOR of _12133_ and an AOI22, so the head's miss keeps its depth.
# A2 of _41277_ takes the look-ahead's miss with no parity or start set. The look-ahead's miss reaches _41277_
# through two gates more than before, and a free slot reaches _41279_ through one.
set writeback_gates {
  {head_open        nor2  slot_writeback_head_open        {_12133_ slot_writeback_head_closed} {spare_x6y3}}
  {head_closed      aoi22 slot_writeback_head_closed      {_14907_ slot_writeback_second slot_writeback_no_any slot_writeback_no_any} {spare_x6y3}}
  {behind_open_n    nand2 slot_writeback_behind_open_n    {_14907_ slot_writeback_no_any} {spare_x5y2 spare_x6y3}}
  {behind_open      inv   slot_writeback_behind_open      {slot_writeback_behind_open_n} {spare_x6y3 spare_x5y2}}
  {pool_or_majority nand2 slot_writeback_pool_or_majority {_12139_ slot_writeback_no_majority} {spare_x5y2 spare_x6y3}}
  {parity_b_n       xor2  slot_writeback_parity_b_n       {_08228_ _14888_} {spare_x6y2}}
  {outer_any        nand2 slot_writeback_outer_any        {_14893_ _14891_} {spare_x6y2}}
  {inner_any        nand2 slot_writeback_inner_any        {slot_writeback_parity_b_n _08236_} {spare_x6y3}}
  {cross_n          nand2 slot_writeback_cross_n          {slot_writeback_outer_any slot_writeback_inner_any} {spare_x6y3}}
  {some_two         oai22 slot_writeback_some_two         {slot_writeback_cross_n slot_writeback_cross_n slot_writeback_parity_b_n _08236_} {spare_x6y3}}
  {second           nor2  slot_writeback_second           {slot_writeback_some_two slot_writeback_outer_or_same} {spare_x6y3}}
  {no_outer_pair    inv   slot_writeback_no_outer_pair    {_14894_} {spare_x6y3 spare_x5y2}}
  {outer_or_same    nand2 slot_writeback_outer_or_same    {slot_writeback_no_outer_pair _08263_} {spare_x5y2}}
  {no_any           nor2  slot_writeback_no_any           {slot_writeback_outer_any slot_writeback_inner_any} {spare_x5y2}}
  {no_majority      nor2  slot_writeback_no_majority      {_14903_ _14901_} {spare_x5y2}}
}

# NEW CELLS
# The count's parities arrive late in this synthesis and the islands beside the cut hold too few free spares,
# so the gates through the nearest islands missed 909 ps by about 150 ps before routing. Each gate is a new cell
# instead, on the fill and decap nearest the cells that drive it, in LVT as the grade's own repairs use, and the
# grade's spares stay free.
lassign [new_cell_gates $writeback_gates slot_writeback L] cells edits
lappend eco_new_cells {*}$cells
lappend eco_edits {*}$edits _41277_ A1 slot_writeback_head_open _41277_ A2 slot_writeback_behind_open \
  _41279_ A1 slot_writeback_pool_or_majority
lappend eco_consumers _41277_/A1 _41277_/A2 _41277_/B _41279_/A1 _41279_/A2 _41279_/Y
