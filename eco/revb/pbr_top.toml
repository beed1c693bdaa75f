# ============================================================================
# pbr_top.toml : rev B unbound flag from the top's spares
# ============================================================================

# DEC_ERROR[16] (flag) and [19:17] (host) of the router:
#   event[h]  = dec_valid[h] & dec_ready[h] & dec_status[h] == UNBOUND, registered
#   load      = open & any(event)
#   seen      = kept | load
#   host      = load ? lowest(event) : host_q
#   open_next = rst_n & (!seen | clear)
#   kept_next = rst_n & seen & !clear
#   host_next = rst_n & host
#   clear     = local_launch & write & wdata[16]
# A read of DEC_ERROR ORs seen and host into bits 19:16 of the response
# register, as the router does for bits 15:0. Each event register stands
# beside its host's ready net, so dec_ready passes one gate and three delay
# buffers to a register; run R24, with the encoder between the pins and
# the host register, missed setup by 309 ps. Each flop holds its value
# true on QN, but kept_n, which holds kept inverted.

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

# The net after the port's hold buffer, which the port's own loads take;
# run R25 read it before that buffer and missed hold by 28 ps.
[signal.ready_5]
inputs        = { ready = { port = "dec_ready[5]" } }
function      = "ready"
driver_master = 'HB.*'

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
# Each host's cells stand beside its ready net's loads (at_um): hosts 0 to
# 3's beside their decision port registers, hosts 4 to 7's at the east
# edge. Three spare buffers delay each event register's input for hold:
# the port registers' clocks come from gated branches up to 55 ps earlier
# than the spare flops', R25 missed hold by up to 28 ps with none, and R35
# by 2.2 ps with two, at host 7, whose spare flop hangs on a leaf 49 ps
# later than the register that its input delay is referred to.
# Host 0's ready net already carries rev A's worst path, from dec_ready[0]
# to its port's clock gate (+6.0 ps), and R26's tap on it took that path
# to -3.3 ps. Host 0 therefore reads ready through the inverter that rev A
# already hangs on that net.
[[cell]]
name      = "unbound_0_only"
at_um     = [202.0, 125.0]
kind      = "NOR2xp33"
inputs.A  = { signal = "unbound_0", inverted = true }
inputs.B  = { signal = "not_ecc_0", inverted = true }

[[cell]]
name      = "offer_0_n"
at_um     = [202.0, 125.0]
kind      = "NAND2xp5"
inputs.A  = { signal = "valid_0" }
inputs.B  = { cell = "unbound_0_only" }

[[cell]]
name      = "event_0_next_n"
at_um     = [202.0, 125.0]
kind      = "AO22x1"
inputs.A1 = { signal = "ready_0", inverted = true }
inputs.A2 = { signal = "ready_0", inverted = true }
inputs.B1 = { cell = "offer_0_n" }
inputs.B2 = { cell = "offer_0_n" }

[[cell]]
name      = "event_0_delay"
at_um     = [202.0, 125.0]
kind      = "BUFx2"
inputs.A  = { cell = "event_0_next_n" }

[[cell]]
name      = "event_0_hold"
at_um     = [202.0, 125.0]
kind      = "BUFx2"
inputs.A  = { cell = "event_0_delay" }

[[cell]]
name      = "event_0_late"
at_um     = [202.0, 125.0]
kind      = "BUFx2"
inputs.A  = { cell = "event_0_hold" }

[[cell]]
name      = "event_0"
at_um     = [202.0, 125.0]
kind      = "SDFHx1"
inputs.D  = { cell = "event_0_late" }

[[cell]]
name      = "status_1_n"
at_um     = [207.0, 132.0]
kind      = "OAI21xp5"
inputs.A1 = { signal = "unbound_1" }
inputs.A2 = { signal = "unbound_1" }
inputs.B  = { signal = "not_ecc_1" }

[[cell]]
name      = "offer_1"
at_um     = [207.0, 132.0]
kind      = "NOR2xp33"
inputs.A  = { cell = "status_1_n" }
inputs.B  = { signal = "valid_1", inverted = true }

