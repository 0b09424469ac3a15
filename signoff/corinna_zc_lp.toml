include = ["signoff/corinna_zc.limits.toml", "signoff/corinna_zc.common.toml",
           "build/layout_lp/pdn/power_sources.toml"]
name = "corinna_zc-lp"
design = "design_lp.json"

# The released RTL with the flush_order change and the register-file clock gates of the low-power derivative,
# laid out as a new base on the 1.0 outline with the 1.0 pins and supply pins.
[files]
synth = "build/synth_lp/corinna_zc.v"
def = "build/layout_lp/final/corinna_zc.def"
gds = "build/layout_lp/final/corinna_zc.gds"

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
# The feed points are the bump pads of the 1.0 outline, which the grid stage writes as for corinna_zc.
[power]
workload = "test=workload,seed=1"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# LOW POWER
[[goal]]
figure = "power_mw"                     # full load at TT, against 90.6 mW for corinna_zc
max = 72.5
