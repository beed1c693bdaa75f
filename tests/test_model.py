# ============================================================================
# test_model.py : rule checks of the reference model
# ============================================================================

import itertools

import pytest

from pbr_model import (
    BATCH_COUNT, CORE_STATUS, DEC_ERROR, DROPPED, ECC, ECC_INJECT, ENTRY_MASK, ID,
    ID_VALUE, NO_HIT, OK, OKAY, OUTSTANDING_HI, OUTSTANDING_LIMIT, OUTSTANDING_LIMIT_MAX,
    OUTSTANDING_LO, OUTSTANDING_OVERSHOOT, PHASE_CATCH_UP, REBIND_CTRL, REBIND_STATUS,
    SLVERR, UNBOUND, DATA_POSITIONS, Decision, PbrModel, PortNotReady,
    dec_base_address, dec_ctrl_address, dec_ctrl_value, dec_limit_address,
    dpid_route_address, ecc_count_address, ecc_inject_value, interleave_address,
    interleave_way, make_entry, request_path_overshoot, secded_decode, secded_encode,
    stage_entry_address, stage_key_address, stage_key_value,
)


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

def write(model, addr, data):
    assert model.reg_write(addr, data) == OKAY, hex(addr)


def read(model, addr):
    data, resp = model.reg_read(addr)
    assert resp == OKAY, hex(addr)
    return data


def program_decoder(model, port, decoder, base, limit, iw=0, ig=0, enable=1):
    write(model, dec_base_address(port, decoder), base)
    write(model, dec_limit_address(port, decoder), limit)
    write(model, dec_ctrl_address(port, decoder), dec_ctrl_value(enable, iw, ig))


def program_slots(model, port, decoder, bindings):
    slots = list(bindings) + [0] * (16 - len(bindings))
    for m in range(4):
        row = sum(slots[4 * m + k] << 8 * k for k in range(4))
        write(model, interleave_address(port, 4 * decoder + m), row)


