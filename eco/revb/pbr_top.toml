# ============================================================================
# pbr_top.toml : rev B unbound flag from the top's spares
# ============================================================================

# DEC_ERROR[16] (flag) and [19:17] (host) of the router:
#   unbound[h] = dec_valid[h] & dec_ready[h] & dec_status[h] == UNBOUND
#   flag_next  = rst_n & (any | flag & !clear)
#   host_next  = rst_n & (load ? lowest : host)
#   load       = any & (!flag | clear)
#   clear      = local_launch & write & wdata[16]
# A read of DEC_ERROR ORs the fields into bits 19:16 of the response
# register, as the router does for bits 15:0. The status nets are tapped
# beside the router's DEC_ERROR logic, which already receives them, so every
# cell is placed near that logic. Each flop holds its value true on QN.

anchors = "near"

[near]
router = ['u_router\.dec_error_q\[\d+\]_reg']

# ----------------------------------------------------------------------------
# Signals
# ----------------------------------------------------------------------------
[signal.valid_0]
inputs   = { valid = 'g_decision\[0\]\.u_port\.main_valid_q_reg' }
function = "valid"

[signal.ready_0]
inputs   = { ready = { port = "dec_ready[0]" } }
function = "ready"

[signal.unbound_0]
inputs   = { status = 'dec_status\[1\]_reg' }
function = "status"

[signal.not_ecc_0]
inputs   = { status = 'dec_status\[0\]_reg' }
function = "not status"

[signal.valid_1]
inputs   = { valid = 'g_decision\[1\]\.u_port\.main_valid_q_reg' }
function = "valid"

[signal.ready_1]
inputs   = { ready = { port = "dec_ready[1]" } }
function = "ready"

[signal.unbound_1]
inputs   = { status = 'dec_status\[3\]_reg' }
function = "status"

[signal.not_ecc_1]
inputs   = { status = 'dec_status\[2\]_reg' }
function = "not status"

[signal.valid_2]
inputs   = { valid = 'g_decision\[2\]\.u_port\.main_valid_q_reg' }
function = "valid"

[signal.ready_2]
inputs   = { ready = { port = "dec_ready[2]" } }
function = "ready"

[signal.unbound_2]
inputs   = { status = 'dec_status\[5\]_reg' }
function = "status"

[signal.not_ecc_2]
inputs   = { status = 'dec_status\[4\]_reg' }
function = "not status"

[signal.valid_3]
inputs   = { valid = 'g_decision\[3\]\.u_port\.main_valid_q_reg' }
function = "valid"

[signal.ready_3]
inputs   = { ready = { port = "dec_ready[3]" } }
function = "ready"

[signal.unbound_3]
inputs   = { status = 'dec_status\[7\]_reg' }
function = "status"

[signal.not_ecc_3]
inputs   = { status = 'dec_status\[6\]_reg' }
function = "not status"

[signal.valid_4]
inputs   = { valid = 'g_decision\[4\]\.u_port\.main_valid_q_reg' }
function = "valid"

[signal.ready_4]
inputs   = { ready = { port = "dec_ready[4]" } }
function = "ready"

[signal.unbound_4]
inputs   = { status = 'dec_status\[9\]_reg' }
function = "status"

[signal.not_ecc_4]
inputs   = { status = 'dec_status\[8\]_reg' }
function = "not status"

[signal.valid_5]
inputs   = { valid = 'g_decision\[5\]\.u_port\.main_valid_q_reg' }
function = "valid"

[signal.ready_5]
inputs   = { ready = { port = "dec_ready[5]" } }
function = "ready"

[signal.unbound_5]
inputs   = { status = 'dec_status\[11\]_reg' }
function = "status"

[signal.not_ecc_5]
inputs   = { status = 'dec_status\[10\]_reg' }
function = "not status"

[signal.valid_6]
inputs   = { valid = 'g_decision\[6\]\.u_port\.main_valid_q_reg' }
function = "valid"

[signal.ready_6]
inputs   = { ready = { port = "dec_ready[6]" } }
function = "ready"

[signal.unbound_6]
inputs   = { status = 'dec_status\[13\]_reg' }
function = "status"

