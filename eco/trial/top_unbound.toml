# ============================================================================
# top_unbound.toml : UNBOUND flag trial patch on the top's spares
# ============================================================================

# Reads the decision port registers' status and valid bits on the east edge
# and ends, through spare buffer chains in the channel, on four spare scan
# flops near the core-side register logic. The flops feed only the chain.

[near]
decision_ports = ['g_decision\[\d\]\.u_port\..*_reg']
register_logic = ['u_router\.dec_error_q\[\d+\]_reg']
register_block = ['u_axil\..*_reg']
# ----------------------------------------------------------------------------
# UNBOUND decision per port, beside its register
# ----------------------------------------------------------------------------
[[cell]]
name   = "seen_0"
kind   = "NOR2xp33"
output = "eco_seen_0"
inputs.A = { pin = "QN", of = 'g_decision\[0\]\.u_port\.main_data_q\[1\]_reg' }
inputs.B = { pin = "QN", of = 'g_decision\[0\]\.u_port\.main_valid_q_reg' }

[[cell]]
name   = "miss_0"
kind   = "NAND2xp5"
output = "eco_miss_0"
inputs.A = { cell = "seen_0" }
inputs.B = { pin = "QN", of = 'g_decision\[0\]\.u_port\.main_data_q\[0\]_reg' }

[[cell]]
name   = "seen_1"
kind   = "NOR2xp33"
output = "eco_seen_1"
inputs.A = { pin = "QN", of = 'g_decision\[1\]\.u_port\.main_data_q\[1\]_reg' }
inputs.B = { pin = "QN", of = 'g_decision\[1\]\.u_port\.main_valid_q_reg' }

[[cell]]
name   = "miss_1"
kind   = "NAND2xp5"
output = "eco_miss_1"
inputs.A = { cell = "seen_1" }
inputs.B = { pin = "QN", of = 'g_decision\[1\]\.u_port\.main_data_q\[0\]_reg' }

[[cell]]
name   = "seen_2"
kind   = "NOR2xp33"
output = "eco_seen_2"
inputs.A = { pin = "QN", of = 'g_decision\[2\]\.u_port\.main_data_q\[1\]_reg' }
inputs.B = { pin = "QN", of = 'g_decision\[2\]\.u_port\.main_valid_q_reg' }

[[cell]]
name   = "miss_2"
kind   = "NAND2xp5"
output = "eco_miss_2"
inputs.A = { cell = "seen_2" }
inputs.B = { pin = "QN", of = 'g_decision\[2\]\.u_port\.main_data_q\[0\]_reg' }

[[cell]]
name   = "seen_3"
kind   = "NOR2xp33"
output = "eco_seen_3"
inputs.A = { pin = "QN", of = 'g_decision\[3\]\.u_port\.main_data_q\[1\]_reg' }
inputs.B = { pin = "QN", of = 'g_decision\[3\]\.u_port\.main_valid_q_reg' }

[[cell]]
name   = "miss_3"
kind   = "NAND2xp5"
output = "eco_miss_3"
inputs.A = { cell = "seen_3" }
inputs.B = { pin = "QN", of = 'g_decision\[3\]\.u_port\.main_data_q\[0\]_reg' }

[[cell]]
name   = "seen_4"
kind   = "NOR2xp33"
output = "eco_seen_4"
inputs.A = { pin = "QN", of = 'g_decision\[4\]\.u_port\.main_data_q\[1\]_reg' }
inputs.B = { pin = "QN", of = 'g_decision\[4\]\.u_port\.main_valid_q_reg' }

[[cell]]
name   = "miss_4"
kind   = "NAND2xp5"
output = "eco_miss_4"
inputs.A = { cell = "seen_4" }
inputs.B = { pin = "QN", of = 'g_decision\[4\]\.u_port\.main_data_q\[0\]_reg' }

[[cell]]
name   = "seen_5"
kind   = "NOR2xp33"
output = "eco_seen_5"
inputs.A = { pin = "QN", of = 'g_decision\[5\]\.u_port\.main_data_q\[1\]_reg' }
inputs.B = { pin = "QN", of = 'g_decision\[5\]\.u_port\.main_valid_q_reg' }

[[cell]]
name   = "miss_5"
kind   = "NAND2xp5"
output = "eco_miss_5"
inputs.A = { cell = "seen_5" }
inputs.B = { pin = "QN", of = 'g_decision\[5\]\.u_port\.main_data_q\[0\]_reg' }

