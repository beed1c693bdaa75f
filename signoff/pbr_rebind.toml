# ============================================================================
# pbr_rebind.toml : sign-off configuration of pbr_rebind
# ============================================================================

include = "signoff/pbr_rebind.limits.toml"
design  = "designs/pbr_rebind.json"

[files]
synth = "build/pbr_rebind/1_synth.v"
odb   = "build/pbr_rebind/final.odb"
gds   = "build/pbr_rebind/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/pbr_rebind.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pbr_rebind.shift.sdc"]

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
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

# Simulated in the top-level bench only
[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

# Simulated in the top-level bench only
[[macro]]
name  = "fakeram7_256x34"
model = ["sim/fakeram7_256x34.v"]

# Simulated in the top-level bench only
[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

# The rebind operation code has two values (write the shadow entry, set the
# held flag), so its upper bit is always low; the field is two bits wide in
# the partition interface to leave room for a third operation.
[[allow]]
what   = "constant_output"
names  = ["rb_op[1]"]
reason = "the rebind operation code uses only values 0 and 1 of its two-bit field"

# No controller register holds data above bit 26 (STAGE_ENTRY), so the top
# bits of the configuration write data are not read here.
[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the controller's widest register field ends at bit 26"