[signal.not_ecc_6]
inputs   = { status = 'dec_status\[12\]_reg' }
function = "not status"

[signal.valid_7]
inputs   = { valid = 'g_decision\[7\]\.u_port\.main_valid_q_reg' }
function = "valid"

[signal.ready_7]
inputs   = { ready = { port = "dec_ready[7]" } }
function = "ready"

[signal.unbound_7]
inputs   = { status = 'dec_status\[15\]_reg' }
function = "status"

[signal.not_ecc_7]
inputs   = { status = 'dec_status\[14\]_reg' }
function = "not status"

[signal.write]
inputs   = { launch = 'u_router\.cap_valid_q_reg', busy = 'u_router\.busy_q_reg', register = 'register_rst_n_reg', local = 'u_router\.cap_target_q\[5\]_reg', write = 'cfg_write_reg' }
function = "launch and not busy and register and local and write"

[signal.local]
inputs   = { launch = 'u_router\.cap_valid_q_reg', busy = 'u_router\.busy_q_reg', register = 'register_rst_n_reg', local = 'u_router\.cap_target_q\[5\]_reg' }
function = "launch and not busy and register and local"

[signal.wdata_16]
inputs   = { data = 'cfg_wdata\[16\]_reg' }
function = "data"

[signal.run]
inputs   = { reset = 'g_spine\[0\]\.u_spine\.rst_n_reg' }
function = "reset"

# ----------------------------------------------------------------------------
# Unbound transfers
# ----------------------------------------------------------------------------
# Hosts 4 to 7's valid, ready and status nets exist only at their ports on
# the die's right edge, so their event cells stand there (at_um, beside the
# nets' ends) and a spare buffer each drives the long wire to the encoder.
# Run R23 read them beside the router over 160 to 270 um branches and
# missed setup by 798 ps; R24 with these cells missed by 309 ps.
[[cell]]
name      = "taken_0_n"
kind      = "NAND2xp5"
inputs.A  = { signal = "valid_0" }
inputs.B  = { signal = "ready_0" }

[[cell]]
name      = "status_0_n"
kind      = "OAI21xp5"
inputs.A1 = { signal = "unbound_0" }
inputs.A2 = { signal = "unbound_0" }
inputs.B  = { signal = "not_ecc_0" }

[[cell]]
name      = "event_0"
kind      = "NOR2xp33"
inputs.A  = { cell = "taken_0_n" }
inputs.B  = { cell = "status_0_n" }

[[cell]]
name      = "taken_1_n"
kind      = "NAND2xp5"
inputs.A  = { signal = "valid_1" }
inputs.B  = { signal = "ready_1" }

[[cell]]
name      = "status_1_n"
kind      = "OAI21xp5"
inputs.A1 = { signal = "unbound_1" }
inputs.A2 = { signal = "unbound_1" }
inputs.B  = { signal = "not_ecc_1" }

[[cell]]
name      = "event_1"
kind      = "NOR2xp33"
inputs.A  = { cell = "taken_1_n" }
inputs.B  = { cell = "status_1_n" }

[[cell]]
name      = "taken_2_n"
kind      = "NAND2xp5"
inputs.A  = { signal = "valid_2" }
inputs.B  = { signal = "ready_2" }

[[cell]]
name      = "status_2_n"
kind      = "OAI21xp5"
inputs.A1 = { signal = "unbound_2" }
inputs.A2 = { signal = "unbound_2" }
inputs.B  = { signal = "not_ecc_2" }

[[cell]]
name      = "event_2"
kind      = "NOR2xp33"
inputs.A  = { cell = "taken_2_n" }
inputs.B  = { cell = "status_2_n" }

[[cell]]
name      = "taken_3_n"
kind      = "NAND2xp5"
inputs.A  = { signal = "valid_3" }
inputs.B  = { signal = "ready_3" }

[[cell]]
name      = "status_3_n"
kind      = "OAI21xp5"
inputs.A1 = { signal = "unbound_3" }
inputs.A2 = { signal = "unbound_3" }
inputs.B  = { signal = "not_ecc_3" }

