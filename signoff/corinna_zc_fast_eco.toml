include = ["signoff/corinna_zc.limits.toml", "signoff/corinna_zc.common.toml",
           "build/layout_fast/pdn/power_sources.toml"]
name = "corinna_zc-fast-eco"
design = "design_fast_eco.json"

# The ECO on the fast grade's released database: the flush_order change and the slot_writeback change.
[files]
synth = "build/synth_fast_eco/corinna_zc.v"
def = "build/layout_fast/slot_writeback/corinna_zc.def"
gds = "build/layout_fast/slot_writeback/corinna_zc.gds"

# ECO
# The flush_order change reconnects spare cells. The slot_writeback change adds 15 cells on sites that held fill
# or decap alone, beside the write-back credit and the tag unit's start decision, because the spares near them
# could not carry it at 909 ps. Only the nets whose pins change are routed again, on M2 to M5.
[frozen]
start = "build/layout_fast/final/corinna_zc.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]

[[goal]]
figure = "cells_added"                  # the slot_writeback change's gates
max = 15

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"                # the nets whose pins the ECO changes: 14 for flush_order, 29 for
max = 43                                # slot_writeback

# MODES
# The grade's core clock is 909 ps, and its crossings and reset ports are bounded at 900 ps.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "909", CROSSING_BOUND_PS = "900" }

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]
vars = { CROSSING_BOUND_PS = "900" }

# POWER
[power]
workload = "test=workload,seed=1"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# GRADE
[[goal]]
figure = "period_ns"
max = 0.909
