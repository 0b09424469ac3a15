# FLOORPLAN
set die_width 143.532
set die_height 96.660

# MACROS
# Share of the core width at which each back-to-back pair of lane columns meets.
set column_seams {0.3 0.7}

# POWER GRID
set top_strap_width 1.6
set top_strap_pitch 8.0
set top_strap_first 10.0
set supply_pins bumps
set bump_phase {10.0 10.0}
set drop_phase_step ""
set drop_macro_mw {fakeregfile_128x64 10.5 fakeregfile_64x64 8.5}
set drop_cell_mw 14.4

# SPARE CELLS
set spare_pitch {}

# DECAP
set decap_target 60000
