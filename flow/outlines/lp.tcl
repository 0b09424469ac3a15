# The low-power derivative keeps the 1.0 outline, macro places, pins and M9 supply pins, and the 1.0 grid.
source [file dirname [info script]]/base.tcl

# SPARE CELLS
set spare_pitch 20.0
set spare_first 10.0

# REGISTER FILE CLOCKS
# The lane's root gate after the tree, the buffer at the head of the lane's register tree, and the buffer and
# the clock gates at each register file's pins (flow/cts_gated.tcl). Together they keep every pin at least as far
# ahead of its lane's registers as in the 1.0 layout, at SS and FF.
set lane_clock_gate ICGx8DC_ASAP7_75t_L
set register_clock_buffer BUFx12f_ASAP7_75t_L
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set macro_clock_gate ICGx8DC_ASAP7_75t_L

# ECO STAGE
# The lanes' registers sit one buffer further down the tree than in 1.0, so scan_en from the fabric clock reached
# their SE pins with 0.1 ps of hold at FF in scan shift. A hold buffer of the ECO stage also left one scan input at
# 333 ps of slew at SS (limit 320).
set eco_scan_enable_hold_extra 20
set eco_slew_after_hold 1
