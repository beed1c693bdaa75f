# ============================================================================
# pbr_top.common.toml : settings that both revisions of pbr_top share
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/pbr_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pbr_top.shift.sdc"]

# Budgets that the specification derives: a ready signal travels as far as
# its stream in the other direction and gets the same figure; the resets
# leave the chip's reset synchronizer beside the clock pins and enter a
# register stage at once; scan chain ends are ordinary registers in
# functional mode and take their clock's budget.
[[timing.port]]
name      = "host_ready"
modes     = ["func", "shift"]
output_ns = [0.0, 0.4]

[[timing.port]]
name     = "dec_ready"
modes    = ["func", "shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name      = "cpl_ready"
modes     = ["func", "shift"]
output_ns = [0.0, 0.55]

[[timing.port]]
name     = "rst_n"
modes    = ["func", "shift"]
input_ns = [0.0, 0.6]

[[timing.port]]
name     = "reg_rst_n"
modes    = ["func", "shift"]
input_ns = [0.0, 0.8]

[[timing.port]]
name      = ["scan_in[4]", "scan_out[4]"]
modes     = ["func"]
input_ns  = [0.0, 0.8]
output_ns = [0.0, 0.8]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# In shift mode the functional ports keep their functional budgets.
[[timing.port]]
name     = "host_*"
modes    = ["shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name      = "dec_*"
modes     = ["shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = "cpl_*"
modes     = ["shift"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name      = "axil_*"
modes     = ["shift"]
input_ns  = [0.0, 0.8]
output_ns = [0.0, 0.8]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold   = { scan_en = 0, "u_slice*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched by the flow after floorplan; the RTL declares the scan ports and ties the partitions' scan outputs low. The flow feeds the partitions' scan inputs from the ends of the top's own chains, where the RTL feeds them from the scan ports, so they are held at 0 for the comparison, as scan_en = 0 leaves them unread inside the partitions"

[[macro]]
name = "pbr_slice"
lef  = "$views/pbr_slice/pbr_slice.lef"
gds  = "$views/pbr_slice/final.gds"
lib  = { slow = "$views/pbr_slice/pbr_slice_slow.lib", fast = "$views/pbr_slice/pbr_slice_fast.lib", typical = "$views/pbr_slice/pbr_slice_typical.lib" }

[[macro]]
name = "pbr_rebind"
lef  = "$views/pbr_rebind/pbr_rebind.lef"
gds  = "$views/pbr_rebind/final.gds"
lib  = { slow = "$views/pbr_rebind/pbr_rebind_slow.lib", fast = "$views/pbr_rebind/pbr_rebind_fast.lib", typical = "$views/pbr_rebind/pbr_rebind_typical.lib" }

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram7_256x34"
model = ["sim/fakeram7_256x34.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

# The register block answers OKAY (00) or SLVERR (10) only, so bit 0 of
# each response is always low.
[[allow]]
what   = "constant_output"
names  = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the register block gives only the OKAY and SLVERR responses, whose low bit is zero"
