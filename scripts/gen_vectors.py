#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py : lookup vectors from the reference model
# ============================================================================

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import pbr_model as pbr  # noqa: E402

SEED = 0x50425201
RANDOM_REQUESTS = 128
POOL_SIZE = 40
BOUND_PER_PORT = 30
DPID_POOL = 48

KIND_WRITE = 0x1
KIND_POLL = 0x2
KIND_READ = 0x3
KIND_REQUEST = 0x4
KIND_END = 0xF

ENABLED = [0, 1, 2, 3, 4, 5, 7]
MODES = [0, 1, 2, 3, 4, 8, 9, 10, 5, 13]
STATUS_NAMES = {pbr.OK: "OK", pbr.NO_HIT: "NO_HIT", pbr.UNBOUND: "UNBOUND", pbr.ECC: "ECC"}


# ----------------------------------------------------------------------------
# Item recorder
# ----------------------------------------------------------------------------

class Recorder:
    def __init__(self):
        self.model = pbr.PbrModel()
        self.lines = []
        self.counts = {"write": 0, "poll": 0, "read": 0, "request": 0}
        self.statuses = {name: 0 for name in STATUS_NAMES.values()}

    def comment(self, text):
        self.lines.append(f"// {text}")

    def _register_line(self, kind, resp, addr, value, mask):
        return f"{kind:x}_{resp:x}_{addr:04x}_{value:08x}_{mask:08x}_000000"

    def write(self, addr, data, resp=pbr.OKAY):
        assert self.model.reg_write(addr, data) == resp, hex(addr)
        self.lines.append(self._register_line(KIND_WRITE, resp, addr, data, 0))
        self.counts["write"] += 1

    def poll(self, addr, mask, value):
        data, resp = self.model.reg_read(addr)
        assert resp == pbr.OKAY and data & mask == value, hex(addr)
        self.lines.append(self._register_line(KIND_POLL, pbr.OKAY, addr, value, mask))
        self.counts["poll"] += 1

    def read(self, addr, mask=0xFFFFFFFF):
        data, resp = self.model.reg_read(addr)
        assert resp is not None
        self.lines.append(self._register_line(KIND_READ, resp, addr, data & mask, mask))
        self.counts["read"] += 1

    def request(self, port, addr, opcode, tag):
        assert self.model.host_ready(port)
        decision = self.model.lookup(port, addr, opcode, tag)
        assert decision is not None
        self.lines.append(
            f"{KIND_REQUEST:x}_{port:x}_{addr:013x}_{opcode:02x}_{tag:03x}_"
            f"{decision.status:x}_{decision.egress:x}_{decision.dpid:03x}_"
            f"{decision.ld:x}_{decision.binding:02x}"
        )
        self.counts["request"] += 1
        self.statuses[STATUS_NAMES[decision.status]] += 1

    def end(self):
        self.lines.append(self._register_line(KIND_END, 0, 0, 0, 0))

    def batch(self, records, inject=0):
        for record, (port, binding, entry) in enumerate(records):
            self.write(pbr.stage_entry_address(record), entry)
            self.write(pbr.stage_key_address(record), pbr.stage_key_value(port, binding))
        self.write(pbr.BATCH_COUNT, len(records))
        if inject:
            self.write(pbr.ECC_INJECT, inject)
        self.write(pbr.REBIND_CTRL, 1)
        self.poll(pbr.REBIND_STATUS, 0x1, 0)
        self.read(pbr.REBIND_STATUS)
        self.read(pbr.ECC_INJECT)


# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------

