include = ["signoff/corinna_zc.limits.toml", "signoff/corinna_zc.common.toml", "build/layout/pdn/power_sources.toml"]
name = "corinna_zc-eco"
design = "design_eco.json"

# The ECO on the 1.0 outline's released database: the flush_order change and the slot_writeback change.
[files]
synth = "build/synth_eco/corinna_zc.v"
def = "build/layout/slot_writeback/corinna_zc.def"
gds = "build/layout/slot_writeback/corinna_zc.gds"

# ECO
# The outline has no spare cells, so the flush_order change adds eight cells and the slot_writeback change 13,
# each on sites that held fill or decap alone, and only the nets whose pins change are routed again, on M2 to
# M5. The marker wait flop is a scan flop on chain 8, which splits the chain net _00228_ and adds its SE to the
# scan_en leaf net1549.
[frozen]
start = "build/layout/final/corinna_zc.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9", "V8"]
except = ["flush_order_wait_reg"]
reason = "the marker wait flop is a new sink on a leaf of the tag unit's gated clock; the ECO's other seven cells and the fill and decap that their sites held count as no change of placement"

[[goal]]
figure = "nets_rerouted"                # the nets whose pins the ECO changes: 14 and the split chain net and the
max = 45                                # scan_en leaf for flush_order, 29 for slot_writeback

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