[[cell]]
name      = "event_1_next_n"
at_um     = [207.0, 132.0]
kind      = "NAND2xp5"
inputs.A  = { signal = "ready_1" }
inputs.B  = { cell = "offer_1" }

[[cell]]
name      = "event_1_delay"
at_um     = [207.0, 132.0]
kind      = "BUFx2"
inputs.A  = { cell = "event_1_next_n" }

[[cell]]
name      = "event_1_hold"
at_um     = [207.0, 132.0]
kind      = "BUFx2"
inputs.A  = { cell = "event_1_delay" }

[[cell]]
name      = "event_1_late"
at_um     = [207.0, 132.0]
kind      = "BUFx2"
inputs.A  = { cell = "event_1_hold" }

[[cell]]
name      = "event_1"
at_um     = [207.0, 132.0]
kind      = "SDFHx1"
inputs.D  = { cell = "event_1_late" }

[[cell]]
name      = "status_2_n"
at_um     = [245.0, 124.0]
kind      = "OAI21xp5"
inputs.A1 = { signal = "unbound_2" }
inputs.A2 = { signal = "unbound_2" }
inputs.B  = { signal = "not_ecc_2" }

[[cell]]
name      = "offer_2"
at_um     = [245.0, 124.0]
kind      = "NOR2xp33"
inputs.A  = { cell = "status_2_n" }
inputs.B  = { signal = "valid_2", inverted = true }

[[cell]]
name      = "event_2_next_n"
at_um     = [245.0, 124.0]
kind      = "NAND2xp5"
inputs.A  = { signal = "ready_2" }
inputs.B  = { cell = "offer_2" }

[[cell]]
name      = "event_2_delay"
at_um     = [245.0, 124.0]
kind      = "BUFx2"
inputs.A  = { cell = "event_2_next_n" }

[[cell]]
name      = "event_2_hold"
at_um     = [245.0, 124.0]
kind      = "BUFx2"
inputs.A  = { cell = "event_2_delay" }

[[cell]]
name      = "event_2_late"
at_um     = [245.0, 124.0]
kind      = "BUFx2"
inputs.A  = { cell = "event_2_hold" }

[[cell]]
name      = "event_2"
at_um     = [245.0, 124.0]
kind      = "SDFHx1"
inputs.D  = { cell = "event_2_late" }

[[cell]]
name      = "status_3_n"
at_um     = [200.0, 127.0]
kind      = "OAI21xp5"
inputs.A1 = { signal = "unbound_3" }
inputs.A2 = { signal = "unbound_3" }
inputs.B  = { signal = "not_ecc_3" }

[[cell]]
name      = "offer_3"
at_um     = [200.0, 127.0]
kind      = "NOR2xp33"
inputs.A  = { cell = "status_3_n" }
inputs.B  = { signal = "valid_3", inverted = true }

[[cell]]
name      = "event_3_next_n"
at_um     = [200.0, 127.0]
kind      = "NAND2xp5"
inputs.A  = { signal = "ready_3" }
inputs.B  = { cell = "offer_3" }

[[cell]]
name      = "event_3_delay"
at_um     = [200.0, 127.0]
kind      = "BUFx2"
inputs.A  = { cell = "event_3_next_n" }

[[cell]]
name      = "event_3_hold"
at_um     = [200.0, 127.0]
kind      = "BUFx2"
inputs.A  = { cell = "event_3_delay" }

[[cell]]
name      = "event_3_late"
at_um     = [200.0, 127.0]
kind      = "BUFx2"
inputs.A  = { cell = "event_3_hold" }

[[cell]]
name      = "event_3"
at_um     = [200.0, 127.0]
kind      = "SDFHx1"
inputs.D  = { cell = "event_3_late" }

[[cell]]
name      = "status_4_n"
at_um     = [361.0, 166.0]
kind      = "OAI21xp5"
inputs.A1 = { signal = "unbound_4" }
inputs.A2 = { signal = "unbound_4" }
inputs.B  = { signal = "not_ecc_4" }