def plan_decoders(rng):
    """Decoder settings per port: {decoder: (base, limit, ctrl)}."""
    plan = []
    mode_index = 0
    for port in range(pbr.HOST_PORTS):
        decoders = {}
        for decoder in range(6):
            base = rng.randrange(0x1000, 0xFF0000)
            limit = base + rng.randrange(0, 16)
            iw = MODES[mode_index % len(MODES)]
            mode_index += 1
            decoders[decoder] = (base, limit, pbr.dec_ctrl_value(1, iw, rng.randrange(8)))

        # Decoder 7 covers decoder 2 and both sides of it, decoder 6 is
        # disabled over the top of decoder 7 and beyond it
        base2, limit2, _ = decoders[2]
        base7 = base2 - rng.randrange(1, 9)
        limit7 = limit2 + rng.randrange(1, 9)
        decoders[7] = (base7, limit7, pbr.dec_ctrl_value(1, MODES[mode_index % len(MODES)], rng.randrange(8)))
        mode_index += 1
        decoders[6] = (limit7 - 2, limit7 + 20, pbr.dec_ctrl_value(0, 0, 0))

        # Enabled with base above limit, never hits
        base9 = rng.randrange(0x1000, 0xFF0000)
        decoders[9] = (base9, base9 - 1, pbr.dec_ctrl_value(1, 0, 0))
        plan.append(decoders)
    return plan


