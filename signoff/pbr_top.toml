# ============================================================================
# pbr_top.toml : sign-off configuration of pbr_top
# ============================================================================

include = ["signoff/pbr_top.limits.toml", "signoff/pbr_top.bumps.toml", "signoff/pbr_top.common.toml"]
design  = "designs/pbr_top.json"

# Partition views: a placed or routed partition's folder
[vars]
views = "build"

[files]
synth = "build/pbr_top/1_synth.v"
odb   = "build/pbr_top/final.odb"
gds   = "build/pbr_top/final.gds"
