# NEW CELLS
# The 1.0 outline has no spare cells. Each new cell takes the nearest sites that hold only fill or decap, which
# are taken out, and the gaps left beside it are filled again. The flop shares the clock leaf of
# u_tag.start_fill, a branch of the tag unit's gated clock, and is the design's scan flop.
set eco_new_cells {
  flush_order_wait_reg        SDFHx1_ASAP7_75t_R   133.0 54.0
  flush_order_held_gate       NOR2x1_ASAP7_75t_R   133.0 55.0
  flush_order_next_gate       AOI22x1_ASAP7_75t_R  133.0 55.5
  flush_order_next_inv        INVx1_ASAP7_75t_R    133.0 54.5
  flush_order_fill_nand       NAND2x1_ASAP7_75t_R  134.5 51.5
  flush_order_fill_inv        INVx1_ASAP7_75t_R    134.5 51.5
  flush_order_writeback_nand  NAND2x1_ASAP7_75t_R  140.5 53.0
  flush_order_writeback_inv   INVx1_ASAP7_75t_R    140.5 53.0
}

# MARKER WAIT BIT
# The next state is marker_issue or the held bit while a result entry is reserved, both under reset:
#   _34600_  marker_issue under reset, the D input of u_tag.issue_marker
#   _08265_  QN of u_result.gate_enable, low while a result entry is reserved
#   net4903  the core reset, active low, from the reset buffer at (130.9, 57.8) um
set eco_edits {
  flush_order_wait_reg      CLK @u_tag.start_fill$_DFF_P_/CLK
  flush_order_wait_reg      QN  flush_order_wait_n
  flush_order_held_gate     A   flush_order_wait_n
  flush_order_held_gate     B   _08265_
  flush_order_held_gate     Y   flush_order_wait_held
  flush_order_next_gate     A1  flush_order_wait_held
  flush_order_next_gate     A2  net4903
  flush_order_next_gate     B1  _34600_
  flush_order_next_gate     B2  _34600_
  flush_order_next_gate     Y   flush_order_wait_next_n
  flush_order_next_inv      A   flush_order_wait_next_n
  flush_order_next_inv      Y   flush_order_wait_next
  flush_order_wait_reg      D   flush_order_wait_next
}

# CREDITS
# The fill credit is the AND of three terms that meet only in _36539_, whose input B is the head's kind. Its
# term on input C (_10148_) has the most slack of the three, 133 ps at SS in the release. The write-back
# credit is _41397_ itself, and its input A (292 ps) is cut.
lappend eco_edits \
  flush_order_fill_nand        A  _10148_ \
  flush_order_fill_nand        B  flush_order_wait_n \
  flush_order_fill_nand        Y  flush_order_fill_open_n \
  flush_order_fill_inv         A  flush_order_fill_open_n \
  flush_order_fill_inv         Y  flush_order_fill_open \
  _36539_                      C  flush_order_fill_open \
  flush_order_writeback_nand   A  @_41397_/A \
  flush_order_writeback_nand   B  flush_order_wait_n \
  flush_order_writeback_nand   Y  flush_order_writeback_open_n \
  flush_order_writeback_inv    A  flush_order_writeback_open_n \
  flush_order_writeback_inv    Y  flush_order_writeback_open \
  _41397_                      A  flush_order_writeback_open

# SCAN
# The flop goes on chain 8 between u_tag.slot_tile[3] and slot_tile[2], 3.4 um from its site and on its own
# clock leaf, so the two new shift paths see no skew: _00228_, the QN of slot_tile[3], drives its SI, and its own
# QN drives the SI of slot_tile[2]. Its SE joins net1549, the scan_en leaf of both. The nearest pair,
# u_fill_evict.fill_phase[10] and fill_phase[6] at 0.5 um, is on the fill unit's leaf, and left 1.7 ps of hold
# at FF into the flop's SI.
lappend eco_edits \
  u_tag.slot_tile\[2\]\$_DFFE_PP_  SI  flush_order_wait_n \
  flush_order_wait_reg            SI  _00228_ \
  flush_order_wait_reg            SE  net1549
set eco_scan_stitch {flush_order_wait_reg u_tag.slot_tile[3]$_DFFE_PP_}

set eco_consumers {_36539_/C _36539_/Y _41397_/A _41397_/Y flush_order_wait_reg/D}
set eco_top_layer M5
