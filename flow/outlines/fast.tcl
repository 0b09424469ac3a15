# The fast grade keeps the 1.0 outline, macro places, pins and M9 supply pins.
source [file dirname [info script]]/base.tcl

# POWER GRID
# A step of the whole bump pitch from the bump phase estimates the drop at the 1.0 outline's bumps alone. The
# register files and cells draw 1.1 times their 1.0 power at 909 ps.
set drop_phase_step 40.0
set drop_macro_mw {fakeregfile_128x64 11.55 fakeregfile_64x64 9.35}
set drop_cell_mw 15.84

# SPARE CELLS
set spare_pitch 20.0
set spare_first 10.0
