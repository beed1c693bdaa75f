# ============================================================================
# pbr_slice.toml : rev B grant term from the slice's spares
# ============================================================================

# Each port gets a yield flag, and the grant logic reads a slot owner in
# place of the alternation register:
#   yield_next[p] = rst_n & !commit_now & (yield[p] | set[p])
#   set[p]        = stage6_valid & stage6_hit & stage6_held & (stage6_port == p)
#                   & (stage6_bank == active_bank)
#   slot_owner    = turn ? !take_0 : take_1
#   take_0        = yield[1] & !blocked[0] & credit_ok[0] & head_valid[0]
#   take_1        = yield[0] & !blocked[1] & credit_ok[1] & head_valid[1]
# Port 0's flop holds the flag inverted and port 1's holds it true, since a
# spare scan flop has only QN. Every load of the alternation register moves
# to the slot owner except its own toggle and the poll compare. With the
# eligibility terms read under the slot owner, the grant equals that of
# rev B's RTL (owner = turn ^ yielding[turn]) in every state.

[near]
grant = ['turn_reg', 'blocked\[[01]\]_reg', 'credit_ok\[[01]\]_reg', 'stage6_port_reg']

# ----------------------------------------------------------------------------
# Signals
# ----------------------------------------------------------------------------
[signal.turn_n]
inputs   = { turn = 'turn_reg' }
function = "not turn"
direct   = true

[signal.blocked_0_n]
inputs   = { blocked = 'blocked\[0\]_reg' }
function = "not blocked"

[signal.blocked_1]
inputs   = { blocked = 'blocked\[1\]_reg' }
function = "blocked"

[signal.credit_0_n]
inputs   = { credit = 'credit_ok\[0\]_reg' }
function = "not credit"

[signal.credit_1]
inputs   = { credit = 'credit_ok\[1\]_reg' }
function = "credit"

[signal.head_0_n]
inputs   = { read = 'g_request\[0\]\.u_request_queue\.read_pointer\[(\d)\]_reg', write = 'g_request\[0\]\.u_request_queue\.write_pointer\[(\d)\]_reg' }
function = "read == write"

[signal.head_1]
inputs   = { read = 'g_request\[1\]\.u_request_queue\.read_pointer\[(\d)\]_reg', write = 'g_request\[1\]\.u_request_queue\.write_pointer\[(\d)\]_reg' }
function = "read != write"

[signal.valid_6_n]
inputs   = { valid = 'stage6_valid_reg' }
function = "not valid"

[signal.hit_6_n]
inputs   = { hit = 'stage6_hit_reg' }
function = "not hit"

[signal.held_6_n]
inputs   = { held = 'stage6_held_reg' }
function = "not held"

[signal.bank_stale]
inputs   = { bank = 'stage6_bank_reg', active = 'active_bank_reg' }
function = "bank != active"

[signal.port_6]
inputs   = { port = 'stage6_port_reg' }
function = "port"

[signal.port_6_n]
inputs   = { port = 'stage6_port_reg' }
function = "not port"

[signal.commit]
inputs   = { commit = 'commit_now_reg' }
function = "commit"

[signal.commit_n]
inputs   = { commit = 'commit_now_reg' }
function = "not commit"

[signal.reset_n]
inputs   = { reset = { port = "rst_n" } }
function = "reset"

[signal.reset]
inputs   = { reset = { port = "rst_n" } }
function = "not reset"

# ----------------------------------------------------------------------------
# Slot owner's last gates, chosen first
# ----------------------------------------------------------------------------
# The head-valid terms arrive last (a pointer compare), so each enters the
# owner one gate before its output, and the rest of each take term is
# formed from registers. These three cells take the spares of the cluster
# beside the owner's loads and the pointer compare (OA211 and OA21 cells
# near (19.5, 32) um): run R20 took port 0's head through three spares, the
# owner 12 um from its loads, and missed setup at the slow corner by 38 ps.
# The spares are picked in the patch's order, so these come before the rest.
[[cell]]
name      = "slot_owner_n"
at_um     = [20.44, 32.27]
kind      = "AO22x1"
inputs.A1 = { cell = "grab_0" }
inputs.A2 = { cell = "head_0" }
inputs.B1 = { signal = "turn_n" }
inputs.B2 = { cell = "take_1_n" }

[[cell]]
name      = "head_0"
at_um     = [19.74, 32.00]
kind      = "INVx1"
inputs.A  = { signal = "head_0_n" }

