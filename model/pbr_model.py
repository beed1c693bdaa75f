# ============================================================================
# pbr_model.py : transaction-level reference model of Hatchery-PBR
# ============================================================================

from collections import deque
from dataclasses import dataclass
from typing import NamedTuple

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

DECODERS_PER_PORT = 16
HOST_PORTS        = 8
SLICES            = 4
EGRESS_PORTS      = 16
BINDINGS          = 256
DPIDS             = 4096
STAGING_RECORDS   = 256
WAYS_PER_DECODER  = 16

ADDR_BITS     = 52
ADDR_MASK     = (1 << ADDR_BITS) - 1
ENTRY_BITS    = 27
ENTRY_MASK    = (1 << ENTRY_BITS) - 1
CODEWORD_BITS = 34
CODEWORD_MASK = (1 << CODEWORD_BITS) - 1
RANGE_LSB     = 28
RANGE_MASK    = 0xFFFFFF
OPCODE_MASK   = 0x1F
TAG_MASK      = 0xFFF
COUNT_MASK    = 0xFF

# ----------------------------------------------------------------------------
# Codes
# ----------------------------------------------------------------------------

OK      = 0
NO_HIT  = 1
UNBOUND = 2
ECC     = 3

OKAY   = 0
SLVERR = 2

PHASE_IDLE     = 0
PHASE_STAGE    = 1
PHASE_HOLD     = 2
PHASE_WAIT     = 3
PHASE_DRAIN    = 4
PHASE_COMMIT   = 5
PHASE_CATCH_UP = 6

ID_VALUE               = 0x50425201
REVISIONS              = ("A", "B")
OUTSTANDING_LIMIT_MAX  = 240
OUTSTANDING_OVERSHOOT  = 12
SATURATE_16            = 0xFFFF

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

ID                = 0x0000
CORE_STATUS       = 0x0004
DEC_ERROR         = 0x0040
OUTSTANDING_LIMIT = 0x0044
DROPPED           = 0x0048
REBIND_CTRL       = 0x004C
BATCH_COUNT       = 0x0050
REBIND_STATUS     = 0x0054
OUTSTANDING_LO    = 0x0058
OUTSTANDING_HI    = 0x005C
ECC_COUNT         = 0x0060
ECC_INJECT        = 0x0070
DEC_BASE          = 0x1000
DEC_LIMIT         = 0x1004
DEC_CTRL          = 0x1008
INTERLEAVE        = 0x2000
DPID_ROUTE        = 0x4000
STAGE_ENTRY       = 0x8000
STAGE_KEY         = 0x8004

PORT_STRIDE       = 0x200
DECODER_STRIDE    = 0x10
DPID_ROUTE_WORDS  = DPIDS // 8

DEC_BASE_BITS     = 0x00FFFFFF
DEC_CTRL_BITS     = 0x000007F1
DEC_ERROR_BITS    = 0x0000FFFF
UNBOUND_SEEN_BIT  = 16
UNBOUND_HOST_LSB  = 17
BATCH_COUNT_BITS  = 0x000001FF
ECC_INJECT_BITS   = 0x00007F7F
STAGE_KEY_BITS    = 0x0000FF07

SINGLE_REGISTERS = {
    ID:                "ID",
    CORE_STATUS:       "CORE_STATUS",
    DEC_ERROR:         "DEC_ERROR",
    OUTSTANDING_LIMIT: "OUTSTANDING_LIMIT",
    DROPPED:           "DROPPED",
    REBIND_CTRL:       "REBIND_CTRL",
    BATCH_COUNT:       "BATCH_COUNT",
    REBIND_STATUS:     "REBIND_STATUS",
    OUTSTANDING_LO:    "OUTSTANDING_LO",
    OUTSTANDING_HI:    "OUTSTANDING_HI",
    ECC_INJECT:        "ECC_INJECT",
}
REGISTER_DOMAIN = {"ID", "CORE_STATUS"}
READ_ONLY = {"ID", "CORE_STATUS", "REBIND_STATUS", "OUTSTANDING_LO", "OUTSTANDING_HI"}
STAGING = {"STAGE_ENTRY", "STAGE_KEY"}
REFUSED_WHILE_BUSY = {"STAGE_ENTRY", "STAGE_KEY", "BATCH_COUNT", "REBIND_CTRL"}