[[cell]]
name      = "event_3"
kind      = "NOR2xp33"
inputs.A  = { cell = "taken_3_n" }
inputs.B  = { cell = "status_3_n" }

[[cell]]
name      = "taken_4_n"
at_um     = [358.0, 179.5]
kind      = "NAND2xp5"
inputs.A  = { signal = "valid_4" }
inputs.B  = { signal = "ready_4" }

[[cell]]
name      = "status_4_n"
at_um     = [358.0, 179.5]
kind      = "OAI21xp5"
inputs.A1 = { signal = "unbound_4" }
inputs.A2 = { signal = "unbound_4" }
inputs.B  = { signal = "not_ecc_4" }

[[cell]]
name      = "event_4"
at_um     = [358.0, 179.5]
kind      = "NOR2xp33"
inputs.A  = { cell = "taken_4_n" }
inputs.B  = { cell = "status_4_n" }

[[cell]]
name      = "event_4_far"
at_um     = [358.0, 179.5]
kind      = "BUFx2"
inputs.A  = { cell = "event_4" }

[[cell]]
name      = "taken_5_n"
at_um     = [358.0, 181.0]
kind      = "NAND2xp5"
inputs.A  = { signal = "valid_5" }
inputs.B  = { signal = "ready_5" }

[[cell]]
name      = "status_5_n"
at_um     = [358.0, 181.0]
kind      = "OAI21xp5"
inputs.A1 = { signal = "unbound_5" }
inputs.A2 = { signal = "unbound_5" }
inputs.B  = { signal = "not_ecc_5" }

[[cell]]
name      = "event_5"
at_um     = [358.0, 181.0]
kind      = "NOR2xp33"
inputs.A  = { cell = "taken_5_n" }
inputs.B  = { cell = "status_5_n" }

[[cell]]
name      = "event_5_far"
at_um     = [358.0, 181.0]
kind      = "BUFx2"
inputs.A  = { cell = "event_5" }

[[cell]]
name      = "taken_6_n"
at_um     = [358.0, 114.0]
kind      = "NAND2xp5"
inputs.A  = { signal = "valid_6" }
inputs.B  = { signal = "ready_6" }

[[cell]]
name      = "status_6_n"
at_um     = [358.0, 114.0]
kind      = "OAI21xp5"
inputs.A1 = { signal = "unbound_6" }
inputs.A2 = { signal = "unbound_6" }
inputs.B  = { signal = "not_ecc_6" }

[[cell]]
name      = "event_6"
at_um     = [358.0, 114.0]
kind      = "NOR2xp33"
inputs.A  = { cell = "taken_6_n" }
inputs.B  = { cell = "status_6_n" }

[[cell]]
name      = "event_6_far"
at_um     = [358.0, 114.0]
kind      = "BUFx2"
inputs.A  = { cell = "event_6" }

[[cell]]
name      = "taken_7_n"
at_um     = [358.0, 60.5]
kind      = "NAND2xp5"
inputs.A  = { signal = "valid_7" }
inputs.B  = { signal = "ready_7" }

[[cell]]
name      = "status_7_n"
at_um     = [358.0, 60.5]
kind      = "OAI21xp5"
inputs.A1 = { signal = "unbound_7" }
inputs.A2 = { signal = "unbound_7" }
inputs.B  = { signal = "not_ecc_7" }

[[cell]]
name      = "event_7"
at_um     = [358.0, 60.5]
kind      = "NOR2xp33"
inputs.A  = { cell = "taken_7_n" }
inputs.B  = { cell = "status_7_n" }

[[cell]]
name      = "event_7_far"
at_um     = [358.0, 60.5]
kind      = "BUFx2"
inputs.A  = { cell = "event_7" }

# ----------------------------------------------------------------------------
# Lowest host
# ----------------------------------------------------------------------------
[[cell]]
name      = "pair_0_n"
kind      = "AOI21xp5"
inputs.A1 = { cell = "event_0" }
inputs.A2 = { cell = "event_0" }
inputs.B  = { cell = "event_1" }

