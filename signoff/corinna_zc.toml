include = ["signoff/corinna_zc.limits.toml", "signoff/corinna_zc.common.toml", "build/layout/pdn/power_sources.toml"]
design = "design.json"

[files]
synth = "build/synth/corinna_zc.v"
def = "build/layout/final/corinna_zc.def"
gds = "build/layout/final/corinna_zc.gds"

# MODES
# The constraints take the core period and the crossing bound from these variables.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1000", CROSSING_BOUND_PS = "1000" }

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]
vars = { CROSSING_BOUND_PS = "1000" }

# POWER
# The feed points are the bump pads that the power grid stage lays on the M9 straps. It writes them as a
# [power] table that the include above merges, so every run must start after that stage (make floorplan).
[power]
workload = "test=workload,seed=1"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
