include = ["signoff/corinna_zc.limits.toml", "signoff/corinna_zc.common.toml",
           "build/layout_fast/pdn/power_sources.toml"]
name = "corinna_zc-fast"
design = "design_fast.json"

[files]
synth = "build/synth_fast/corinna_zc.v"
def = "build/layout_fast/final/corinna_zc.def"
gds = "build/layout_fast/final/corinna_zc.gds"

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
# The feed points are the bump pads of the 1.0 outline, which the grid stage writes as for corinna_zc.
[power]
workload = "test=workload,seed=1"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# GRADE
[[goal]]
figure = "period_ns"
max = 0.909
