# SPARE ISLAND
# An island holds the marker wait bit and both credit gates: its first flop, NOR2 and AOI22 form the next state
# (the second NOR2 inverts it), and each credit passes a NAND2 and an inverter with the flop's QN.
proc spare_edits {island marker reserved_n reset_n fill_pin writeback_pin} {
  set flop ${island}_flop_0
  set edits [list \
    ${island}_nor2_0 A @$flop/QN  ${island}_nor2_0 B $reserved_n  ${island}_nor2_0 Y flush_order_wait_held \
    ${island}_aoi22_0 A1 flush_order_wait_held  ${island}_aoi22_0 A2 $reset_n \
    ${island}_aoi22_0 B1 $marker  ${island}_aoi22_0 B2 $marker  ${island}_aoi22_0 Y flush_order_wait_next_n \
    ${island}_nor2_1 A flush_order_wait_next_n  ${island}_nor2_1 B flush_order_wait_next_n \
    ${island}_nor2_1 Y flush_order_wait_next  $flop D flush_order_wait_next]
  foreach {credit pin gate} [list fill $fill_pin 0 writeback $writeback_pin 1] {
    lassign [split $pin /] inst pin_name
    lappend edits ${island}_nand2_$gate A @$pin  ${island}_nand2_$gate B @$flop/QN \
      ${island}_nand2_$gate Y flush_order_${credit}_open_n  ${island}_inv_$gate A flush_order_${credit}_open_n \
      ${island}_inv_$gate Y flush_order_${credit}_open  $inst $pin_name flush_order_${credit}_open
  }
  return $edits
}