[[cell]]
name      = "take_1_n"
at_um     = [19.87, 32.53]
kind      = "NAND2xp5"
inputs.A  = { cell = "grab_1" }
inputs.B  = { signal = "head_1" }

# ----------------------------------------------------------------------------
# Shared terms
# ----------------------------------------------------------------------------
[[cell]]
name      = "checked"
kind      = "NOR2xp33"
inputs.A  = { signal = "valid_6_n" }
inputs.B  = { signal = "hit_6_n" }

[[cell]]
name      = "held_now"
kind      = "NOR2xp33"
inputs.A  = { signal = "held_6_n" }
inputs.B  = { signal = "bank_stale" }

[[cell]]
name      = "held_fail_n"
kind      = "NAND2xp5"
inputs.A  = { cell = "checked" }
inputs.B  = { cell = "held_now" }

[[cell]]
name      = "held_fail"
kind      = "INVx1"
inputs.A  = { cell = "held_fail_n" }

[[cell]]
name      = "run"
kind      = "AOI21xp5"
inputs.A1 = { signal = "reset" }
inputs.A2 = { signal = "reset" }
inputs.B  = { signal = "commit" }

[[cell]]
name      = "stop"
kind      = "NAND2xp5"
inputs.A  = { signal = "reset_n" }
inputs.B  = { signal = "commit_n" }

# ----------------------------------------------------------------------------
# Yield flag of port 0, held inverted
# ----------------------------------------------------------------------------
[[cell]]
name      = "set_0_n"
kind      = "OAI21xp5"
inputs.A1 = { signal = "port_6_n" }
inputs.A2 = { signal = "port_6_n" }
inputs.B  = { cell = "held_fail" }

[[cell]]
name      = "next_0"
kind      = "AOI21xp5"
inputs.A1 = { cell = "yield_0_n" }
inputs.A2 = { cell = "set_0_n" }
inputs.B  = { cell = "stop" }

[[cell]]
name      = "yield_0_n"
kind      = "SDFHx1"
near      = "grant"
inputs.D  = { cell = "next_0" }

# ----------------------------------------------------------------------------
# Yield flag of port 1, held true
# ----------------------------------------------------------------------------
[[cell]]
name      = "keep_1"
kind      = "AO22x1"
inputs.A1 = { cell = "yield_1" }
inputs.A2 = { cell = "yield_1" }
inputs.B1 = { cell = "held_fail" }
inputs.B2 = { signal = "port_6" }

[[cell]]
name      = "next_1_n"
kind      = "NAND2xp5"
inputs.A  = { cell = "run" }
inputs.B  = { cell = "keep_1" }

[[cell]]
name      = "yield_1"
kind      = "SDFHx1"
near      = "grant"
inputs.D  = { cell = "next_1_n" }

# ----------------------------------------------------------------------------
# Slot owner
# ----------------------------------------------------------------------------
# The rest of the take terms, from registers.
[[cell]]
name      = "waits_0_n"
kind      = "NAND2xp5"
inputs.A  = { cell = "yield_1" }
inputs.B  = { signal = "blocked_0_n" }

[[cell]]
name      = "lacks_0"
kind      = "AO22x1"
inputs.A1 = { signal = "turn_n" }
inputs.A2 = { signal = "turn_n" }
inputs.B1 = { signal = "credit_0_n" }
inputs.B2 = { signal = "credit_0_n" }

# turn & yield[1] & !blocked[0] & credit_ok[0]
[[cell]]
name      = "grab_0"
kind      = "NOR2xp33"
inputs.A  = { cell = "waits_0_n" }
inputs.B  = { cell = "lacks_0" }

# blocked[1] | !credit_ok[1]
[[cell]]
name      = "lacks_1"
kind      = "OAI21xp5"
inputs.A1 = { signal = "blocked_1", inverted = true }
inputs.A2 = { signal = "blocked_1", inverted = true }
inputs.B  = { signal = "credit_1" }

# yield[0] & !blocked[1] & credit_ok[1]
[[cell]]
name      = "grab_1"
kind      = "NOR2xp33"
inputs.A  = { cell = "yield_0_n" }
inputs.B  = { cell = "lacks_1" }

[[move]]
from = { pin = "QN", of = 'turn_reg' }
to   = "slot_owner_n"
keep = ["turn_reg/D"]
keep_beside = ['poll_victim_reg']
