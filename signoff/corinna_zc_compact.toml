include = ["signoff/corinna_zc.limits.toml", "signoff/corinna_zc.common.toml",
           "build/layout_compact/pdn/$feed_points.toml"]
name = "corinna_zc-compact"

# The feed points are the worst phase of the chip's bump grids over the die, which the grid stage writes as
# power_sources.toml. Every other phase is run with -D feed_points=phases/phase_X_Y.
[vars]
feed_points = "power_sources"

[files]
synth = "build/synth/corinna_zc.v"
def = "build/layout_compact/final/corinna_zc.def"
gds = "build/layout_compact/final/corinna_zc.gds"

# OUTLINE
[[goal]]
figure = "die_area_um2"                 # 15% below the 1.0 outline's 13,873.8 um2
max = 11800