def set_route(model, dpid, egress):
    address = dpid_route_address(dpid // 8)
    word = read(model, address)
    shift = 4 * (dpid % 8)
    write(model, address, word & ~(0xF << shift) | egress << shift)


def stage(model, records):
    for record, (port, binding, entry) in enumerate(records):
        write(model, stage_entry_address(record), entry)
        write(model, stage_key_address(record), stage_key_value(port, binding))
    write(model, BATCH_COUNT, len(records))


def run_batch(model, records, inject=0):
    stage(model, records)
    if inject:
        write(model, ECC_INJECT, inject)
    write(model, REBIND_CTRL, 1)


def region(base):
    return base << 28


@pytest.fixture
def model():
    return PbrModel()


@pytest.fixture
def bound_port0(model):
    """Port 0, decoder 0 over region 0x10 with one way to binding 0x21, DPID 0x123 to egress 9."""
    program_decoder(model, 0, 0, 0x10, 0x10)
    program_slots(model, 0, 0, [0x21])
    set_route(model, 0x123, 9)
    set_route(model, 0x456, 4)
    run_batch(model, [(0, 0x21, make_entry(0x123, 5))])
    assert model.lookup(0, region(0x10)).status == OK
    model.complete(0, 0x21)
    return model


# ============================================================================
# SEC-DED code
# ============================================================================

def test_data_bit_positions():
    assert DATA_POSITIONS[0] == 3
    assert DATA_POSITIONS[1] == 5
    assert DATA_POSITIONS[4] == 9
    assert DATA_POSITIONS[26] == 33
    assert len(DATA_POSITIONS) == 27


@pytest.mark.parametrize("entry, codeword", [
    (0, 0),
    (1 << 0, 0x2_1800_0001),
    (1 << 3, 0x0_3800_0008),
    (1 << 4, 0x2_4800_0010),
    (1 << 26, 0x3_0C00_0000),
])
def test_encode_hand_worked(entry, codeword):
    assert secded_encode(entry) == codeword


def test_zero_code_word_is_clean():
    assert secded_decode(0) == (0, False, False)


@pytest.mark.parametrize("codeword", [
    0x3_0C00_0001,
    0x1_0C00_0000,
    0x2_0C00_0000,
    0x3_0C00_0000 ^ 1 << 27,
    0x3_2C00_0000,
])
def test_single_bit_hand_worked(codeword):
    # Every case is 0x3_0C00_0000 (entry bit 26) with one bit inverted: data
    # bit 0, P, C[5], C[0] and C[2]
    assert secded_decode(codeword) == (1 << 26, True, False)


@pytest.mark.parametrize("codeword", [
    0x3_0C00_0003,
    0x1_0C00_0001,
    0x3_0000_0000,
    0x3_0C00_0000 ^ 1 << 26 ^ 1 << 33,
])
def test_double_bit_hand_worked(codeword):
    assert secded_decode(codeword).uncorrectable
    assert not secded_decode(codeword).corrected


@pytest.mark.parametrize("entry", [0, 1 << 26, ENTRY_MASK, 0x5A5A5A5, make_entry(0xABC, 5)])
def test_every_single_and_double_error(entry):
    codeword = secded_encode(entry)
    assert secded_decode(codeword) == (entry, False, False)
    for bit in range(34):
        assert secded_decode(codeword ^ 1 << bit) == (entry, True, False), bit
    pairs = list(itertools.combinations(range(34), 2))
    assert len(pairs) == 561
    for first, second in pairs:
        result = secded_decode(codeword ^ 1 << first ^ 1 << second)
        assert result.uncorrectable and not result.corrected, (first, second)


# ============================================================================
# Interleave way
# ============================================================================

@pytest.mark.parametrize("iw, ig, addr, way", [
    (0, 3, 0xFFFF_FFFF, 0),
    (1, 0, 0x100, 1),
    (1, 0, 0x0FF, 0),
    (1, 7, 0x8000, 1),
    (2, 1, 0x600, 3),
    (3, 7, 0x28000, 5),
    (4, 0, 0xF00, 15),
    (4, 0, 0x1A00, 10),
    (8, 0, 0x100, 1),
    (8, 0, 0x200, 2),
    (8, 0, 0x300, 0),
    (8, 0, 5 << 28 | 0x100, 0),
    (9, 1, 0x600, 3),
    (9, 1, 0xA00, 5),
    (10, 2, 0x2C00, 11),
    (10, 2, 0x3400, 1),
    (10, 0, 1 << 28 | 0x1000, 8),
    (5, 0, 0xF00, 0),
    (11, 0, 0xF00, 0),
    (15, 4, 0xFFF000, 0),
])
def test_way_hand_worked(iw, ig, addr, way):
    assert interleave_way(addr, iw, ig) == way


def address_for_way(base, iw, ig, way):
    """Address in region base whose way is `way`, built from the IW rule."""
    shift = 8 + ig
    if iw <= 4:
        return region(base) | way << shift
    extra = {8: 0, 9: 1, 10: 2}[iw]
    high, low = divmod(way, 1 << extra)
    upper = region(base) >> (shift + extra)
    step = (high - upper) % 3
    return (upper + step) << (shift + extra) | low << shift


@pytest.mark.parametrize("iw, ways", [(0, 1), (1, 2), (2, 4), (3, 8), (4, 16), (8, 3), (9, 6), (10, 12)])
@pytest.mark.parametrize("ig", [0, 3, 7])
def test_every_mode_hits_every_way(model, iw, ways, ig):
    base = 0x12346
    program_decoder(model, 6, 4, base, base, iw=iw, ig=ig)
    program_slots(model, 6, 4, [0x40 + way for way in range(16)])
    run_batch(model, [(6, 0x40 + way, make_entry(0x100 + way, way)) for way in range(16)])

    seen = set()
    for way in range(ways):
        addr = address_for_way(base, iw, ig, way)
        assert addr >> 28 == base
        decision = model.lookup(6, addr, tag=way)
        assert decision.status == OK
        assert decision.binding == 0x40 + way
        assert decision.dpid == 0x100 + way
        seen.add(decision.binding)
    assert len(seen) == ways


@pytest.mark.parametrize("iw", [5, 6, 7, 11, 12, 13, 14, 15])
def test_reserved_mode_is_one_way(model, iw):
    program_decoder(model, 1, 0, 0x20, 0x20, iw=iw, ig=0)
    program_slots(model, 1, 0, [0x07] + [0x08] * 15)
    for low in (0x000, 0x100, 0x300, 0xF00, 0xFFF_FF00):
        assert model.lookup(1, region(0x20) | low).binding == 0x07


# ============================================================================
# Decoders and tables
# ============================================================================

def test_register_addresses_hand_worked():
    assert dec_base_address(7, 15) == 0x1EF0
    assert dec_ctrl_address(3, 2) == 0x1628
    assert interleave_address(5, 63) == 0x2AFC
    assert dpid_route_address(511) == 0x47FC
    assert stage_key_address(255) == 0x87FC
    assert ecc_count_address(3) == 0x006C


def test_first_enabled_hit_wins(model):
    program_decoder(model, 2, 1, 0x000, 0xFFF, enable=0)
    program_decoder(model, 2, 2, 0x100, 0x1FF)
    program_decoder(model, 2, 5, 0x000, 0xFFF)
    program_slots(model, 2, 1, [0x01])
    program_slots(model, 2, 2, [0x02])
    program_slots(model, 2, 5, [0x05])
    assert model.select(2, region(0x150)) == (2, 0)
    assert model.select(2, region(0x250)) == (5, 0)
    assert model.lookup(2, region(0x150)).binding == 0x02
    assert model.lookup(2, region(0x250)).binding == 0x05
    assert model.lookup(2, region(0x1000)).status == NO_HIT


def test_range_bounds_inclusive(model):
    program_decoder(model, 0, 0, 0x800, 0x80F)
    assert model.select(0, region(0x7FF) | 0xFFF_FFFF) is None
    assert model.select(0, region(0x800)) == (0, 0)
    assert model.select(0, region(0x80F) | 0xFFF_FFFF) == (0, 0)
    assert model.select(0, region(0x810)) is None


def test_base_above_limit_never_hits(model):
    program_decoder(model, 0, 0, 0x20, 0x1F)
    assert model.select(0, region(0x20)) is None
    assert model.select(0, region(0x1F)) is None


def test_decoders_are_per_port(model):
    program_decoder(model, 3, 0, 0x10, 0x10)
    assert model.select(3, region(0x10)) == (0, 0)
    assert model.select(4, region(0x10)) is None


def test_decoder_register_by_raw_address(model):
    write(model, 0x1620, 0x77)
    write(model, 0x1624, 0x77)
    write(model, 0x1628, 0x01)
    assert model.select(3, region(0x77)) == (2, 0)
    assert read(model, 0x1628) == 0x01


def test_interleave_row_layout(model):
    program_decoder(model, 2, 3, 0x42, 0x42, iw=4, ig=0)
    write(model, 0x2438, 0x44332211)
    expected = {8: 0x11, 9: 0x22, 10: 0x33, 11: 0x44}
    for way, binding in expected.items():
        assert model.lookup(2, region(0x42) | way << 8).binding == binding


def test_dpid_route_nibble_layout(model):
    program_decoder(model, 0, 0, 0x10, 0x10, iw=2)
    program_slots(model, 0, 0, [1, 2, 3])
    write(model, 0x455C, 0xFEDCBA98)
    run_batch(model, [(0, 1, make_entry(0xAB8, 0)), (0, 2, make_entry(0xABB, 0)), (0, 3, make_entry(0xABF, 0))])
    assert model.lookup(0, region(0x10) | 0 << 8).egress == 0x8
    assert model.lookup(0, region(0x10) | 1 << 8).egress == 0xB
    assert model.lookup(0, region(0x10) | 2 << 8).egress == 0xF


# ============================================================================
# Decisions
# ============================================================================

def test_ok_decision_fields(bound_port0):
    decision = bound_port0.lookup(0, region(0x10) | 0x1234, opcode=0x1B, tag=0xABC)
    assert decision == Decision(OK, egress=9, dpid=0x123, ld=5, binding=0x21, tag=0xABC, opcode=0x1B)


def test_no_hit_decision(model):
    program_decoder(model, 5, 0, 0x10, 0x10)
    decision = model.lookup(5, region(0x11), opcode=0x03, tag=0x777)
    assert decision == Decision(NO_HIT, tag=0x777, opcode=0x03)
    assert read(model, DEC_ERROR) == 1 << 5


def test_unbound_decision(model):
    program_decoder(model, 0, 0, 0x10, 0x10)
    program_slots(model, 0, 0, [0x99])
    decision = model.lookup(0, region(0x10), opcode=0x1F, tag=0xFFF)
    assert decision == Decision(UNBOUND, binding=0x99, tag=0xFFF, opcode=0x1F)
    assert model.outstanding[0] == 0
    assert read(model, DEC_ERROR) == 0


def test_ecc_decision(bound_port0):
    model = bound_port0
    run_batch(model, [(0, 0x21, make_entry(0x456, 1))], inject=ecc_inject_value(4, 20))
    decision = model.lookup(0, region(0x10), opcode=0x02, tag=0x010)
    assert decision == Decision(ECC, binding=0x21, tag=0x010, opcode=0x02)
    assert read(model, DEC_ERROR) == 1 << 8
    assert read(model, ecc_count_address(0)) == 1 << 16
    assert model.outstanding[0] == 0


def test_corrected_entry_is_used_and_counted(bound_port0):
    model = bound_port0
    run_batch(model, [(0, 0x21, make_entry(0x456, 1))], inject=ecc_inject_value(bit_a=14))
    decision = model.lookup(0, region(0x10))
    assert (decision.status, decision.dpid, decision.ld, decision.egress) == (OK, 0x456, 1, 4)
    assert read(model, ecc_count_address(0)) == 0x0000_0001
    assert read(model, ecc_count_address(1)) == 0


def test_dec_error_w1c(model):
    program_decoder(model, 0, 0, 0x10, 0x10)
    for port in (1, 6):
        model.lookup(port, 0)
    assert read(model, DEC_ERROR) == 0x42
    write(model, DEC_ERROR, 0xFFFF_0002)
    assert read(model, DEC_ERROR) == 0x40
    write(model, DEC_ERROR, 0)
    assert read(model, DEC_ERROR) == 0x40


def test_dec_error_event_beats_clear(model):
    model.lookup(1, 0)
    model.cycle(requests=[(3, 0, 0, 0)], dec_error_write=0b1010)
    assert read(model, DEC_ERROR) == 1 << 3


# ============================================================================
# Register map
# ============================================================================

def test_reset_values(model):
    assert read(model, ID) == 0x50425201
    assert read(model, CORE_STATUS) == 1
    assert read(model, OUTSTANDING_LIMIT) == 240
    zero = [0x40, 0x48, 0x4C, 0x50, 0x54, 0x58, 0x5C, 0x60, 0x64, 0x68, 0x6C, 0x70,
            0x1000, 0x1004, 0x1008, 0x1EF8, 0x8000, 0x8004]
    for address in zero:
        assert read(model, address) == 0, hex(address)


@pytest.mark.parametrize("written, stored", [
    (0, 0), (17, 17), (239, 239), (240, 240), (241, 240), (0xFF, 240), (0x1F0, 240), (0x105, 5),
])
def test_outstanding_limit_clamp(model, written, stored):
    write(model, OUTSTANDING_LIMIT, written)
    assert read(model, OUTSTANDING_LIMIT) == stored


@pytest.mark.parametrize("address, readback", [
    (0x1000, 0x00FF_FFFF),
    (0x1004, 0x00FF_FFFF),
    (0x1008, 0x0000_07F1),
    (0x2000, 0xFFFF_FFFF),
    (0x4000, 0xFFFF_FFFF),
    (0x0050, 0x0000_01FF),
    (0x0070, 0x0000_7F7F),
    (0x0044, 240),
])
def test_reserved_bits_read_zero(model, address, readback):
    write(model, address, 0xFFFF_FFFF)
    assert read(model, address) == readback


def test_staging_fields(model):
    write(model, 0x8010, 0xFFFF_FFFF)
    write(model, 0x8014, 0xFFFF_FFFF)
    assert read(model, 0x8010) == 0x07FF_FFFF
    assert read(model, 0x8014) == 0x0000_FF07


@pytest.mark.parametrize("address", [
    0x0002, 0x0008, 0x003C, 0x0074, 0x0080, 0x0FFC, 0x100C, 0x1100, 0x11FC, 0x2100, 0x21FC,
    0x3000, 0x4800, 0x7FFC, 0x8800, 0xFFFC,
])
def test_unmapped_address(model, address):
    assert model.reg_read(address) == (0, SLVERR)
    assert model.reg_write(address, 0xFFFF_FFFF) == SLVERR


def test_partial_strobe_refused(model):
    assert model.reg_write(OUTSTANDING_LIMIT, 5, strobe=0x1) == SLVERR
    assert model.reg_write(dec_base_address(0, 0), 5, strobe=0x7) == SLVERR
    assert read(model, OUTSTANDING_LIMIT) == 240
    assert read(model, dec_base_address(0, 0)) == 0


def test_read_only_and_write_only(model):
    for address in (ID, CORE_STATUS, REBIND_STATUS, OUTSTANDING_LO, OUTSTANDING_HI):
        before = read(model, address)
        assert model.reg_write(address, 0xFFFF_FFFF) == OKAY
        assert read(model, address) == before
    write(model, REBIND_CTRL, 0)
    assert read(model, REBIND_CTRL) == 0
    assert read(model, REBIND_STATUS) == 0


def test_dropped_saturates_and_clears_on_any_write(model):
    for _ in range(0x10005):
        assert not model.complete(3, 0)
    assert read(model, DROPPED) == 0xFFFF
    write(model, DROPPED, 0)
    assert read(model, DROPPED) == 0


def test_ecc_count_saturates_and_clears(bound_port0):
    model = bound_port0
    run_batch(model, [(0, 0x21, make_entry(0x456, 1))], inject=ecc_inject_value(0, 1))
    for _ in range(0x10002):
        model.lookup(0, region(0x10))
    assert read(model, ecc_count_address(0)) == 0xFFFF_0000
    write(model, ecc_count_address(0), 0x1234)
    assert read(model, ecc_count_address(0)) == 0


# ============================================================================
# Outstanding counts and completions
# ============================================================================

def test_outstanding_registers_layout(bound_port0):
    model = bound_port0
    program_decoder(model, 1, 0, 0x10, 0x10)
    program_slots(model, 1, 0, [0x21])
    program_decoder(model, 5, 0, 0x10, 0x10)
    program_slots(model, 5, 0, [0x21])
    run_batch(model, [(1, 0x21, make_entry(0x123, 0)), (5, 0x21, make_entry(0x123, 0))])
    for port, count in ((0, 1), (1, 2), (5, 3)):
        for _ in range(count):
            assert model.lookup(port, region(0x10)).status == OK
    assert read(model, OUTSTANDING_LO) == 0x0000_0201
    assert read(model, OUTSTANDING_HI) == 0x0000_0300


def test_only_ok_decisions_are_outstanding(bound_port0):
    model = bound_port0
    program_slots(model, 0, 0, [0x22])
    assert model.lookup(0, region(0x10)).status == UNBOUND
    assert model.lookup(0, region(0x11)).status == NO_HIT
    assert model.outstanding[0] == 0
    assert model.issue_count[0][0x22] == 0


def test_limit_stops_host_port(bound_port0):
    model = bound_port0
    write(model, OUTSTANDING_LIMIT, 3)
    for _ in range(3):
        assert model.lookup(0, region(0x10)).status == OK
    assert not model.host_ready(0)
    assert model.host_ready(1)
    with pytest.raises(PortNotReady):
        model.lookup(0, region(0x10))
    assert model.complete(0, 0x21)
    assert model.host_ready(0)


def test_limit_of_240_after_reset(bound_port0):
    model = bound_port0
    for _ in range(240):
        model.lookup(0, region(0x10))
    assert read(model, OUTSTANDING_LO) == 240
    assert not model.host_ready(0)


def test_limit_zero_stops_port(model):
    write(model, OUTSTANDING_LIMIT, 0)
    assert not model.host_ready(0)
    assert not model.send(0, 0, 0, 0)
    assert model.decisions[0] == []


def test_drop_rule(bound_port0):
    model = bound_port0
    assert not model.complete(0, 0x21)
    assert read(model, DROPPED) == 1
    assert model.completion_count[0][0x21] == 1
    model.lookup(0, region(0x10))
    assert not model.complete(1, 0x21)
    assert model.complete(0, 0x21)
    assert read(model, DROPPED) == 2


def test_completions_of_one_port_in_stream_order(bound_port0):
    model = bound_port0
    model.lookup(0, region(0x10))
    accepted, _ = model.cycle(completions=[(9, 0, 0x30), (3, 0, 0x31)])
    assert accepted == {3: True, 9: False}
    assert model.completion_count[0][0x31] == 1
    assert model.completion_count[0][0x30] == 0
    assert read(model, DROPPED) == 1


def test_completion_checked_before_same_cycle_decision(bound_port0):
    model = bound_port0
    accepted, taken = model.cycle(completions=[(0, 0, 0x21)], requests=[(0, region(0x10), 0, 0)])
    assert accepted == {0: False}
    assert len(taken) == 1
    assert model.outstanding[0] == 1
    assert read(model, DROPPED) == 1


@pytest.mark.parametrize("status", [NO_HIT, UNBOUND, ECC])
def test_error_decisions_leave_counts_alone(bound_port0, status):
    model = bound_port0
    address, binding = region(0x10), 0x21
    if status == NO_HIT:
        address = region(0x11)
    elif status == UNBOUND:
        program_slots(model, 0, 0, [0x05])
        binding = 0x05
    else:
        run_batch(model, [(0, 0x21, make_entry(0x456, 3))], inject=ecc_inject_value(1, 2))
    issued = model.issue_count[0][binding]
    write(model, OUTSTANDING_LIMIT, 2)

    # More error decisions than any limit, none of them outstanding
    for _ in range(300):
        assert model.lookup(0, address).status == status
    assert model.host_ready(0)
    assert read(model, OUTSTANDING_LO) == 0
    assert model.issue_count[0][binding] == issued == model.completion_count[0][binding]

    # A batch on the binding drains at once, with no report to wait for
    committed = read(model, REBIND_STATUS) >> 16
    run_batch(model, [(0, binding, make_entry(0x789, 2))])
    assert read(model, REBIND_STATUS) == committed + 1 << 16


def test_outstanding_overshoot():
    assert request_path_overshoot() == OUTSTANDING_OVERSHOOT
    assert OUTSTANDING_LIMIT_MAX + OUTSTANDING_OVERSHOOT <= 255

    # Every further register on the issue path adds one
    assert request_path_overshoot(spine_stages=2) == OUTSTANDING_OVERSHOOT + 1


def test_counters_wrap_at_eight_bits(bound_port0):
    model = bound_port0
    for _ in range(300):
        model.lookup(0, region(0x10))
        model.complete(0, 0x21)
    assert model.issue_count[0][0x21] == (1 + 300) & 0xFF
    assert model.completion_count[0][0x21] == (1 + 300) & 0xFF
    assert model.drained()


# ============================================================================
# Rebind
# ============================================================================

def test_batch_binds_after_commit(model):
    program_decoder(model, 4, 0, 0x10, 0x10)
    program_slots(model, 4, 0, [0x80])
    stage(model, [(4, 0x80, make_entry(0x321, 2))])
    assert model.lookup(4, region(0x10)).status == UNBOUND
    write(model, REBIND_CTRL, 1)
    assert model.lookup(4, region(0x10)).dpid == 0x321
    assert read(model, REBIND_STATUS) == 1 << 16


def test_old_entry_before_commit_new_after(bound_port0):
    model = bound_port0
    program_decoder(model, 0, 1, 0x11, 0x11)
    program_slots(model, 0, 1, [0x22])
    program_decoder(model, 1, 0, 0x10, 0x10)
    program_slots(model, 1, 0, [0x21])
    run_batch(model, [(0, 0x22, make_entry(0x123, 0)), (1, 0x21, make_entry(0x123, 0))])

    old = model.lookup(0, region(0x10), tag=1)
    assert (old.status, old.dpid) == (OK, 0x123)
    run_batch(model, [(0, 0x21, make_entry(0x456, 3))])
    assert read(model, REBIND_STATUS) & 0xF == 1 | 4 << 1

    # Held binding blocks its port, younger requests queue behind it
    assert model.lookup(0, region(0x10), tag=2) is None
    assert model.lookup(0, region(0x11), tag=3) is None
    assert model.lookup(1, region(0x10), tag=4).dpid == 0x123

    assert model.complete(0, 0x21)
    assert not model.busy
    tail = model.decisions[0][-3:]
    assert [decision.tag for decision in tail] == [1, 2, 3]
    assert (tail[1].dpid, tail[1].ld, tail[1].egress) == (0x456, 3, 4)
    assert tail[2].dpid == 0x123
    assert model.lookup(0, region(0x10)).dpid == 0x456


def test_phases_step_by_step(bound_port0):
    model = bound_port0
    model.auto_rebind = False
    run_batch(model, [(0, 0x21, make_entry(0x456, 3))])
    phases = []
    while True:
        phases.append(read(model, REBIND_STATUS) & 0xF)
        if model.phase == 1:
            # Stage only fills the shadow bank, so this request is issued on the old entry
            assert model.lookup(0, region(0x10)).dpid == 0x123
        if model.phase == 4:
            assert not model.rebind_step()
            model.complete(0, 0x21)
        if not model.rebind_step():
            break
    assert phases == [1 | 1 << 1, 1 | 2 << 1, 1 | 3 << 1, 1 | 4 << 1, 1 | 5 << 1, 1 | 6 << 1, 0]
    assert read(model, REBIND_STATUS) == 2 << 16
    assert model.lookup(0, region(0x10)).dpid == 0x456


def test_commit_flips_every_port(bound_port0):
    model = bound_port0
    assert model.active == [1] * 8
    run_batch(model, [(7, 0x01, make_entry(0x001, 0))])
    assert model.active == [0] * 8
    assert model.lookup(0, region(0x10)).dpid == 0x123


def test_later_record_wins(model):
    program_decoder(model, 0, 0, 0x10, 0x10)
    program_slots(model, 0, 0, [0x05])
    run_batch(model, [(0, 0x05, make_entry(0x111, 1)), (0, 0x05, make_entry(0x222, 2))])
    assert model.lookup(0, region(0x10)).dpid == 0x222
    run_batch(model, [(0, 0x06, make_entry(0x333, 3))])
    assert model.lookup(0, region(0x10)).dpid == 0x222


def test_full_batch_of_256(model):
    program_decoder(model, 3, 0, 0x10, 0x10, iw=4)
    program_slots(model, 3, 0, range(0xF0, 0x100))
    run_batch(model, [(3, binding, make_entry(binding, 0)) for binding in range(256)])
    assert read(model, BATCH_COUNT) == 256
    assert model.lookup(3, region(0x10) | 0xF << 8).dpid == 0xFF


def test_commit_refused_with_zero_count(model):
    assert model.reg_write(REBIND_CTRL, 1) == SLVERR
    assert read(model, REBIND_STATUS) == 0


def test_commit_refused_above_256(model):
    # A count of 257 to 511 is outside the stated range of 1 to 256
    write(model, BATCH_COUNT, 257)
    assert model.reg_write(REBIND_CTRL, 1) == SLVERR
    assert not model.busy


def test_busy_refuses_staging_and_control(bound_port0):
    model = bound_port0
    model.lookup(0, region(0x10))
    run_batch(model, [(0, 0x21, make_entry(0x456, 3))])
    assert model.busy
    for address in (stage_entry_address(0), stage_key_address(0), stage_key_address(9), BATCH_COUNT, REBIND_CTRL):
        assert model.reg_write(address, 0x1234) == SLVERR
    assert model.reg_read(stage_entry_address(0)) == (0, SLVERR)
    assert read(model, BATCH_COUNT) == 1

    model.complete(0, 0x21)
    assert read(model, stage_entry_address(0)) == make_entry(0x456, 3)
    assert read(model, stage_key_address(0)) == stage_key_value(0, 0x21)
    assert read(model, stage_key_address(9)) == 0


def test_catch_up_refuses_next_batch(bound_port0):
    model = bound_port0
    model.auto_rebind = False
    run_batch(model, [(0, 0x21, make_entry(0x456, 3))])
    while model.phase != PHASE_CATCH_UP:
        model.complete(0, 0x21)
        assert model.rebind_step()
    assert read(model, REBIND_STATUS) & 0xF == 1 | PHASE_CATCH_UP << 1
    assert model.lookup(0, region(0x10)).dpid == 0x456

    # The next batch's record 0 and its commit, while catch-up still reads row 0
    assert model.reg_write(stage_entry_address(0), make_entry(0x777, 7)) == SLVERR
    assert model.reg_write(stage_key_address(0), stage_key_value(0, 0x22)) == SLVERR
    assert model.reg_read(stage_key_address(0)) == (0, SLVERR)
    assert model.reg_write(BATCH_COUNT, 1) == SLVERR
    assert model.reg_write(REBIND_CTRL, 1) == SLVERR

    assert model.rebind_step()
    assert not model.busy
    model.auto_rebind = True
    run_batch(model, [(0, 0x22, make_entry(0x777, 7))])
    assert model.lookup(0, region(0x10)).dpid == 0x456


def test_stage_entry_held_until_key(model):
    write(model, stage_entry_address(2), 0x123)
    assert read(model, stage_entry_address(2)) == 0
    write(model, stage_key_address(2), stage_key_value(6, 0x44))
    assert read(model, stage_entry_address(2)) == 0x123
    assert read(model, stage_key_address(2)) == 0x4406


def test_inject_covers_stage_and_catch_up(bound_port0):
    model = bound_port0
    run_batch(model, [(0, 0x21, make_entry(0x456, 1))], inject=ecc_inject_value(33, 0))
    assert read(model, ECC_INJECT) == 0
    assert model.lookup(0, region(0x10)).status == ECC

    # The next batch flips onto the bank written by catch-up
    run_batch(model, [(0, 0x30, make_entry(0x001, 0))])
    assert model.lookup(0, region(0x10)).status == ECC
    assert read(model, ecc_count_address(0)) == 2 << 16


def test_inject_cleared_at_batch_end(bound_port0):
    model = bound_port0
    model.auto_rebind = False
    run_batch(model, [(0, 0x21, make_entry(0x456, 1))], inject=ecc_inject_value(bit_b=30))
    while model.phase != 6:
        assert read(model, ECC_INJECT) == 0x5E00
        model.rebind_step()
    model.rebind_step()
    assert read(model, ECC_INJECT) == 0
    assert model.lookup(0, region(0x10)).dpid == 0x456
    assert read(model, ecc_count_address(0)) == 1


def test_inject_same_bit_twice_inverts_once(bound_port0):
    model = bound_port0
    run_batch(model, [(0, 0x21, make_entry(0x456, 1))], inject=ecc_inject_value(7, 7))
    assert model.lookup(0, region(0x10)).dpid == 0x456
    assert read(model, ecc_count_address(0)) == 1


def test_inject_leaves_other_records_alone(bound_port0):
    model = bound_port0
    program_decoder(model, 1, 0, 0x10, 0x10)
    program_slots(model, 1, 0, [0x21])
    run_batch(model, [(1, 0x21, make_entry(0x456, 1))], inject=ecc_inject_value(2, 3))
    assert model.lookup(1, region(0x10)).status == ECC
    assert model.lookup(0, region(0x10)).status == OK
    assert read(model, DEC_ERROR) == 1 << 9


# ============================================================================
# Resets
# ============================================================================

def test_core_reset(bound_port0):
    model = bound_port0
    model.lookup(0, region(0x10))
    for address, value in ((OUTSTANDING_LIMIT, 100), (ECC_INJECT, 0x41), (BATCH_COUNT, 9)):
        write(model, address, value)
    model.complete(5, 0)
    model.lookup(0, region(0x90))

    model.core_reset_begin()
    assert not model.host_ready(0)
    assert model.reg_read(OUTSTANDING_LIMIT) == (0, None)
    assert model.reg_write(OUTSTANDING_LIMIT, 1) is None
    assert model.reg_read(CORE_STATUS) == (0, OKAY)
    assert model.reg_read(ID) == (0x50425201, OKAY)
    with pytest.raises(PortNotReady):
        model.complete(0, 0x21)
    model.core_reset_end()

    assert read(model, CORE_STATUS) == 1
    for address in (DEC_ERROR, DROPPED, BATCH_COUNT, REBIND_STATUS, OUTSTANDING_LO, ECC_INJECT,
                    dec_base_address(0, 0), dec_limit_address(0, 0), dec_ctrl_address(0, 0)):
        assert read(model, address) == 0, hex(address)
    assert read(model, OUTSTANDING_LIMIT) == 240
    assert model.lookup(0, region(0x10)).status == NO_HIT

    program_decoder(model, 0, 0, 0x10, 0x10)
    program_slots(model, 0, 0, [0x21])
    assert model.lookup(0, region(0x10)) == Decision(UNBOUND, binding=0x21)
    assert model.issue_count[0][0x21] == 0


def test_core_reset_cancels_batch_and_held_requests(bound_port0):
    model = bound_port0
    model.lookup(0, region(0x10))
    run_batch(model, [(0, 0x21, make_entry(0x456, 3))])
    assert model.lookup(0, region(0x10), tag=0x5) is None
    made = len(model.decisions[0])

    model.core_reset()
    assert not model.busy
    assert model.held == [set()] * 8
    assert model.active == [0] * 8
    assert len(model.decisions[0]) == made
    assert read(model, REBIND_STATUS) == 0

    # The staging SRAM is not guaranteed, so software writes the batch again
    program_decoder(model, 0, 0, 0x10, 0x10)
    program_slots(model, 0, 0, [0x21])
    run_batch(model, [(0, 0x21, make_entry(0x456, 3))])
    assert model.lookup(0, region(0x10)).dpid == 0x456


def test_register_reset_leaves_core_running(bound_port0):
    model = bound_port0
    write(model, OUTSTANDING_LIMIT, 77)
    model.lookup(0, region(0x10))
    run_batch(model, [(0, 0x21, make_entry(0x456, 3))])
    assert model.lookup(0, region(0x10), tag=9) is None

    model.register_reset_begin()
    assert model.reg_read(ID) == (0, None)
    assert model.reg_write(OUTSTANDING_LIMIT, 1) is None
    assert model.complete(0, 0x21)
    assert model.decisions[0][-1].tag == 9
    assert model.decisions[0][-1].dpid == 0x456
    model.register_reset_end()

    assert read(model, OUTSTANDING_LIMIT) == 77
    assert read(model, REBIND_STATUS) == 2 << 16


def test_core_reset_cuts_access_in_flight(bound_port0):
    model = bound_port0
    route_read = model.start_access(dpid_route_address(0x123 // 8))
    limit_write = model.start_access(OUTSTANDING_LIMIT, 100)
    id_read = model.start_access(ID)

    # One clk cycle of rst_n is enough
    model.core_reset()
    assert model.finish_access(route_read) == (0, SLVERR)
    assert model.finish_access(limit_write) == SLVERR
    assert model.finish_access(id_read) == (ID_VALUE, OKAY)
    assert read(model, OUTSTANDING_LIMIT) == 240

    model.core_reset_begin()
    assert model.start_access(OUTSTANDING_LIMIT) is None
    status_read = model.start_access(CORE_STATUS)
    model.core_reset_end()
    assert model.finish_access(status_read) == (1, OKAY)


def test_register_reset_abandons_access(bound_port0):
    model = bound_port0
    write(model, OUTSTANDING_LIMIT, 77)
    route_read = model.start_access(dpid_route_address(0x123 // 8))
    model.register_reset()

    # The next access gets its own data even if the old done comes later
    limit_read = model.start_access(OUTSTANDING_LIMIT)
    assert model.finish_access(limit_read) == (77, OKAY)
    assert model.finish_access(route_read) is None
    route_write = model.start_access(dpid_route_address(0x456 // 8), 0x3000_0000)
    assert model.finish_access(route_write) == OKAY
    assert model.lookup(0, region(0x10)).egress == 9
    assert read(model, dpid_route_address(0x456 // 8)) == 0x3000_0000


# ============================================================================
# Rev B unbound flag
# ============================================================================

@pytest.fixture
def rev_b():
    """Rev B, every host port with decoder 0 over region 0x10 on unbound binding 0x99."""
    model = PbrModel(revision="B")
    for port in range(8):
        program_decoder(model, port, 0, 0x10, 0x10)
        program_slots(model, port, 0, [0x99])
    return model


def decide_unbound(model, ports):
    for port in ports:
        assert model.lookup(port, region(0x10)).status == UNBOUND


def unbound_flag(model):
    """UNBOUND_SEEN and UNBOUND_HOST, with bits 31:20 reserved."""
    value = read(model, DEC_ERROR)
    assert value >> 20 == 0
    return value >> 16 & 1, value >> 17 & 7


@pytest.mark.parametrize("ports, host", [
    ((4,), 4),
    ((2, 5), 2),
    ((5, 2), 2),
    ((7, 3, 6), 3),
    ((7, 6, 5, 4, 3, 2, 1, 0), 0),
])
def test_unbound_flag_takes_lowest_host(rev_b, ports, host):
    decide_unbound(rev_b, ports)
    rev_b.cycle(dec_ready=ports)
    assert unbound_flag(rev_b) == (1, host)


def test_unbound_transfer_while_set_keeps_fields(rev_b):
    decide_unbound(rev_b, [5, 2, 0])
    rev_b.cycle(dec_ready=[5])
    rev_b.cycle(dec_ready=[2, 0])
    assert unbound_flag(rev_b) == (1, 5)


@pytest.mark.parametrize("ports, host", [((5,), 5), ((6, 4), 4)])
def test_clear_meets_unbound_transfer(rev_b, ports, host):
    decide_unbound(rev_b, [2])
    rev_b.cycle(dec_ready=[2])
    decide_unbound(rev_b, ports)
    rev_b.cycle(dec_ready=ports, dec_error_write=1 << 16)
    assert unbound_flag(rev_b) == (1, host)


def test_unbound_flag_waits_for_dec_ready(rev_b):
    decide_unbound(rev_b, [5])
    rev_b.cycle()
    assert unbound_flag(rev_b) == (0, 0)

    # Ready without a decision
    rev_b.cycle(dec_ready=[0, 1])
    assert unbound_flag(rev_b) == (0, 0)

    # Later decision, lower host
    decide_unbound(rev_b, [2])
    rev_b.cycle(dec_ready=[5, 2])
    assert unbound_flag(rev_b) == (1, 2)


def test_dec_ready_takes_oldest_decision(rev_b):
    assert rev_b.lookup(3, region(0x11)).status == NO_HIT
    decide_unbound(rev_b, [3])
    rev_b.cycle(dec_ready=[3])
    assert unbound_flag(rev_b) == (0, 0)
    rev_b.cycle(dec_ready=[3])
    assert unbound_flag(rev_b) == (1, 3)
    rev_b.cycle(dec_ready=[3])
    assert rev_b.decisions_taken[3] == 2


def test_unbound_clear_alone(rev_b):
    decide_unbound(rev_b, [6])
    rev_b.cycle(dec_ready=[6])

    # Writes without bit 16
    write(rev_b, DEC_ERROR, 0xFFFE_FFFF)
    assert unbound_flag(rev_b) == (1, 6)

    # Clear keeps the host
    write(rev_b, DEC_ERROR, 1 << 16)
    assert unbound_flag(rev_b) == (0, 6)

    decide_unbound(rev_b, [3])
    rev_b.cycle(dec_ready=[3])
    assert unbound_flag(rev_b) == (1, 3)


def test_register_reset_leaves_unbound_flag(rev_b):
    decide_unbound(rev_b, [4])
    rev_b.cycle(dec_ready=[4])
    rev_b.register_reset()
    assert unbound_flag(rev_b) == (1, 4)


def test_core_reset_clears_unbound_flag(rev_b):
    decide_unbound(rev_b, [6, 3])
    rev_b.cycle(dec_ready=[6])
    rev_b.core_reset()
    assert unbound_flag(rev_b) == (0, 0)

    # Waiting decision lost
    rev_b.cycle(dec_ready=[3])
    assert unbound_flag(rev_b) == (0, 0)


def test_rev_a_reads_zero_above_bit_15(model):
    for port in (2, 5):
        program_decoder(model, port, 0, 0x10, 0x10)
        program_slots(model, port, 0, [0x99])
        assert model.lookup(port, region(0x10)).status == UNBOUND
    model.cycle(dec_ready=[2, 5])
    assert read(model, DEC_ERROR) == 0
    write(model, DEC_ERROR, 0xFFFF_FFFF)
    assert read(model, DEC_ERROR) == 0