def dec_base_address(port, decoder):
    return DEC_BASE + PORT_STRIDE * port + DECODER_STRIDE * decoder


def dec_limit_address(port, decoder):
    return DEC_LIMIT + PORT_STRIDE * port + DECODER_STRIDE * decoder


def dec_ctrl_address(port, decoder):
    return DEC_CTRL + PORT_STRIDE * port + DECODER_STRIDE * decoder


def interleave_address(port, row):
    return INTERLEAVE + PORT_STRIDE * port + 4 * row


def dpid_route_address(word):
    return DPID_ROUTE + 4 * word


def stage_entry_address(record):
    return STAGE_ENTRY + 8 * record


def stage_key_address(record):
    return STAGE_KEY + 8 * record


def ecc_count_address(slice_index):
    return ECC_COUNT + 4 * slice_index


def dec_ctrl_value(enable, iw, ig):
    return (enable & 1) | (iw & 0xF) << 4 | (ig & 0x7) << 8


def stage_key_value(port, binding):
    return (port & 0x7) | (binding & 0xFF) << 8


def ecc_inject_value(bit_a=None, bit_b=None):
    value = 0
    if bit_a is not None:
        value |= (bit_a & 0x3F) | 1 << 6
    if bit_b is not None:
        value |= (bit_b & 0x3F) << 8 | 1 << 14
    return value


# ============================================================================
# Binding entry and SEC-DED code
# ============================================================================

ENTRY_BOUND    = 26
ENTRY_DPID_LSB = 14
ENTRY_LD_LSB   = 10

# Hamming positions 1 to 33 that are not a power of two, one per data bit
DATA_POSITIONS = tuple(p for p in range(1, 34) if p & (p - 1))
POSITION_TO_BIT = {position: index for index, position in enumerate(DATA_POSITIONS)}


def make_entry(dpid, ld, bound=True):
    return (int(bound) << ENTRY_BOUND) | (dpid & 0xFFF) << ENTRY_DPID_LSB | (ld & 0xF) << ENTRY_LD_LSB


def entry_fields(entry):
    bound = entry >> ENTRY_BOUND & 1
    dpid = entry >> ENTRY_DPID_LSB & 0xFFF
    ld = entry >> ENTRY_LD_LSB & 0xF
    return bound, dpid, ld


def _parity(value):
    return bin(value).count("1") & 1


def _position_xor(entry):
    check = 0
    for index, position in enumerate(DATA_POSITIONS):
        if entry >> index & 1:
            check ^= position
    return check


def secded_encode(entry):
    entry &= ENTRY_MASK
    check = _position_xor(entry)
    parity = _parity(check) ^ _parity(entry)
    return parity << 33 | check << ENTRY_BITS | entry


class DecodeResult(NamedTuple):
    entry: int
    corrected: bool
    uncorrectable: bool


def secded_decode(codeword):
    codeword &= CODEWORD_MASK
    entry = codeword & ENTRY_MASK
    syndrome = (codeword >> ENTRY_BITS & 0x3F) ^ _position_xor(entry)
    parity_error = _parity(codeword) == 1

    if not parity_error:
        return DecodeResult(entry, False, syndrome != 0)

    # Odd parity: syndrome 0 names P, a power of two names a check bit
    if syndrome in POSITION_TO_BIT:
        return DecodeResult(entry ^ 1 << POSITION_TO_BIT[syndrome], True, False)
    if syndrome == 0 or syndrome & (syndrome - 1) == 0:
        return DecodeResult(entry, True, False)
    return DecodeResult(entry, False, True)


