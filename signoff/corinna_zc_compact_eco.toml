include = ["signoff/corinna_zc.limits.toml", "signoff/corinna_zc.common.toml",
           "build/layout_compact/pdn/drop_phases/phase_01.20_28.60.toml"]
name = "corinna_zc-compact-eco"
design = "design_eco.json"

# The ECO on the compact outline's released database: the flush_order change and the slot_writeback change. Its drop check is fed at the outline's worst
# bump phase, the first VDD bump at (1.2, 28.6) um from the die's corner, which make OUTLINE=compact drop-phases
# writes.
[files]
synth = "build/synth_eco/corinna_zc.v"
def = "build/layout_compact/slot_writeback/corinna_zc.def"
gds = "build/layout_compact/slot_writeback/corinna_zc.gds"

# ECO
# A metal-only change: spare cells are reconnected, and only the nets whose pins change are routed again, on
# M2 to M5.
[frozen]
start = "build/layout_compact/final/corinna_zc.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"                # the nets whose pins the ECO changes: 14 for flush_order, 32 for
max = 46                                # slot_writeback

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
[power]
workload = "test=workload,seed=1"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