[[cell]]
name      = "pair_1_n"
kind      = "AOI21xp5"
inputs.A1 = { cell = "event_2" }
inputs.A2 = { cell = "event_2" }
inputs.B  = { cell = "event_3" }

[[cell]]
name      = "pair_2_n"
kind      = "AOI21xp5"
inputs.A1 = { cell = "event_4_far" }
inputs.A2 = { cell = "event_4_far" }
inputs.B  = { cell = "event_5_far" }

[[cell]]
name      = "pair_3_n"
kind      = "AOI21xp5"
inputs.A1 = { cell = "event_6_far" }
inputs.A2 = { cell = "event_6_far" }
inputs.B  = { cell = "event_7_far" }

[[cell]]
name      = "low_half"
kind      = "NAND2xp5"
inputs.A  = { cell = "pair_0_n" }
inputs.B  = { cell = "pair_1_n" }

[[cell]]
name      = "high_half"
kind      = "NAND2xp5"
inputs.A  = { cell = "pair_2_n" }
inputs.B  = { cell = "pair_3_n" }

[[cell]]
name      = "none"
kind      = "NOR2xp33"
inputs.A  = { cell = "low_half" }
inputs.B  = { cell = "high_half" }

[[cell]]
name      = "lowest_2"
kind      = "INVx1"
inputs.A  = { cell = "low_half" }

[[cell]]
name      = "lowest_1"
kind      = "AO22x1"
inputs.A1 = { cell = "low_half" }
inputs.A2 = { cell = "pair_0_n" }
inputs.B1 = { cell = "lowest_2" }
inputs.B2 = { cell = "pair_2_n" }

[[cell]]
name      = "pair_0"
kind      = "INVx1"
inputs.A  = { cell = "pair_0_n" }

[[cell]]
name      = "pair_2"
kind      = "INVx1"
inputs.A  = { cell = "pair_2_n" }

[[cell]]
name      = "even_low_n"
kind      = "AO22x1"
inputs.A1 = { cell = "pair_0" }
inputs.A2 = { cell = "event_0" }
inputs.B1 = { cell = "pair_0_n" }
inputs.B2 = { cell = "event_2" }

[[cell]]
name      = "even_high_n"
kind      = "AO22x1"
inputs.A1 = { cell = "pair_2" }
inputs.A2 = { cell = "event_4_far" }
inputs.B1 = { cell = "pair_2_n" }
inputs.B2 = { cell = "event_6_far" }

[[cell]]
name      = "lowest_0_n"
kind      = "AO22x1"
inputs.A1 = { cell = "low_half" }
inputs.A2 = { cell = "even_low_n" }
inputs.B1 = { cell = "lowest_2" }
inputs.B2 = { cell = "even_high_n" }

[[cell]]
name      = "lowest_0"
kind      = "INVx1"
inputs.A  = { cell = "lowest_0_n" }

# ----------------------------------------------------------------------------
# Buffered taps
# ----------------------------------------------------------------------------
# The reset and the local-access term each reach four patch cells that lie
# 20 to 50 um apart. Each goes through one spare buffer, so that its net
# gains one branch and not four: run R21 put four branches on each, three
# of the local term's within 0.6 um of its driver, and the router's repair
# moved that driver's V1 to the pin's end (an M1 change) in R21 and cut the
# kept wire in R22.
[[cell]]
name      = "run"
kind      = "BUFx2"
inputs.A  = { signal = "run" }

[[cell]]
name      = "local"
kind      = "BUFx2"
inputs.A  = { signal = "local" }

# ----------------------------------------------------------------------------
# Flag
# ----------------------------------------------------------------------------
[[cell]]
name      = "clear_n"
kind      = "NAND2xp5"
inputs.A  = { signal = "write" }
inputs.B  = { signal = "wdata_16" }

[[cell]]
name      = "stays_n"
kind      = "NAND2xp5"
inputs.A  = { cell = "flag" }
inputs.B  = { cell = "clear_n" }

[[cell]]
name      = "flag_set"
kind      = "NAND2xp5"
inputs.A  = { cell = "none" }
inputs.B  = { cell = "stays_n" }