[[cell]]
name      = "offer_4"
at_um     = [361.0, 166.0]
kind      = "NOR2xp33"
inputs.A  = { cell = "status_4_n" }
inputs.B  = { signal = "valid_4", inverted = true }

[[cell]]
name      = "event_4_next_n"
at_um     = [361.0, 166.0]
kind      = "NAND2xp5"
inputs.A  = { signal = "ready_4" }
inputs.B  = { cell = "offer_4" }

[[cell]]
name      = "event_4_delay"
at_um     = [361.0, 166.0]
kind      = "BUFx2"
inputs.A  = { cell = "event_4_next_n" }

[[cell]]
name      = "event_4_hold"
at_um     = [361.0, 149.0]
kind      = "BUFx2"
inputs.A  = { cell = "event_4_delay" }

[[cell]]
name      = "event_4_late"
at_um     = [361.0, 166.0]
kind      = "BUFx2"
inputs.A  = { cell = "event_4_hold" }

[[cell]]
name      = "event_4"
at_um     = [361.0, 166.0]
kind      = "SDFHx1"
inputs.D  = { cell = "event_4_late" }

[[cell]]
name      = "status_5_n"
at_um     = [361.0, 183.0]
kind      = "OAI21xp5"
inputs.A1 = { signal = "unbound_5" }
inputs.A2 = { signal = "unbound_5" }
inputs.B  = { signal = "not_ecc_5" }

[[cell]]
name      = "offer_5"
at_um     = [361.0, 183.0]
kind      = "NOR2xp33"
inputs.A  = { cell = "status_5_n" }
inputs.B  = { signal = "valid_5", inverted = true }

[[cell]]
name      = "event_5_next_n"
at_um     = [361.0, 183.0]
kind      = "NAND2xp5"
inputs.A  = { signal = "ready_5" }
inputs.B  = { cell = "offer_5" }

[[cell]]
name      = "event_5_delay"
at_um     = [361.0, 183.0]
kind      = "BUFx2"
inputs.A  = { cell = "event_5_next_n" }

[[cell]]
name      = "event_5_hold"
at_um     = [361.0, 200.0]
kind      = "BUFx2"
inputs.A  = { cell = "event_5_delay" }

[[cell]]
name      = "event_5_late"
at_um     = [361.0, 183.0]
kind      = "BUFx2"
inputs.A  = { cell = "event_5_hold" }

[[cell]]
name      = "event_5"
at_um     = [361.0, 183.0]
kind      = "SDFHx1"
inputs.D  = { cell = "event_5_late" }

[[cell]]
name      = "status_6_n"
at_um     = [361.0, 114.0]
kind      = "OAI21xp5"
inputs.A1 = { signal = "unbound_6" }
inputs.A2 = { signal = "unbound_6" }
inputs.B  = { signal = "not_ecc_6" }

[[cell]]
name      = "offer_6"
at_um     = [361.0, 114.0]
kind      = "NOR2xp33"
inputs.A  = { cell = "status_6_n" }
inputs.B  = { signal = "valid_6", inverted = true }

[[cell]]
name      = "event_6_next_n"
at_um     = [361.0, 114.0]
kind      = "NAND2xp5"
inputs.A  = { signal = "ready_6" }
inputs.B  = { cell = "offer_6" }

[[cell]]
name      = "event_6_delay"
at_um     = [361.0, 114.0]
kind      = "BUFx2"
inputs.A  = { cell = "event_6_next_n" }

[[cell]]
name      = "event_6_hold"
at_um     = [361.0, 97.0]
kind      = "BUFx2"
inputs.A  = { cell = "event_6_delay" }

[[cell]]
name      = "event_6_late"
at_um     = [361.0, 114.0]
kind      = "BUFx2"
inputs.A  = { cell = "event_6_hold" }

[[cell]]
name      = "event_6"
at_um     = [361.0, 114.0]
kind      = "SDFHx1"
inputs.D  = { cell = "event_6_late" }

