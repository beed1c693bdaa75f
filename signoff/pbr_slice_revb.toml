# ============================================================================
# pbr_slice_revb.toml : sign-off configuration of rev B of pbr_slice
# ============================================================================

include = ["signoff/pbr_slice.limits.toml", "signoff/pbr_slice.common.toml"]
name    = "pbr_slice-revb"
design  = "designs/pbr_slice_revb.json"

[files]
synth = "build/revb/pbr_slice/1_synth.v"
odb   = "build/revb/pbr_slice/final.odb"
gds   = "build/revb/pbr_slice/final.gds"

# Rev B is a metal-only change on rev A's routed database: the grant term
# takes rev A's spare cells, whose instances keep their names and places.
[frozen]
start  = "build/pbr_slice/final.odb"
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
