# ============================================================================
# pbr_slice.common.toml : settings that both revisions of pbr_slice share
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/pbr_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pbr_slice.shift.sdc"]

# Derived partition budgets: every partition input and output is registered
# on the partition side, and the top keeps 450 ps for its port register and
# the spine wire.
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched by the flow after floorplan; the RTL declares the scan ports and ties the partitions' scan outputs low"

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram7_256x34"
model = ["sim/fakeram7_256x34.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

# Simulated in the top-level bench only
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# Simulated in the top-level bench only
[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

# The smallest interleave granule is 256 bytes (address bit 8 up), so the
# low byte of each port's request address selects nothing in the slice.
[[allow]]
what   = "unread_input"
names  = ["req_addr[0]", "req_addr[1]", "req_addr[2]", "req_addr[3]",
          "req_addr[4]", "req_addr[5]", "req_addr[6]", "req_addr[7]",
          "req_addr[52]", "req_addr[53]", "req_addr[54]", "req_addr[55]",
          "req_addr[56]", "req_addr[57]", "req_addr[58]", "req_addr[59]"]
reason = "interleave granules start at 256 bytes, so address bits 7:0 of each port are not routed on"
