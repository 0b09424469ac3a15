include = ["signoff/corinna_zc.limits.toml", "signoff/corinna_zc.common.toml",
           "build/layout_fast/pdn/power_sources.toml"]
name = "corinna_zc-fast-eco"
design = "design_fast_eco.json"

# The flush_order ECO on the fast grade's released database.
[files]
synth = "build/synth_fast_eco/corinna_zc.v"
def = "build/layout_fast/flush_order/corinna_zc.def"
gds = "build/layout_fast/flush_order/corinna_zc.gds"

# ECO
# A metal-only change: spare cells are reconnected, and only the nets whose pins change are routed again, on
# M2 to M5.
[frozen]
start = "build/layout_fast/final/corinna_zc.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"                # the nets whose pins the ECO changes
max = 14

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
