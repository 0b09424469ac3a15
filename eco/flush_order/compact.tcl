source [file dirname [info script]]/islands.tcl

# MARKER WAIT BIT
# Island x6y2 at (128.6, 50.0) um clocks its flops from the tag unit's gated clock, 4 um from the write-back
# credit and 10 um from the fill credit. The flop's output is inverted, so its QN is the open state of both
# credits. The next state is marker_issue or the held bit while a result entry is reserved, both under reset:
#   _34600_  marker_issue under reset, the D input of u_tag.issue_marker
#   _08265_  QN of u_result.gate_enable, low while a result entry is reserved
#   _15235_  the core reset, active low, from the reset buffer at (127.9, 46.2) um

# CREDITS
# The fill credit is the AND of three terms that meet only in _36539_, whose fourth input is the head's kind.
# Its term A (_10143_) has the most slack of the three, 177 ps at SS in the release. The write-back credit is
# _41397_ itself, and its input C (320 ps) is cut.
set eco_edits [spare_edits spare_x6y2 _34600_ _08265_ _15235_ _36539_/A _41397_/C]
set eco_consumers {_36539_/A _36539_/Y _41397_/C _41397_/Y spare_x6y2_flop_0/D}
set eco_top_layer M5