[[cell]]
name      = "status_7_n"
at_um     = [361.0, 62.0]
kind      = "OAI21xp5"
inputs.A1 = { signal = "unbound_7" }
inputs.A2 = { signal = "unbound_7" }
inputs.B  = { signal = "not_ecc_7" }

[[cell]]
name      = "offer_7"
at_um     = [361.0, 62.0]
kind      = "NOR2xp33"
inputs.A  = { cell = "status_7_n" }
inputs.B  = { signal = "valid_7", inverted = true }

[[cell]]
name      = "event_7_next_n"
at_um     = [361.0, 62.0]
kind      = "NAND2xp5"
inputs.A  = { signal = "ready_7" }
inputs.B  = { cell = "offer_7" }

[[cell]]
name      = "event_7_delay"
at_um     = [361.0, 62.0]
kind      = "BUFx2"
inputs.A  = { cell = "event_7_next_n" }

[[cell]]
name      = "event_7_hold"
at_um     = [361.0, 80.0]
kind      = "BUFx2"
inputs.A  = { cell = "event_7_delay" }

[[cell]]
name      = "event_7_late"
at_um     = [361.0, 62.0]
kind      = "BUFx2"
inputs.A  = { cell = "event_7_hold" }

[[cell]]
name      = "event_7"
at_um     = [361.0, 62.0]
kind      = "SDFHx1"
inputs.D  = { cell = "event_7_late" }

# ----------------------------------------------------------------------------
# Lowest host
# ----------------------------------------------------------------------------
# Hosts 4 to 7's half is formed at the east edge beside their event
# registers, and three spare buffers drive its results (any, bit 1 and bit
# 0) across to the router's side, where hosts 0 to 3's half is formed. In
# R25 the whole encoder stood between the two, its weakest gates drove the
# 100 um wires with 0.25 ns slews, and the read of the host field missed
# setup by 126 ps.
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
at_um     = [361.0, 175.0]
kind      = "AOI21xp5"
inputs.A1 = { cell = "event_4" }
inputs.A2 = { cell = "event_4" }
inputs.B  = { cell = "event_5" }

[[cell]]
name      = "pair_3_n"
at_um     = [361.0, 88.0]
kind      = "AOI21xp5"
inputs.A1 = { cell = "event_6" }
inputs.A2 = { cell = "event_6" }
inputs.B  = { cell = "event_7" }

[[cell]]
name      = "low_half"
kind      = "NAND2xp5"
inputs.A  = { cell = "pair_0_n" }
inputs.B  = { cell = "pair_1_n" }

[[cell]]
name      = "high_half"
at_um     = [357.5, 131.0]
kind      = "NAND2xp5"
inputs.A  = { cell = "pair_2_n" }
inputs.B  = { cell = "pair_3_n" }

[[cell]]
name      = "lowest_2"
kind      = "INVx1"
inputs.A  = { cell = "low_half" }

[[cell]]
name      = "pair_0"
kind      = "INVx1"
inputs.A  = { cell = "pair_0_n" }

[[cell]]
name      = "pair_2"
at_um     = [361.0, 175.0]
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
at_um     = [361.0, 149.0]
kind      = "AO22x1"
inputs.A1 = { cell = "pair_2" }
inputs.A2 = { cell = "event_4" }
inputs.B1 = { cell = "pair_2_n" }
inputs.B2 = { cell = "event_6" }

[[cell]]
name      = "high_far"
at_um     = [340.0, 131.5]
kind      = "BUFx2"
inputs.A  = { cell = "high_half" }

[[cell]]
name      = "pair_2_far"
at_um     = [340.0, 144.0]
kind      = "BUFx2"
inputs.A  = { cell = "pair_2_n" }

[[cell]]
name      = "even_high_far"
at_um     = [340.0, 119.0]
kind      = "BUFx2"
inputs.A  = { cell = "even_high_n" }