[[cell]]
name   = "seen_6"
kind   = "NOR2xp33"
output = "eco_seen_6"
inputs.A = { pin = "QN", of = 'g_decision\[6\]\.u_port\.main_data_q\[1\]_reg' }
inputs.B = { pin = "QN", of = 'g_decision\[6\]\.u_port\.main_valid_q_reg' }

[[cell]]
name   = "miss_6"
kind   = "NAND2xp5"
output = "eco_miss_6"
inputs.A = { cell = "seen_6" }
inputs.B = { pin = "QN", of = 'g_decision\[6\]\.u_port\.main_data_q\[0\]_reg' }

[[cell]]
name   = "seen_7"
kind   = "NOR2xp33"
output = "eco_seen_7"
inputs.A = { pin = "QN", of = 'g_decision\[7\]\.u_port\.main_data_q\[1\]_reg' }
inputs.B = { pin = "QN", of = 'g_decision\[7\]\.u_port\.main_valid_q_reg' }

[[cell]]
name   = "miss_7"
kind   = "NAND2xp5"
output = "eco_miss_7"
inputs.A = { cell = "seen_7" }
inputs.B = { pin = "QN", of = 'g_decision\[7\]\.u_port\.main_data_q\[0\]_reg' }

# ----------------------------------------------------------------------------
# Any port and its number
# ----------------------------------------------------------------------------
[[cell]]
name   = "any_01"
kind   = "NAND2xp5"
output = "eco_any_01"
inputs.A = { cell = "miss_0" }
inputs.B = { cell = "miss_1" }

[[cell]]
name   = "any_23"
kind   = "NAND2xp5"
output = "eco_any_23"
inputs.A = { cell = "miss_2" }
inputs.B = { cell = "miss_3" }

[[cell]]
name   = "any_45"
kind   = "NAND2xp5"
output = "eco_any_45"
inputs.A = { cell = "miss_4" }
inputs.B = { cell = "miss_5" }

[[cell]]
name   = "any_67"
kind   = "NAND2xp5"
output = "eco_any_67"
inputs.A = { cell = "miss_6" }
inputs.B = { cell = "miss_7" }

[[cell]]
name   = "none_03"
kind   = "NOR2xp33"
output = "eco_none_03"
inputs.A = { cell = "any_01" }
inputs.B = { cell = "any_23" }

[[cell]]
name   = "none_47"
kind   = "NOR2xp33"
output = "eco_none_47"
inputs.A = { cell = "any_45" }
inputs.B = { cell = "any_67" }

[[cell]]
name   = "any"
kind   = "NAND2xp5"
output = "eco_any"
inputs.A = { cell = "none_03" }
inputs.B = { cell = "none_47" }

[[cell]]
name   = "odd_13"
kind   = "NAND2xp5"
output = "eco_odd_13"
inputs.A = { cell = "miss_1" }
inputs.B = { cell = "miss_3" }

[[cell]]
name   = "odd_57"
kind   = "NAND2xp5"
output = "eco_odd_57"
inputs.A = { cell = "miss_5" }
inputs.B = { cell = "miss_7" }

[[cell]]
name   = "even_n"
kind   = "NOR2xp33"
output = "eco_even_n"
inputs.A = { cell = "odd_13" }
inputs.B = { cell = "odd_57" }

[[cell]]
name   = "host_0"
kind   = "INVx1"
output = "eco_host_0"
inputs.A = { cell = "even_n" }

[[cell]]
name   = "pair_n"
kind   = "NOR2xp33"
output = "eco_pair_n"
inputs.A = { cell = "any_23" }
inputs.B = { cell = "any_67" }

[[cell]]
name   = "host_1"
kind   = "INVx1"
output = "eco_host_1"
inputs.A = { cell = "pair_n" }

[[cell]]
name   = "host_2"
kind   = "INVx1"
output = "eco_host_2"
inputs.A = { cell = "none_47" }

# ----------------------------------------------------------------------------
# Chains through the channel
# ----------------------------------------------------------------------------
[[cell]]
name   = "any_hop_0"
kind   = "BUFx2"
output = "eco_any_hop_0"
inputs.A = { cell = "any" }

[[cell]]
name   = "any_hop_1"
kind   = "BUFx2"
output = "eco_any_hop_1"
inputs.A = { cell = "any_hop_0" }

[[cell]]
name   = "any_hop_2"
kind   = "BUFx2"
output = "eco_any_hop_2"
inputs.A = { cell = "any_hop_1" }