def configure(recorder, rng):
    model = recorder.model
    recorder.comment("configuration")
    recorder.poll(pbr.CORE_STATUS, 0x1, 1)
    recorder.read(pbr.ID)
    recorder.write(pbr.OUTSTANDING_LIMIT, 0xFF)
    recorder.read(pbr.OUTSTANDING_LIMIT)
    recorder.write(0x0008, 0x1, resp=pbr.SLVERR)

    # Decoders
    plan = plan_decoders(rng)
    for port, decoders in enumerate(plan):
        for decoder in sorted(decoders):
            base, limit, ctrl = decoders[decoder]
            recorder.write(pbr.dec_base_address(port, decoder), base)
            recorder.write(pbr.dec_limit_address(port, decoder), limit)
            recorder.write(pbr.dec_ctrl_address(port, decoder), ctrl)

    # Interleave slots from a pool of bindings per port. The bindings that the
    # batches treat specially and two unbound ones are placed in slots that the
    # way sweep reaches.
    pools = [rng.sample(range(pbr.BINDINGS), POOL_SIZE) for _ in range(pbr.HOST_PORTS)]
    bound = [pool[:BOUND_PER_PORT] for pool in pools]
    for port, decoders in enumerate(plan):
        slots = {decoder: [rng.choice(pools[port]) for _ in range(16)] for decoder in ENABLED}
        used = [(decoder, way) for decoder in ENABLED
                for way in range(pbr.interleave_ways(decoders[decoder][2] >> 4))]
        required = bound[port][:5] + pools[port][BOUND_PER_PORT:BOUND_PER_PORT + 2]
        for binding, (decoder, way) in zip(required, rng.sample(used, len(required))):
            slots[decoder][way] = binding
        for decoder in ENABLED:
            for m in range(4):
                row = sum(binding << 8 * k for k, binding in enumerate(slots[decoder][4 * m:4 * m + 4]))
                recorder.write(pbr.interleave_address(port, 4 * decoder + m), row)

    # Route words of every DPID that an entry can carry
    dpids = rng.sample(range(pbr.DPIDS), DPID_POOL)
    for word in sorted({dpid // 8 for dpid in dpids}):
        recorder.write(pbr.dpid_route_address(word), rng.getrandbits(32))

    # Batch 1 binds most of each pool, with one record per port repeated later
    records = []
    for port in range(pbr.HOST_PORTS):
        for binding in bound[port]:
            records.append((port, binding, pbr.make_entry(rng.choice(dpids), rng.randrange(16))))
    rng.shuffle(records)
    for port in range(pbr.HOST_PORTS):
        records.append((port, bound[port][0], pbr.make_entry(rng.choice(dpids), rng.randrange(16))))
    recorder.comment("batch 1: bind")
    recorder.batch(records)

    # Batch 2 rebinds two bindings per port and unbinds one, all with one inverted bit
    records = []
    for port in range(pbr.HOST_PORTS):
        for binding in bound[port][1:3]:
            records.append((port, binding, pbr.make_entry(rng.choice(dpids), rng.randrange(16))))
        records.append((port, bound[port][3], 0))
    recorder.comment("batch 2: single-bit error injected")
    recorder.batch(records, inject=pbr.ecc_inject_value(bit_a=rng.randrange(34)))

    # Batch 3 rebinds one binding per port with two inverted bits
    first, second = rng.sample(range(34), 2)
    records = []
    for port in range(pbr.HOST_PORTS):
        records.append((port, bound[port][4], pbr.make_entry(rng.choice(dpids), rng.randrange(16))))
    recorder.comment("batch 3: double-bit error injected")
    recorder.batch(records, inject=pbr.ecc_inject_value(first, second))

    assert not model.busy
    return plan


# ----------------------------------------------------------------------------
# Requests
# ----------------------------------------------------------------------------

def address_for(model, rng, port, decoder, way, upper):
    """Random address in region `upper` whose way on `decoder` is `way`."""
    settings = model.decoders[port][decoder]
    while True:
        addr = upper << pbr.RANGE_LSB | rng.getrandbits(pbr.RANGE_LSB)
        if pbr.interleave_way(addr, settings.iw, settings.ig) == way:
            return addr


def requests(recorder, rng, plan):
    model = recorder.model
    items = []

    # Every way of every enabled decoder
    for port, decoders in enumerate(plan):
        for decoder in ENABLED:
            base, limit, ctrl = decoders[decoder]
            iw = ctrl >> 4 & 0xF
            for way in range(pbr.interleave_ways(iw)):
                upper = rng.randrange(base, limit + 1)
                if decoder == 7:
                    upper = rng.choice([base, limit])
                items.append((port, address_for(model, rng, port, decoder, way, upper)))

    # Random traffic, misses and the decoder 6 and 7 overlap
    for _ in range(RANDOM_REQUESTS):
        port = rng.randrange(pbr.HOST_PORTS)
        decoders = plan[port]
        choice = rng.randrange(10)
        if choice < 6:
            base, limit, _ = decoders[rng.choice(ENABLED)]
            addr = rng.randrange(base, limit + 1) << pbr.RANGE_LSB | rng.getrandbits(pbr.RANGE_LSB)
        elif choice < 8:
            base, limit, _ = decoders[6]
            addr = rng.randrange(base, limit + 1) << pbr.RANGE_LSB | rng.getrandbits(pbr.RANGE_LSB)
        elif choice < 9:
            base, _, _ = decoders[9]
            addr = base << pbr.RANGE_LSB | rng.getrandbits(pbr.RANGE_LSB)
        else:
            addr = rng.getrandbits(pbr.ADDR_BITS)
        items.append((port, addr))

    rng.shuffle(items)
    recorder.comment("requests")
    for port, addr in items:
        recorder.request(port, addr, rng.getrandbits(5), rng.getrandbits(12))


def final_checks(recorder):
    recorder.comment("final register checks")
    for address in (pbr.DEC_ERROR, pbr.DROPPED, pbr.OUTSTANDING_LO, pbr.OUTSTANDING_HI, pbr.REBIND_STATUS):
        recorder.read(address)
    for slice_index in range(pbr.SLICES):
        recorder.read(pbr.ecc_count_address(slice_index))


# ============================================================================
# Output
# ============================================================================

README = """\
==============
Lookup vectors
==============

The file ``lookup_vectors.hex`` holds one fixed configuration of
Hatchery-PBR, a stream of requests and the decision that the reference model
(``model/pbr_model.py``) gives for each request. It is generated by
scripts/gen_vectors.py with seed 0x{seed:08X} and must not be edited by hand.
A testbench loads it with ``$readmemh`` into an array of 112-bit words and
replays it from the first word to the END word. Lines starting with ``//``
are comments, and underscores separate the fields.

1 Replay
========

Items are executed in file order. A register item starts after every earlier
item has finished, and a request item is finished when its decision has been
received. Consecutive request items may be in flight together, and the
requests of one host port must be offered in file order. The decisions of
one host port come back in that order, and the order between host ports is
free. The bench starts the replay after ``rst_n`` and ``reg_rst_n`` have
been released. It never needs to return a completion report, because no host
port reaches the outstanding limit.

The final OUTSTANDING_LO and OUTSTANDING_HI checks expect every OK decision
to be outstanding. A bench that returns completion reports during the replay
must skip these two checks.

2 Line format
=============

Every line is 28 hex digits (112 bits). Bits [111:108] give the kind of the
item, as listed in the following table.

====  =======  ================================================================
Kind  Name     Action
====  =======  ================================================================
1     WRITE    AXI4-Lite write of DATA to ADDRESS with WSTRB all ones, the
               response must equal RESP
2     POLL     AXI4-Lite read of ADDRESS, repeated until (RDATA and MASK)
               equals DATA, every response must be OKAY
3     READ     One AXI4-Lite read of ADDRESS, the response must equal RESP and
               (RDATA and MASK) must equal DATA
4     REQUEST  One request on host port HOST, then the decision check
F     END      End of the vectors
====  =======  ================================================================

The register items (kinds 1, 2, 3 and F) use the fields in the following
table.

=========  ========  ===========================================
Bits       Field     Description
=========  ========  ===========================================
[111:108]  KIND      Item kind
[107:104]  RESP      Expected response, 0 (OKAY) or 2 (SLVERR)
[103:88]   ADDRESS   Register address
[87:56]    DATA      Write data, or expected read data
[55:24]    MASK      Read data bits that are compared
[23:0]     reserved  Zero
=========  ========  ===========================================

A request item uses the fields in the following table. The expected
decision is compared with every ``dec_*`` field, including the fields that
the status leaves at zero, and ``dec_tag`` and ``dec_opcode`` must equal TAG
and OPCODE.

=========  ==========  ==========================================
Bits       Field       Description
=========  ==========  ==========================================
[111:108]  KIND        4
[107:104]  HOST        Host port, 0 to 7
[103:52]   ADDR        ``host_addr``
[51:44]    OPCODE      ``host_opcode`` in bits [48:44]
[43:32]    TAG         ``host_tag``
[31:28]    STATUS      Expected ``dec_status``
[27:24]    EGRESS      Expected ``dec_egress``
[23:12]    DPID        Expected ``dec_dpid``
[11:8]     LD          Expected ``dec_ld``
[7:0]      BINDING     Expected ``dec_binding``
=========  ==========  ==========================================

3 Content
=========

Seven decoders of every host port can hit. Together they use every IW mode
(1, 2, 4, 8, 16, 3, 6 and 12 ways, and the reserved modes 5 and 13) with
random IG. Decoder 7 covers decoder 2, so decoder 2 wins inside
its own range. Decoder 6 is disabled and covers the top of decoder 7 and the
space beyond it, and decoder 9 is enabled with BASE above LIMIT. Three
rebind batches follow. The first binds 30 of the 40 binding indices that
the interleave slots of each port use and repeats one record per port, the
second runs with one code word bit inverted, and the third with two. The
requests cover every way of every enabled decoder, followed by random
traffic and misses.

The file holds the items listed in the following table.

==========================  =====
Item                        Count
==========================  =====
WRITE                       {write}
POLL                        {poll}
READ                        {read}
REQUEST                     {request}
Decisions OK                {OK}
Decisions NO_HIT            {NO_HIT}
Decisions UNBOUND           {UNBOUND}
Decisions ECC               {ECC}
Data lines, END included    {total}
==========================  =====

4 Regeneration
==============

The vectors are regenerated from the repository root with
``python3 scripts/gen_vectors.py``. The test ``tests/test_vectors.py`` fails
when the committed files differ from a fresh generation.
"""


def generate(seed=SEED):
    rng = random.Random(seed)
    recorder = Recorder()
    plan = configure(recorder, rng)
    requests(recorder, rng, plan)
    final_checks(recorder)
    recorder.end()

    header = [
        "// lookup_vectors.hex : generated by scripts/gen_vectors.py, do not edit",
        f"// seed 0x{seed:08X}, line format in README.rst",
    ]
    hex_text = "\n".join(header + recorder.lines) + "\n"
    total = sum(1 for line in recorder.lines if not line.startswith("//"))
    readme_text = README.format(seed=seed, total=total, **recorder.counts, **recorder.statuses)
    return hex_text, readme_text


def main():
    parser = argparse.ArgumentParser(description="Write the lookup vectors and their README.")
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--seed", type=lambda text: int(text, 0), default=SEED)
    args = parser.parse_args()

    hex_text, readme_text = generate(args.seed)
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "lookup_vectors.hex").write_text(hex_text)
    (args.out / "README.rst").write_text(readme_text)


if __name__ == "__main__":
    main()
