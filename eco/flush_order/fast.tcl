source [file dirname [info script]]/islands.tcl

# MARKER WAIT BIT
# Island x6y2 at (128.6, 50.0) um clocks its flops from the tag unit's gated clock, 9 um from the fill credit
# and 13 um from the write-back credit. The flop's output is inverted, so its QN is the open state of both
# credits. The next state is marker_issue or the held bit while a result entry is reserved, both under reset:
#   _34555_  marker_issue under reset, the D input of u_tag.issue_marker
#   _08265_  QN of u_result.gate_enable, low while a result entry is reserved
#   net5396  the core reset, active low, from the reset buffer at (129.4, 46.4) um

# CREDITS
# The fill credit is the AND of three terms that meet only in _41204_, whose input C is the head's kind. Its
# term on input B (_14831_) has the most slack of the three, 149 ps at SS in the release. The write-back
# credit is _41274_ itself, and its input A (197 ps) is cut.
set eco_edits [spare_edits spare_x6y2 _34555_ _08265_ net5396 _41204_/B _41274_/A]
set eco_consumers {_41204_/B _41204_/Y _41274_/A _41274_/Y spare_x6y2_flop_0/D}
set eco_top_layer M5
