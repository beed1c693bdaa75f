# ============================================================================
# pbr_top_revb.toml : sign-off configuration of rev B of pbr_top
# ============================================================================

include = ["signoff/pbr_top.limits.toml", "signoff/pbr_top.bumps.toml", "signoff/pbr_top.common.toml"]
name    = "pbr_top-revb"
design  = "designs/pbr_top_revb.json"

# Partition views: rev B's slice, and the controller, which rev B leaves
# as it is (build/revb/pbr_rebind links to rev A's)
[vars]
views = "build/revb"

[files]
synth = "build/revb/pbr_top/1_synth.v"
odb   = "build/revb/pbr_top/final.odb"
gds   = "build/revb/pbr_top/final.gds"

# Rev B is a metal-only change on rev A's routed database: the unbound flag
# takes rev A's spare cells, whose instances keep their names and places.
[frozen]
start  = "build/pbr_top/final.odb"
keep   = ["placement", "base_layers", "pins", "outline", "clock_tree"]
reason = "metal-only ECO from rev A's spare cells, changes on V1 and above only"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0
