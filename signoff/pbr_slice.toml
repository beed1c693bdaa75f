# ============================================================================
# pbr_slice.toml : sign-off configuration of pbr_slice
# ============================================================================

include = ["signoff/pbr_slice.limits.toml", "signoff/pbr_slice.common.toml"]
design  = "designs/pbr_slice.json"

[files]
synth = "build/pbr_slice/1_synth.v"
odb   = "build/pbr_slice/final.odb"
gds   = "build/pbr_slice/final.gds"