# ============================================================================
# Interleave way
# ============================================================================

def interleave_way(addr, iw, ig):
    addr &= ADDR_MASK
    shift = 8 + (ig & 0x7)
    iw &= 0xF

    if iw <= 4:
        return addr >> shift & ((1 << iw) - 1)
    if iw == 8:
        return (addr >> shift) % 3
    if iw == 9:
        return 2 * ((addr >> (shift + 1)) % 3) + (addr >> shift & 1)
    if iw == 10:
        return 4 * ((addr >> (shift + 2)) % 3) + (addr >> shift & 3)
    return 0


def interleave_ways(iw):
    return {0: 1, 1: 2, 2: 4, 3: 8, 4: 16, 8: 3, 9: 6, 10: 12}.get(iw & 0xF, 1)


# ============================================================================
# Decision
# ============================================================================

@dataclass(frozen=True)
class Decision:
    status: int
    egress: int = 0
    dpid: int = 0
    ld: int = 0
    binding: int = 0
    tag: int = 0
    opcode: int = 0


@dataclass
class Decoder:
    base: int = 0
    limit: int = 0
    ctrl: int = 0

    @property
    def enable(self):
        return self.ctrl & 1

    @property
    def iw(self):
        return self.ctrl >> 4 & 0xF

    @property
    def ig(self):
        return self.ctrl >> 8 & 0x7

    def hits(self, addr):
        upper = addr >> RANGE_LSB & RANGE_MASK
        return bool(self.enable) and self.base <= upper <= self.limit


@dataclass
class Access:
    """A register access between address acceptance and response."""
    addr: int
    data: object
    strobe: int
    core_side: bool
    cut: bool = False
    abandoned: bool = False


class PortNotReady(RuntimeError):
    pass


# ============================================================================
# Engine
# ============================================================================

