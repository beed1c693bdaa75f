# ============================================================================
# slice_grant.toml : grant trial patch on the slice's spares
# ============================================================================

# Reads the grant registers and the commit strobe and ends on two spare scan
# flops, which feed only the chain, so function in func mode is unchanged.

[near]
grant = ['blocked\[[01]\]_reg', 'turn_reg', 'credit_ok\[[01]\]_reg']

# ----------------------------------------------------------------------------
# Port 0
# ----------------------------------------------------------------------------
[[cell]]
name   = "p0_turn"
kind   = "INVx1"
output = "eco_p0_turn"
inputs.A = { pin = "QN", of = 'turn_reg' }

[[cell]]
name   = "p0_other"
kind   = "NAND2xp5"
output = "eco_p0_other"
inputs.A = { pin = "QN", of = 'blocked\[1\]_reg' }
inputs.B = { pin = "QN", of = 'credit_ok\[1\]_reg' }

[[cell]]
name   = "p0_mine"
kind   = "NOR2xp33"
output = "eco_p0_mine"
inputs.A = { pin = "QN", of = 'blocked\[0\]_reg' }
inputs.B = { cell = "p0_turn" }

[[cell]]
name   = "p0_fail"
kind   = "AOI21xp5"
output = "eco_p0_fail"
inputs.A1 = { pin = "QN", of = 'stage6_port_reg' }
inputs.A2 = { pin = "QN", of = 'blocked\[0\]_reg' }
inputs.B  = { cell = "p0_mine" }

[[cell]]
name   = "p0_clear"
kind   = "OAI21xp5"
output = "eco_p0_clear"
inputs.A1 = { pin = "QN", of = 'commit_now_reg' }
inputs.A2 = { cell = "p0_fail" }
inputs.B  = { cell = "p0_other" }

[[cell]]
name   = "p0_select"
kind   = "AO22x1"
output = "eco_p0_select"
inputs.A1 = { cell = "p0_clear" }
inputs.A2 = { pin = "QN", of = 'turn_reg' }
inputs.B1 = { cell = "p0_other" }
inputs.B2 = { pin = "QN", of = 'credit_ok\[0\]_reg' }

[[cell]]
name   = "p0_parity"
kind   = "XOR2xp5"
output = "eco_p0_parity"
inputs.A = { cell = "p0_select" }
inputs.B = { cell = "p0_mine" }

[[cell]]
name   = "p0_hold"
kind   = "BUFx2"
output = "eco_p0_hold"
inputs.A = { cell = "p0_parity" }

[[cell]]
name   = "p0_back"
kind   = "INVx1"
output = "eco_p0_back"
inputs.A = { cell = "p0_hold" }

[[cell]]
name   = "p0_set"
kind   = "NAND2xp5"
output = "eco_p0_set"
inputs.A = { cell = "p0_back" }
inputs.B = { cell = "p0_fail" }

[[cell]]
name   = "yield_0"
kind   = "SDFHx1"
near   = "grant"
inputs.D = { cell = "p0_set" }

# ----------------------------------------------------------------------------
# Port 1
# ----------------------------------------------------------------------------
[[cell]]
name   = "p1_turn"
kind   = "INVx1"
output = "eco_p1_turn"
inputs.A = { pin = "QN", of = 'turn_reg' }

[[cell]]
name   = "p1_other"
kind   = "NAND2xp5"
output = "eco_p1_other"
inputs.A = { pin = "QN", of = 'blocked\[0\]_reg' }
inputs.B = { pin = "QN", of = 'credit_ok\[0\]_reg' }

[[cell]]
name   = "p1_mine"
kind   = "NOR2xp33"
output = "eco_p1_mine"
inputs.A = { pin = "QN", of = 'blocked\[1\]_reg' }
inputs.B = { cell = "p1_turn" }

[[cell]]
name   = "p1_fail"
kind   = "AOI21xp5"
output = "eco_p1_fail"
inputs.A1 = { pin = "QN", of = 'stage6_port_reg' }
inputs.A2 = { pin = "QN", of = 'blocked\[1\]_reg' }
inputs.B  = { cell = "p1_mine" }

[[cell]]
name   = "p1_clear"
kind   = "OAI21xp5"
output = "eco_p1_clear"
inputs.A1 = { pin = "QN", of = 'commit_now_reg' }
inputs.A2 = { cell = "p1_fail" }
inputs.B  = { cell = "p1_other" }

[[cell]]
name   = "p1_select"
kind   = "AO22x1"
output = "eco_p1_select"
inputs.A1 = { cell = "p1_clear" }
inputs.A2 = { pin = "QN", of = 'turn_reg' }
inputs.B1 = { cell = "p1_other" }
inputs.B2 = { pin = "QN", of = 'credit_ok\[1\]_reg' }

[[cell]]
name   = "p1_parity"
kind   = "XOR2xp5"
output = "eco_p1_parity"
inputs.A = { cell = "p1_select" }
inputs.B = { cell = "p1_mine" }

[[cell]]
name   = "p1_hold"
kind   = "BUFx2"
output = "eco_p1_hold"
inputs.A = { cell = "p1_parity" }

[[cell]]
name   = "p1_back"
kind   = "INVx1"
output = "eco_p1_back"
inputs.A = { cell = "p1_hold" }

[[cell]]
name   = "p1_set"
kind   = "NAND2xp5"
output = "eco_p1_set"
inputs.A = { cell = "p1_back" }
inputs.B = { cell = "p1_fail" }

[[cell]]
name   = "yield_1"
kind   = "SDFHx1"
near   = "grant"
inputs.D = { cell = "p1_set" }
