# Corinna-ZC sign-off limits, from the statement of work
kind = "block"
kit = "asap7"
cells = 100000                      # twice the 50,000-cell estimate

[limits]
ir_drop_pct = 2.0                   # static drop per rail

[power.macro_mw]
fakeregfile_128x64 = 5.0
fakeregfile_64x64 = 3.0

[routing]
top_layer = "M7"                    # signals on M1 to M7
top_supply_layer = "M9"             # M8 and M9 carry power

[timing]
max_delay_ns = 1.0                  # crossings and asynchronous inputs

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# PORTS
[[timing.port]]
name = "rast_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "blend_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# GOALS
[[goal]]
figure = "bench_hit_quads_per_kcycle"   # quads accepted in 1000 cycles of all-hit traffic
min = 1000

[[goal]]
figure = "bench_hit_latency_cycles"     # accepting edge to blend_valid, no contention
max = 8

[[goal]]
figure = "bench_eight_tile_quads_per_kcycle"   # hits spread over eight dirty tiles
min = 1000

[[goal]]
figure = "bench_owner_hits_quads_per_kcycle"   # hits beside four overflow-block owners
min = 1000

# OUTLINE
[[goal]]
figure = "die_area_um2"                 # 1.5:1 at 54% utilization of the frozen netlist, 143.5 x 96.7 um
max = 13880