class PbrModel:
    """Hatchery-PBR at transaction level.

    Register accesses return OKAY or SLVERR, or None while the AXI4-Lite port
    does not accept the address (a reset in progress). Decisions are appended
    to decisions[port] in the order in which they are made. A request on a
    held binding waits in pending[port] with every younger request of its
    port. With auto_rebind set the rebind sequencer runs as far as it can
    after every COMMIT and every completion report, otherwise rebind_step()
    moves it one phase. The depth of the request path is not modelled here
    (see request_path_overshoot). A register access can also be split into
    start_access() and finish_access() to place a reset between the two.

    A decision leaves at the decision pins only when cycle() names its port
    in dec_ready, and decisions_taken[port] counts the decisions of the port
    that have left. Rev B's UNBOUND flag is set by that transfer. The NO_HIT
    and ECC bits are set when the decision is made, as if dec_ready were
    always high.
    """

    def __init__(self, decoders_per_port=DECODERS_PER_PORT, auto_rebind=True, revision="A"):
        if revision not in REVISIONS:
            raise ValueError(f"unknown revision {revision!r}")

        # Rev B's grant change moves only grant slots, which are not modelled
        self.revision = revision
        self.decoders_per_port = decoders_per_port
        self.auto_rebind = auto_rebind

        # Kept through a core reset, but software must rewrite them after one
        self.interleave = [[0] * (decoders_per_port * WAYS_PER_DECODER) for _ in range(HOST_PORTS)]
        self.route = [0] * DPIDS
        self.staging_entry = [0] * STAGING_RECORDS
        self.staging_key = [0] * STAGING_RECORDS

        self.decisions = [[] for _ in range(HOST_PORTS)]
        self.core_in_reset = False
        self.register_in_reset = False
        self.in_flight = []
        self._reset_core_state()

    # ------------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------------

    def _reset_core_state(self):
        self.decoders = [[Decoder() for _ in range(self.decoders_per_port)] for _ in range(HOST_PORTS)]
        self.banks = [[[0] * BINDINGS, [0] * BINDINGS] for _ in range(HOST_PORTS)]
        self.active = [0] * HOST_PORTS
        self.held = [set() for _ in range(HOST_PORTS)]
        self.issue_count = [[0] * BINDINGS for _ in range(HOST_PORTS)]
        self.completion_count = [[0] * BINDINGS for _ in range(HOST_PORTS)]
        self.outstanding = [0] * HOST_PORTS
        self.pending = [deque() for _ in range(HOST_PORTS)]

        self.outstanding_limit = OUTSTANDING_LIMIT_MAX
        self.dec_error = 0
        self.unbound_seen = 0
        self.unbound_host = 0
        self.dropped = 0
        self.ecc_corrected = [0] * SLICES
        self.ecc_uncorrectable = [0] * SLICES
        self.ecc_inject = 0
        self.batch_count = 0
        self.stage_hold = 0

        self.phase = PHASE_IDLE
        self.batches_committed = 0
        self.batch_records = []
        self.batch_mask = 0

        # Decisions not yet taken are lost with the port registers
        self.decisions_taken = [len(made) for made in self.decisions]

    def core_reset_begin(self):
        self.core_in_reset = True
        for access in self.in_flight:
            access.cut |= access.core_side
        self._reset_core_state()

    def core_reset_end(self):
        self.core_in_reset = False

    def core_reset(self):
        self.core_reset_begin()
        self.core_reset_end()

    def register_reset_begin(self):
        self.register_in_reset = True
        for access in self.in_flight:
            access.abandoned = True

    def register_reset_end(self):
        self.register_in_reset = False

    def register_reset(self):
        self.register_reset_begin()
        self.register_reset_end()

    @property
    def core_ready(self):
        return not self.core_in_reset

    @property
    def busy(self):
        return self.phase != PHASE_IDLE

    # ------------------------------------------------------------------------
    # Register access
    # ------------------------------------------------------------------------

    def _locate(self, addr):
        """Register name and index for an address, or None when unmapped."""
        if addr & 3 or not 0 <= addr <= 0xFFFF:
            return None

        if addr in SINGLE_REGISTERS:
            return SINGLE_REGISTERS[addr], None
        if ECC_COUNT <= addr < ECC_COUNT + 4 * SLICES:
            return "ECC_COUNT", (addr - ECC_COUNT) // 4

        if DEC_BASE <= addr < DEC_BASE + PORT_STRIDE * HOST_PORTS:
            port, offset = divmod(addr - DEC_BASE, PORT_STRIDE)
            decoder, field = divmod(offset, DECODER_STRIDE)
            names = {0: "DEC_BASE", 4: "DEC_LIMIT", 8: "DEC_CTRL"}
            if decoder < self.decoders_per_port and field in names:
                return names[field], (port, decoder)
            return None

        if INTERLEAVE <= addr < INTERLEAVE + PORT_STRIDE * HOST_PORTS:
            port, offset = divmod(addr - INTERLEAVE, PORT_STRIDE)
            row = offset // 4
            if row < 4 * self.decoders_per_port:
                return "INTERLEAVE", (port, row)
            return None

        if DPID_ROUTE <= addr < DPID_ROUTE + 4 * DPID_ROUTE_WORDS:
            return "DPID_ROUTE", (addr - DPID_ROUTE) // 4

        if STAGE_ENTRY <= addr < STAGE_ENTRY + 8 * STAGING_RECORDS:
            record, field = divmod(addr - STAGE_ENTRY, 8)
            return ("STAGE_ENTRY" if field == 0 else "STAGE_KEY"), record

        return None

    def _accepts(self, target):
        if self.register_in_reset:
            return False
        if target is not None and target[0] not in REGISTER_DOMAIN and self.core_in_reset:
            return False
        return True

    def reg_read(self, addr):
        """Return (data, response); response is None when not accepted."""
        target = self._locate(addr)
        if not self._accepts(target):
            return 0, None
        if target is None:
            return 0, SLVERR

        name, index = target

        # The sequencer owns the staging SRAM during a batch
        if name in STAGING and self.busy:
            return 0, SLVERR

        if name == "ID":
            return ID_VALUE, OKAY
        if name == "CORE_STATUS":
            return int(self.core_ready), OKAY
        if name == "DEC_ERROR":
            unbound = self.unbound_seen << UNBOUND_SEEN_BIT | self.unbound_host << UNBOUND_HOST_LSB
            return self.dec_error | unbound, OKAY
        if name == "OUTSTANDING_LIMIT":
            return self.outstanding_limit, OKAY
        if name == "DROPPED":
            return self.dropped, OKAY
        if name == "REBIND_CTRL":
            return 0, OKAY
        if name == "BATCH_COUNT":
            return self.batch_count, OKAY
        if name == "REBIND_STATUS":
            return int(self.busy) | self.phase << 1 | self.batches_committed << 16, OKAY
        if name == "OUTSTANDING_LO":
            return self._pack_outstanding(0), OKAY
        if name == "OUTSTANDING_HI":
            return self._pack_outstanding(4), OKAY
        if name == "ECC_COUNT":
            return self.ecc_uncorrectable[index] << 16 | self.ecc_corrected[index], OKAY
        if name == "ECC_INJECT":
            return self.ecc_inject, OKAY
        if name == "DEC_BASE":
            return self.decoders[index[0]][index[1]].base, OKAY
        if name == "DEC_LIMIT":
            return self.decoders[index[0]][index[1]].limit, OKAY
        if name == "DEC_CTRL":
            return self.decoders[index[0]][index[1]].ctrl, OKAY
        if name == "INTERLEAVE":
            port, row = index
            slots = self.interleave[port][4 * row:4 * row + 4]
            return sum(value << 8 * k for k, value in enumerate(slots)), OKAY
        if name == "DPID_ROUTE":
            nibbles = self.route[8 * index:8 * index + 8]
            return sum(value << 4 * j for j, value in enumerate(nibbles)), OKAY
        if name == "STAGE_ENTRY":
            return self.staging_entry[index], OKAY
        if name == "STAGE_KEY":
            return self.staging_key[index], OKAY
        raise AssertionError(name)

    def reg_write(self, addr, data, strobe=0xF):
        """Return the response; None when not accepted."""
        target = self._locate(addr)
        if not self._accepts(target):
            return None
        if target is None or strobe != 0xF:
            return SLVERR

        data &= 0xFFFFFFFF
        name, index = target

        if name in REFUSED_WHILE_BUSY and self.busy:
            return SLVERR

        if name in READ_ONLY:
            return OKAY
        if name == "DEC_ERROR":
            self._clear_dec_error(data)
        elif name == "OUTSTANDING_LIMIT":
            self.outstanding_limit = min(data & 0xFF, OUTSTANDING_LIMIT_MAX)
        elif name == "DROPPED":
            self.dropped = 0
        elif name == "REBIND_CTRL":
            if data & 1:
                return self._start_batch()
        elif name == "BATCH_COUNT":
            self.batch_count = data & BATCH_COUNT_BITS
        elif name == "ECC_COUNT":
            self.ecc_corrected[index] = 0
            self.ecc_uncorrectable[index] = 0
        elif name == "ECC_INJECT":
            self.ecc_inject = data & ECC_INJECT_BITS
        elif name == "DEC_BASE":
            self.decoders[index[0]][index[1]].base = data & DEC_BASE_BITS
        elif name == "DEC_LIMIT":
            self.decoders[index[0]][index[1]].limit = data & DEC_BASE_BITS
        elif name == "DEC_CTRL":
            self.decoders[index[0]][index[1]].ctrl = data & DEC_CTRL_BITS
        elif name == "INTERLEAVE":
            port, row = index
            for k in range(4):
                self.interleave[port][4 * row + k] = data >> 8 * k & 0xFF
        elif name == "DPID_ROUTE":
            for j in range(8):
                self.route[8 * index + j] = data >> 4 * j & 0xF
        elif name == "STAGE_ENTRY":
            self.stage_hold = data & ENTRY_MASK
        elif name == "STAGE_KEY":
            self.staging_key[index] = data & STAGE_KEY_BITS
            self.staging_entry[index] = self.stage_hold
        return OKAY

    def start_access(self, addr, data=None, strobe=0xF):
        """Accept the address of a read (data None) or a write and return the
        access, or None when the port does not accept the address."""
        target = self._locate(addr)
        if not self._accepts(target):
            return None
        core_side = target is not None and target[0] not in REGISTER_DOMAIN
        access = Access(addr, data, strobe, core_side)
        self.in_flight.append(access)
        return access

    def finish_access(self, access):
        """Response of an access: (data, response) for a read, the response for
        a write, or None when a register reset abandoned it.

        A core reset between start and finish cuts a core-side access, which
        then ends with SLVERR and is not performed. A register reset abandons
        the access, and the core discards the done of its partition, so a later
        access always returns its own data.
        """
        self.in_flight.remove(access)
        if access.abandoned:
            return None
        if access.cut:
            return (0, SLVERR) if access.data is None else SLVERR
        if access.data is None:
            return self.reg_read(access.addr)
        return self.reg_write(access.addr, access.data, access.strobe)

    def _clear_dec_error(self, data):
        self.dec_error &= ~data & DEC_ERROR_BITS
        if data >> UNBOUND_SEEN_BIT & 1:
            self.unbound_seen = 0

    def _pack_outstanding(self, first_port):
        return sum((self.outstanding[first_port + k] & COUNT_MASK) << 8 * k for k in range(4))

    # ------------------------------------------------------------------------
    # Lookup
    # ------------------------------------------------------------------------

    def host_ready(self, port):
        return self.core_ready and self.outstanding[port] < self.outstanding_limit

    def send(self, port, addr, opcode, tag):
        """Offer a request; False when host_ready is low and nothing is taken."""
        if not self.host_ready(port):
            return False
        self.pending[port].append((addr & ADDR_MASK, opcode & OPCODE_MASK, tag & TAG_MASK))
        self._serve(port)
        return True

    def lookup(self, port, addr, opcode=0, tag=0):
        """Send one request; return its decision, or None while it is held."""
        if not self.send(port, addr, opcode, tag):
            raise PortNotReady(f"host port {port} is not ready")
        if self.pending[port]:
            return None
        return self.decisions[port][-1]

    def select(self, port, addr):
        """First hit decoder and way for an address, or None."""
        for index, decoder in enumerate(self.decoders[port]):
            if decoder.hits(addr):
                return index, interleave_way(addr, decoder.iw, decoder.ig)
        return None

    def _serve(self, port):
        queue = self.pending[port]
        while queue:
            decision = self._decide(port, *queue[0])
            if decision is None:
                return
            queue.popleft()
            self.decisions[port].append(decision)

    def _decide(self, port, addr, opcode, tag):
        hit = self.select(port, addr)
        if hit is None:
            self.dec_error |= 1 << port
            return Decision(NO_HIT, tag=tag, opcode=opcode)

        decoder, way = hit
        binding = self.interleave[port][WAYS_PER_DECODER * decoder + way]
        if binding in self.held[port]:
            return None

        slice_index = port // 2
        result = secded_decode(self.banks[port][self.active[port]][binding])
        if result.uncorrectable:
            self.ecc_uncorrectable[slice_index] = min(self.ecc_uncorrectable[slice_index] + 1, SATURATE_16)
            self.dec_error |= 1 << (8 + port)
            return Decision(ECC, binding=binding, tag=tag, opcode=opcode)
        if result.corrected:
            self.ecc_corrected[slice_index] = min(self.ecc_corrected[slice_index] + 1, SATURATE_16)

        bound, dpid, ld = entry_fields(result.entry)
        if not bound:
            return Decision(UNBOUND, binding=binding, tag=tag, opcode=opcode)

        self.issue_count[port][binding] = (self.issue_count[port][binding] + 1) & COUNT_MASK
        self.outstanding[port] += 1
        return Decision(OK, self.route[dpid], dpid, ld, binding, tag, opcode)

    # ------------------------------------------------------------------------
    # Completion reports
    # ------------------------------------------------------------------------

    def _complete(self, port, binding):
        if self.outstanding[port] == 0:
            self.dropped = min(self.dropped + 1, SATURATE_16)
            return False
        self.outstanding[port] -= 1
        self.completion_count[port][binding] = (self.completion_count[port][binding] + 1) & COUNT_MASK
        return True

    def complete(self, port, binding):
        """One completion report; True when accepted, False when dropped."""
        if not self.core_ready:
            raise PortNotReady("cpl_ready is low during a core reset")
        accepted = self._complete(port, binding)
        self._settle()
        return accepted

    def cycle(self, completions=(), requests=(), dec_ready=(), dec_error_write=0):
        """Completion reports (stream, port, binding), requests (port, addr,
        opcode, tag), the host ports whose dec_ready is high and the data of a
        DEC_ERROR write, all of one clk cycle.

        The write clears its bits first, so that an event of this cycle sets
        its bit again. Reports go next, in ascending stream order, so that
        each one is checked against the count before this cycle's decisions
        are added. Each port in dec_ready then hands over its oldest decision
        not yet taken, if it has one, which may be one made in this cycle.
        Returns the accepted flag of every report by stream and the list of
        requests that were taken.
        """
        if not self.core_ready:
            raise PortNotReady("core in reset")
        ready = [self.host_ready(port) for port in range(HOST_PORTS)]

        self._clear_dec_error(dec_error_write)

        accepted = {}
        for stream, port, binding in sorted(completions):
            accepted[stream] = self._complete(port, binding)

        taken = []
        for port, addr, opcode, tag in requests:
            if ready[port]:
                self.pending[port].append((addr & ADDR_MASK, opcode & OPCODE_MASK, tag & TAG_MASK))
                self._serve(port)
                taken.append((port, addr, opcode, tag))

        self._settle()
        self._take_decisions(dec_ready)
        return accepted, taken

    def _take_decisions(self, ports):
        unbound = []
        for port in set(ports):
            index = self.decisions_taken[port]
            if index == len(self.decisions[port]):
                continue
            self.decisions_taken[port] += 1
            if self.decisions[port][index].status == UNBOUND:
                unbound.append(port)

        if self.revision != "B" or not unbound:
            return

        # Flag clear or cleared now
        if not self.unbound_seen:
            self.unbound_host = min(unbound)
        self.unbound_seen = 1

    # ------------------------------------------------------------------------
    # Rebind sequencer
    # ------------------------------------------------------------------------

    def _inject_mask(self):
        mask = 0
        if self.ecc_inject >> 6 & 1:
            mask |= 1 << (self.ecc_inject & 0x3F)
        if self.ecc_inject >> 14 & 1:
            mask |= 1 << (self.ecc_inject >> 8 & 0x3F)
        return mask & CODEWORD_MASK

    def _read_records(self):
        records = []
        for record in range(self.batch_count):
            key = self.staging_key[record]
            records.append((key & 0x7, key >> 8 & 0xFF, self.staging_entry[record]))
        return records

    def _start_batch(self):
        if self.batch_count == 0 or self.batch_count > STAGING_RECORDS:
            return SLVERR

        self.batch_records = self._read_records()
        self.batch_mask = self._inject_mask()
        self.phase = PHASE_STAGE
        self._settle()
        return OKAY

    # Stage and catch-up both read the records from the staging SRAM, as the
    # controller does, so a staging write during the batch would reach the
    # catch-up. Section 6 refuses it while BUSY is high.
    def _write_shadow(self):
        for port, binding, entry in self._read_records():
            shadow = 1 - self.active[port]
            self.banks[port][shadow][binding] = secded_encode(entry) ^ self.batch_mask

    def drained(self):
        for port in range(HOST_PORTS):
            for binding in self.held[port]:
                if self.issue_count[port][binding] != self.completion_count[port][binding]:
                    return False
        return True

    def rebind_step(self):
        """Run the current phase; return False when the sequencer cannot move."""
        if self.phase == PHASE_STAGE:
            self._write_shadow()
            self.phase = PHASE_HOLD
        elif self.phase == PHASE_HOLD:
            for port, binding, _ in self._read_records():
                self.held[port].add(binding)
            self.phase = PHASE_WAIT
        elif self.phase == PHASE_WAIT:
            self.phase = PHASE_DRAIN
        elif self.phase == PHASE_DRAIN:
            if not self.drained():
                return False
            self.phase = PHASE_COMMIT
        elif self.phase == PHASE_COMMIT:
            for port in range(HOST_PORTS):
                self.active[port] ^= 1
                self.held[port].clear()
            self.batches_committed = (self.batches_committed + 1) & 0xFFFF
            self.phase = PHASE_CATCH_UP
            for port in range(HOST_PORTS):
                self._serve(port)
        elif self.phase == PHASE_CATCH_UP:
            self._write_shadow()
            self.ecc_inject = 0
            self.batch_records = []
            self.batch_mask = 0
            self.phase = PHASE_IDLE
        else:
            return False
        return True

    def _settle(self):
        if self.auto_rebind:
            while self.rebind_step():
                pass


