# ============================================================================
# pbr_top.toml : sign-off configuration of pbr_top
# ============================================================================

include = "signoff/pbr_top.limits.toml"
design  = "designs/pbr_top.json"

[files]
synth = "build/pbr_top/1_synth.v"
odb   = "build/pbr_top/final.odb"
gds   = "build/pbr_top/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/pbr_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pbr_top.shift.sdc"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched by the flow after floorplan; the RTL declares the scan ports and ties the partitions' scan outputs low"
