source [file dirname [info script]]/gates.tcl

# OPEN WRITE-BACKS
# The write-back credit adds the eight active bits, the registered start and the registered B response in three
# groups of three and the start. The 1.0 and compact outlines share their synthesis, so its nets are the same on
# both:
#   _14996_ _14998_  inverted parities of active bits 0 to 2, and of bits 3, 7 and the B response
#   _15002_ _14994_  neither of those two parities, and neither the parity of bits 4 to 6 nor the start
#   _15008_          both the parity of bits 4 to 6 and the start
#   _15003_          any parity or the start
#   _15006_ _15000_  a majority in either of the first two groups, and in the third
# No write-back is open when none of these is set, and at most one when no majority is set and no two of the
# parities and the start are.
#
# WAITING PACKETS
#   _15015_          slot_wanted, the AND of the head's kind (_09990_), no free slot (_10235_, the inverse of
#                    _10124_) and the head's or the look-ahead's miss
#   _10158_          none of the head's tile present
#   _10164_ _15013_  the look-ahead's tile present, and the NAND of both packets being quads
#   _08263_          QN of the lookup's entries_same
# _15015_ drives only the inverter _41403_, whose output _15016_ is input A2 of _41406_, the term of the
# write-back that a flush or a waiting packet starts.
#
# THE CUT
# A2 takes an AOI22 of slot_wanted with no write-back open, and of the look-ahead's miss with the head's miss of
# another tile, no free slot and at most one write-back open. slot_wanted and the free slot keep their depth to
# A2, and the misses reach it through no more gates than before. The inverter _41403_ now gives the head's kind
# with another tile. The gates on the paths that bind sign-off timing take the spares beside _41406_.
set writeback_gates {
  {wanted_n        aoi22 slot_writeback_wanted_n        {_15015_ slot_writeback_none slot_writeback_behind_single slot_writeback_open_pool} {spare_x6y3}}
  {open_pool       nor2  slot_writeback_open_pool       {_10124_ slot_writeback_head_open_n} {spare_x6y3}}
  {head_open_n     nand2 slot_writeback_head_open_n     {_10158_ _15016_} {spare_x6y3}}
  {behind          nor2  slot_writeback_behind          {_10164_ _15013_} {spare_x5y3 spare_x6y3}}
  {behind_n        inv   slot_writeback_behind_n        {slot_writeback_behind} {spare_x6y3}}
  {several         oai22 slot_writeback_several         {_14996_ _14998_ _15002_ _14994_} {spare_x6y2 spare_x6y1}}
  {no_two          nor2  slot_writeback_no_two          {slot_writeback_several _15008_} {spare_x6y1}}
  {no_majority     nor2  slot_writeback_no_majority     {_15006_ _15000_} {spare_x6y1}}
  {single_n        nand2 slot_writeback_single_n        {slot_writeback_no_majority slot_writeback_no_two} {spare_x6y3}}
  {behind_single   nor2  slot_writeback_behind_single   {slot_writeback_behind_n slot_writeback_single_n} {spare_x6y3}}
  {majority        inv   slot_writeback_majority        {slot_writeback_no_majority} {spare_x6y1}}
  {none            nor2  slot_writeback_none            {_15003_ slot_writeback_majority} {spare_x6y1 spare_x5y2}}
  {head_other_n    nand2 slot_writeback_head_other_n    {_09990_ _08263_} {spare_x6y3 spare_x5y3}}
}
set writeback_loads {_41406_ A2 slot_writeback_wanted_n _41403_ A slot_writeback_head_other_n}