# ============================================================================
# Outstanding overshoot of one host port
# ============================================================================

def request_path_overshoot(spine_stages=1, queue_depth=8):
    """Largest count above OUTSTANDING_LIMIT that one host port can reach.

    Exhaustive search over the control state of the port's request path at
    clk level: the top's two-entry port register with its registered ready,
    the slice request queue with its registered ready and cycles 3 to 6, the
    issue register, the spine stages and the controller's input register, and
    the count with host_stop registered from its next value. Requests,
    grants and completion reports are free inputs, so every grant pattern
    that credits, bubbles or the other port can cause is covered. The count
    is kept relative to the limit; a state's final count is its count plus
    every request in flight, which the port issues if no report comes back.
    """
    floor = -(queue_depth + spine_stages + 8)
    issue_stages = spine_stages + 2
    start = (False, False, False, 0, (False,) * 4, (False,) * issue_stages, False, floor, False)

    def step(state, offered, granted, completed):
        main, skid, ready, waiting, stages, issues, queue_ready, count, stop = state

        # Port register
        push = offered and ready
        pop = main and queue_ready
        main_free = not main or pop
        skid_next = (push and not main_free) or (skid and not main_free)
        main_next = not main_free or skid or push

        # Request queue, cycles 3 to 6 and the issue path
        grant = granted and waiting > 0
        retire = stages[-1]
        held = waiting + sum(stages)
        queue_ready_next = held + queue_ready - retire <= queue_depth - 1
        counted = issues[-1]
        count_next = max(count + counted - completed, floor)
        stop_next = count >= 0 or (counted and count >= -1)

        return (main_next, skid_next, not stop and not skid_next, waiting + pop - grant,
                (grant,) + stages[:-1], (retire,) + issues[:-1], queue_ready_next,
                count_next, stop_next)

    seen = {start}
    frontier = [start]
    overshoot = floor
    while frontier:
        state = frontier.pop()
        main, skid, _, waiting, stages, issues, _, count, _ = state
        overshoot = max(overshoot, count + main + skid + waiting + sum(stages) + sum(issues))
        for offered in (False, True):
            for granted in (False, True):
                for completed in (False, True):
                    if completed and count <= floor:
                        continue
                    following = step(state, offered, granted, completed)
                    if following not in seen:
                        seen.add(following)
                        frontier.append(following)
    return overshoot
