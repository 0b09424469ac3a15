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

# REPAIR
# Setup repair keeps 20 ps in hand, which sign-off's extraction mostly returns. Hold repair stays off the nets
# between the input ports and their buffers: there it had put up to 117 ps of hold buffers ahead of a rasterizer
# link compare, for the sake of the packet register on the same port.
set repair_setup_margin 20
set hold_off_port_nets 1