[[cell]]
name      = "flag_next_n"
kind      = "NAND2xp5"
inputs.A  = { cell = "run" }
inputs.B  = { cell = "flag_set" }

[[cell]]
name      = "flag"
kind      = "SDFHx1"
near      = "router"
inputs.D  = { cell = "flag_next_n" }

# ----------------------------------------------------------------------------
# Host
# ----------------------------------------------------------------------------
[[cell]]
name      = "load_n"
kind      = "OAI21xp5"
inputs.A1 = { cell = "low_half" }
inputs.A2 = { cell = "high_half" }
inputs.B  = { cell = "stays_n" }

[[cell]]
name      = "load"
kind      = "INVx1"
inputs.A  = { cell = "load_n" }

[[cell]]
name      = "host_0_hold"
kind      = "AO22x1"
inputs.A1 = { cell = "load_n" }
inputs.A2 = { cell = "host_0" }
inputs.B1 = { cell = "load" }
inputs.B2 = { cell = "lowest_0" }

[[cell]]
name      = "host_0_next_n"
kind      = "NAND2xp5"
inputs.A  = { cell = "run" }
inputs.B  = { cell = "host_0_hold" }

[[cell]]
name      = "host_0"
kind      = "SDFHx1"
near      = "router"
inputs.D  = { cell = "host_0_next_n" }

[[cell]]
name      = "host_1_hold"
kind      = "AO22x1"
inputs.A1 = { cell = "load_n" }
inputs.A2 = { cell = "host_1" }
inputs.B1 = { cell = "load" }
inputs.B2 = { cell = "lowest_1" }

[[cell]]
name      = "host_1_next_n"
kind      = "NAND2xp5"
inputs.A  = { cell = "run" }
inputs.B  = { cell = "host_1_hold" }

[[cell]]
name      = "host_1"
kind      = "SDFHx1"
near      = "router"
inputs.D  = { cell = "host_1_next_n" }

[[cell]]
name      = "host_2_hold"
kind      = "AO22x1"
inputs.A1 = { cell = "load_n" }
inputs.A2 = { cell = "host_2" }
inputs.B1 = { cell = "load" }
inputs.B2 = { cell = "lowest_2" }

[[cell]]
name      = "host_2_next_n"
kind      = "NAND2xp5"
inputs.A  = { cell = "run" }
inputs.B  = { cell = "host_2_hold" }

[[cell]]
name      = "host_2"
kind      = "SDFHx1"
near      = "router"
inputs.D  = { cell = "host_2_next_n" }

# ----------------------------------------------------------------------------
# Read data
# ----------------------------------------------------------------------------
[[cell]]
name      = "read_16"
kind      = "AO22x1"
drives    = ['access_rdata\[16\]_reg/D']
inputs.A1 = { cell = "flag" }
inputs.A2 = { cell = "local" }
inputs.B1 = { net_of = 'access_rdata\[16\]_reg/D' }
inputs.B2 = { net_of = 'access_rdata\[16\]_reg/D' }

[[cell]]
name      = "read_17"
kind      = "AO22x1"
drives    = ['access_rdata\[17\]_reg/D']
inputs.A1 = { cell = "host_0" }
inputs.A2 = { cell = "local" }
inputs.B1 = { net_of = 'access_rdata\[17\]_reg/D' }
inputs.B2 = { net_of = 'access_rdata\[17\]_reg/D' }

[[cell]]
name      = "read_18"
kind      = "AO22x1"
drives    = ['access_rdata\[18\]_reg/D']
inputs.A1 = { cell = "host_1" }
inputs.A2 = { cell = "local" }
inputs.B1 = { net_of = 'access_rdata\[18\]_reg/D' }
inputs.B2 = { net_of = 'access_rdata\[18\]_reg/D' }

[[cell]]
name      = "read_19"
kind      = "AO22x1"
drives    = ['access_rdata\[19\]_reg/D']
inputs.A1 = { cell = "host_2" }
inputs.A2 = { cell = "local" }
inputs.B1 = { net_of = 'access_rdata\[19\]_reg/D' }
inputs.B2 = { net_of = 'access_rdata\[19\]_reg/D' }
