include = ["signoff/corinna_zc.limits.toml", "signoff/corinna_zc.common.toml", "build/layout/pdn/power_sources.toml"]

[files]
synth = "build/synth/corinna_zc.v"
def = "build/layout/final/corinna_zc.def"
gds = "build/layout/final/corinna_zc.gds"
