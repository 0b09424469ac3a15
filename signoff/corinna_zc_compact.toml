include = ["signoff/corinna_zc.limits.toml", "signoff/corinna_zc.common.toml",
           "build/layout_compact/pdn/$feed_points.toml"]
name = "corinna_zc-compact"
design = "design.json"

# The feed points are the phase of the chip's bump grids whose drop release 1.1 recorded: the first VDD bump at
# (20, 30) um from the die's corner, the worst of sign-off's drop runs on a 10 um step. A search of every cell of
# phase later found VSS at 1.96% at (1.2, 28.6), which make OUTLINE=compact drop-phases writes and which runs with
# -D feed_points=drop_phases/phase_01.20_28.60. The grid stage writes a file for each phase on its own step, and
# each runs with -D feed_points=phases/phase_X_Y.
[vars]
feed_points = "phases/phase_20_30"

[files]
synth = "build/synth/corinna_zc.v"
def = "build/layout_compact/final/corinna_zc.def"
gds = "build/layout_compact/final/corinna_zc.gds"

# OUTLINE
[[goal]]
figure = "die_area_um2"                 # 15% below the 1.0 outline's 13,873.8 um2
max = 11800

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1000", CROSSING_BOUND_PS = "1000" }

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]
vars = { CROSSING_BOUND_PS = "1000" }

# POWER
# The feed points come from the file that [vars] names, one of the grid stage's phase files.
[power]
workload = "test=workload,seed=1"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