[[cell]]
name   = "any_hop_3"
kind   = "BUFx2"
output = "eco_any_hop_3"
inputs.A = { cell = "any_hop_2" }

[[cell]]
name   = "host_0_hop_0"
kind   = "BUFx2"
output = "eco_host_0_hop_0"
inputs.A = { cell = "host_0" }

[[cell]]
name   = "host_0_hop_1"
kind   = "BUFx2"
output = "eco_host_0_hop_1"
inputs.A = { cell = "host_0_hop_0" }

[[cell]]
name   = "host_0_hop_2"
kind   = "BUFx2"
output = "eco_host_0_hop_2"
inputs.A = { cell = "host_0_hop_1" }

[[cell]]
name   = "host_0_hop_3"
kind   = "BUFx2"
output = "eco_host_0_hop_3"
inputs.A = { cell = "host_0_hop_2" }

[[cell]]
name   = "host_1_hop_0"
kind   = "BUFx2"
output = "eco_host_1_hop_0"
inputs.A = { cell = "host_1" }

[[cell]]
name   = "host_1_hop_1"
kind   = "BUFx2"
output = "eco_host_1_hop_1"
inputs.A = { cell = "host_1_hop_0" }

[[cell]]
name   = "host_1_hop_2"
kind   = "BUFx2"
output = "eco_host_1_hop_2"
inputs.A = { cell = "host_1_hop_1" }

[[cell]]
name   = "host_1_hop_3"
kind   = "BUFx2"
output = "eco_host_1_hop_3"
inputs.A = { cell = "host_1_hop_2" }

[[cell]]
name   = "host_2_hop_0"
kind   = "BUFx2"
output = "eco_host_2_hop_0"
inputs.A = { cell = "host_2" }

[[cell]]
name   = "host_2_hop_1"
kind   = "BUFx2"
output = "eco_host_2_hop_1"
inputs.A = { cell = "host_2_hop_0" }

[[cell]]
name   = "host_2_hop_2"
kind   = "BUFx2"
output = "eco_host_2_hop_2"
inputs.A = { cell = "host_2_hop_1" }

[[cell]]
name   = "host_2_hop_3"
kind   = "BUFx2"
output = "eco_host_2_hop_3"
inputs.A = { cell = "host_2_hop_2" }

# ----------------------------------------------------------------------------
# Capture beside the register logic
# ----------------------------------------------------------------------------
[[cell]]
name   = "keep_any"
kind   = "OAI21xp5"
output = "eco_keep_any"
inputs.A1 = { cell = "any_hop_3" }
inputs.A2 = { pin = "QN", of = 'u_router\.dec_error_q\[0\]_reg' }
inputs.B  = { cell = "host_2_hop_3" }

[[cell]]
name   = "keep_0"
kind   = "AO22x1"
output = "eco_keep_0"
inputs.A1 = { cell = "host_0_hop_3" }
inputs.A2 = { cell = "keep_any" }
inputs.B1 = { cell = "any_hop_3" }
inputs.B2 = { pin = "QN", of = 'u_router\.dec_error_q\[1\]_reg' }

[[cell]]
name   = "keep_1"
kind   = "AO22x1"
output = "eco_keep_1"
inputs.A1 = { cell = "host_1_hop_3" }
inputs.A2 = { cell = "keep_any" }
inputs.B1 = { cell = "any_hop_3" }
inputs.B2 = { pin = "QN", of = 'u_router\.dec_error_q\[2\]_reg' }

[[cell]]
name   = "keep_2"
kind   = "AO22x1"
output = "eco_keep_2"
inputs.A1 = { cell = "host_2_hop_3" }
inputs.A2 = { cell = "keep_any" }
inputs.B1 = { cell = "any_hop_3" }
inputs.B2 = { pin = "QN", of = 'u_router\.dec_error_q\[3\]_reg' }

[[cell]]
name   = "flag"
kind   = "SDFHx1"
near   = "register_logic"
inputs.D = { cell = "keep_any" }

[[cell]]
name   = "host_0_q"
kind   = "SDFHx1"
near   = "register_logic"
inputs.D = { cell = "keep_0" }

[[cell]]
name   = "host_1_q"
kind   = "SDFHx1"
near   = "register_logic"
inputs.D = { cell = "keep_1" }

[[cell]]
name   = "host_2_q"
kind   = "SDFHx1"
near   = "register_logic"
inputs.D = { cell = "keep_2" }

