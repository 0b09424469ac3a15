# FLOORPLAN
# 1.5:1 at most 11,800 um2, with whole rows and sites inside the 1.08 um margin.
set die_width 132.840
set die_height 88.560

# MACROS
set column_seams {0.3 0.7}

# POWER GRID
set top_strap_width 2.0
set top_strap_pitch 6.4
set top_strap_first 10.0
set supply_pins straps
# The worst phase of the grid stage's estimate of every phase on a 5 um step (pdn/drop_phases.txt). Its VDD
# feed points steer the decap, and sign-off's configuration names the worst phase of its own runs.
set bump_phase {30.0 10.0}
set drop_phase_step 5.0
set drop_macro_mw {fakeregfile_128x64 10.5 fakeregfile_64x64 8.5}
set drop_cell_mw 14.4

# SPARE CELLS
set spare_pitch 20.0
set spare_first 10.0

# DECAP
set decap_target 38000