[[cell]]
name      = "lowest_1"
kind      = "AO22x1"
inputs.A1 = { cell = "low_half" }
inputs.A2 = { cell = "pair_0_n" }
inputs.B1 = { cell = "lowest_2" }
inputs.B2 = { cell = "pair_2_far" }

[[cell]]
name      = "lowest_0_n"
kind      = "AO22x1"
inputs.A1 = { cell = "low_half" }
inputs.A2 = { cell = "even_low_n" }
inputs.B1 = { cell = "lowest_2" }
inputs.B2 = { cell = "even_high_far" }

[[cell]]
name      = "lowest_0"
kind      = "INVx1"
inputs.A  = { cell = "lowest_0_n" }

# ----------------------------------------------------------------------------
# Buffered taps
# ----------------------------------------------------------------------------
# The reset and the local-access term each reach four or five patch cells.
# Each goes through one spare buffer, so that its net gains one branch and
# not several: run R21 put four branches on each, three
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
name      = "load_n"
kind      = "OAI21xp5"
inputs.A1 = { cell = "low_half" }
inputs.A2 = { cell = "high_far" }
inputs.B  = { cell = "open" }

[[cell]]
name      = "load"
kind      = "INVx1"
inputs.A  = { cell = "load_n" }

[[cell]]
name      = "seen"
kind      = "NAND2xp5"
inputs.A  = { cell = "kept_n" }
inputs.B  = { cell = "load_n" }

[[cell]]
name      = "clear_n"
kind      = "NAND2xp5"
inputs.A  = { signal = "write" }
inputs.B  = { signal = "wdata_16" }

[[cell]]
name      = "stays_n"
kind      = "NAND2xp5"
inputs.A  = { cell = "seen" }
inputs.B  = { cell = "clear_n" }

[[cell]]
name      = "stop"
kind      = "INVx1"
inputs.A  = { cell = "run" }

[[cell]]
name      = "kept_next"
kind      = "NOR2xp33"
inputs.A  = { cell = "stop" }
inputs.B  = { cell = "stays_n" }

[[cell]]
name      = "kept_n"
kind      = "SDFHx1"
near      = "router"
inputs.D  = { cell = "kept_next" }

[[cell]]
name      = "open_next_n"
kind      = "NAND2xp5"
inputs.A  = { cell = "run" }
inputs.B  = { cell = "stays_n" }

[[cell]]
name      = "open"
kind      = "SDFHx1"
near      = "router"
inputs.D  = { cell = "open_next_n" }

# ----------------------------------------------------------------------------
# Host
# ----------------------------------------------------------------------------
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
inputs.A1 = { cell = "seen" }
inputs.A2 = { cell = "local" }
inputs.B1 = { net_of = 'access_rdata\[16\]_reg/D' }
inputs.B2 = { net_of = 'access_rdata\[16\]_reg/D' }

[[cell]]
name      = "read_17"
kind      = "AO22x1"
drives    = ['access_rdata\[17\]_reg/D']
inputs.A1 = { cell = "host_0_hold" }
inputs.A2 = { cell = "local" }
inputs.B1 = { net_of = 'access_rdata\[17\]_reg/D' }
inputs.B2 = { net_of = 'access_rdata\[17\]_reg/D' }

[[cell]]
name      = "read_18"
kind      = "AO22x1"
drives    = ['access_rdata\[18\]_reg/D']
inputs.A1 = { cell = "host_1_hold" }
inputs.A2 = { cell = "local" }
inputs.B1 = { net_of = 'access_rdata\[18\]_reg/D' }
inputs.B2 = { net_of = 'access_rdata\[18\]_reg/D' }

[[cell]]
name      = "read_19"
kind      = "AO22x1"
drives    = ['access_rdata\[19\]_reg/D']
inputs.A1 = { cell = "host_2_hold" }
inputs.A2 = { cell = "local" }
inputs.B1 = { net_of = 'access_rdata\[19\]_reg/D' }
inputs.B2 = { net_of = 'access_rdata\[19\]_reg/D' }
