include = ["signoff/corinna_zc.limits.toml", "signoff/corinna_zc.common.toml", "build/layout/pdn/power_sources.toml"]
name = "corinna_zc-eco"
design = "design_eco.json"

# The flush_order ECO on the 1.0 outline's released database.
[files]
synth = "build/synth_eco/corinna_zc.v"
def = "build/layout/flush_order/corinna_zc.def"
gds = "build/layout/flush_order/corinna_zc.gds"

# ECO
# The outline has no spare cells, so eight cells are added on sites that held fill or decap alone, and only the
# nets whose pins change are routed again, on M2 to M5. The marker wait flop is a scan flop on chain 8, which
# splits the chain net _00228_ and adds its SE to the scan_en leaf net1549.
[frozen]
start = "build/layout/final/corinna_zc.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9", "V8"]
except = ["flush_order_wait_reg"]
reason = "the marker wait flop is a new sink on a leaf of the tag unit's gated clock; the ECO's other seven cells and the fill and decap that their sites held count as no change of placement"

[[goal]]
figure = "nets_rerouted"                # the nets whose pins the ECO changes: 14, the split chain net and the scan_en leaf
max = 16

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
