==========================
Hatchery-PBR specification
==========================

1 Design
========

Hatchery-PBR is the port-based routing and binding lookup engine of a 16-port
CXL fabric switch, built in ASAP7 for 1.0 GHz. It gives every CXL.mem and
CXL.io request from one of eight host ports an egress port, a DPID and a
logical device (LD), and it lets the fabric manager rebind a batch of
bindings atomically while traffic runs. The ports, the registers and the
outcome of requests that meet on one resource are specified in the
Hatchery-PBR interface specification and are not repeated here.

The engine is built as three levels. The lookup slice (``pbr_slice``) is
hardened once and placed four times as ``u_slice0`` to ``u_slice3``. Slice s
serves host ports 2s and 2s+1 at one lookup per cycle. The rebind controller
(``pbr_rebind``) is hardened once and placed as ``u_rebind``. The top
(``pbr_top``) holds the AXI4-Lite register block, the spine between the
partitions and the port registers. The block has about 122,000 placed
instances (22,000 in each slice, 24,300 in the controller and 10,000 at the
top, about 56,000 unique) and 33 SRAM macros. The controller was first
estimated at 18,000 cells, for a block of 116,000. Its synthesis from the
frozen RTL gives 24,262 cells with nothing cut or padded, most of the excess
lying in the completion merge and the report ranking, so its planned size is
24,300 (section 7.8).

The engine performs four lookups per cycle, which serves a 64-byte request
every two cycles on each of the eight host ports.

The names in the following table are fixed. The RTL, the constraints and the
sign-off configurations use them as written.

=============================  =================================================
Item                           Name
=============================  =================================================
Levels                         ``pbr_top``, ``pbr_slice``, ``pbr_rebind``
Partition instances            ``u_slice0`` to ``u_slice3``, ``u_rebind``
Core clock, 1.0 GHz            ``clk``
Register clock, 500 MHz        ``reg_clk`` (top only)
Core reset                     ``rst_n``, active low, synchronous to ``clk``
Register reset                 ``reg_rst_n``, active low, synchronous to
                               ``reg_clk`` (top only)
Modes                          ``func``, ``shift``
Top port prefixes              ``host_`` (west), ``dec_`` (east), ``cpl_``
                               (south), ``axil_`` (north), ``scan_``
Sizing parameter               ``DECODERS_PER_PORT``, 18 (range 8 to 32)
Spine depth                    ``SPINE_STAGES``, 1
=============================  =================================================

2 Targets
=========

Timing is signed off at the SS corner (0.63 V, 100 C) with on-chip variation
taken as 5% derates. Hold is also met at the FF corner. The targets are
listed in the following table.

==============================  ================================================
Target                          Value
==============================  ================================================
Throughput                      4 lookups per cycle
Decision latency                At most 12 ``clk`` cycles from the accepted
                                request, without contention
Core clock ``clk``              1.0 GHz
Register clock ``reg_clk``      500 MHz, ``clk`` divided by two in the chip's
                                clock unit, edges aligned, timed with ``clk``
Scan shift                      100 MHz
Clock uncertainty               Setup 30 ps, hold 8 ps
Host request inputs (west)      Input delay 400 ps
Decision outputs (east)         Output delay 450 ps
Completion inputs (south)       Input delay 550 ps
AXI4-Lite (north)               800 ps of the 2 ns period, both directions
Modes                           Functional and scan shift, full scan, clock
                                gating
Insertion delay                 At most 350 ps inside a partition and 595 ps
                                from the block pin to any flop
Clock skew                      At most 80 ps in a partition and 100 ps
                                across the block
SLVT cells                      At most 25% of the cells
Starting utilization            53% in the slice, 52% in the controller,
                                near-square outlines fixed at RTL freeze
Plain channels                  At most 10 um wide
Routing layers                  Partitions M1 to M6, top M1 to M7, M8 and M9
                                for power
Static IR drop                  At most 2.5% per rail, shared as 1.75% at the
                                top and 0.75% in each partition
SRAM power for IR analysis      3 mW per single-port and 2 mW per two-port
                                macro
Spare cells                     2% of each level's instances, every kind
                                within 15 um of any logic
Rev B                           Two changes (section 11), made with rev A's
                                spare cells, with changes on V1 and above only
==============================  ================================================

The budgets of the backward ready signals, the resets and the scan ports are
given in section 9 of the Hatchery-PBR interface specification.

3 Lookup slice
==============

3.1 Units
---------

For each of its two host ports the slice holds a request queue of 8 entries,
``DECODERS_PER_PORT`` HDM range decoders in flops, an active and a shadow
binding bank, 256 held flags in flops and a decision queue of 8 entries. The
two ports share the interleave-target SRAM, one copy of the DPID route table,
the lookup pipeline with its SEC-DED decoder, and the configuration and
rebind interface to the top.

3.2 Memories
------------

The slice contains the six macros listed in the following table.

===================  ===================  =====  =====================================
Memory               Macro                Count  Content
===================  ===================  =====  =====================================
Interleave targets   ``fakeram7_256x32``  1      Four 8-bit binding indices a row,
                                                 slot {port, decoder, way}
Binding banks        ``fakeram7_256x34``  4      Active and shadow bank of each port,
                                                 27 data bits and 7 check bits
DPID route table     ``fakeram7_64x256``  1      4,096 egress ports of 4 bits, 64 a
                                                 row
===================  ===================  =====  =====================================

3.3 Pipeline
------------

The lookup pipeline is given in the following table. Cycle 0 is the cycle in
which ``host_valid`` and ``host_ready`` are high at the top.

=====  =========================================================================
Cycle  Work
=====  =========================================================================
0      Request taken into the top host port register
1      Top host port register to the slice request queue
2      Grant between the two ports. Compare of address bits 51:28 with base
       and limit of every decoder of the granted port. Residue modulo 3 of the
       address for every granularity.
3      First hit. Interleave way (power of two, or 3, 6 and 12 ways from the
       residue). Interleave SRAM address {port, decoder, way[3:2]}.
4      Interleave SRAM read and slot select. Bank bit taken from the port's
       active bank. Binding bank address.
5      Binding bank read and SEC-DED correction. Held flag read.
6      Valid, held and bank bit checks. DPID table address. Issue event to the
       controller for an OK decision.
7      DPID table read and 4-bit entry select. Decision queue write.
8      Slice decision register to the top decision port register
9      ``dec_valid`` high at the pins
=====  =========================================================================

The decoder compare feeds the interleave SRAM address, so the compare and the
way calculation are split over cycles 2 and 3.

3.4 Grant
---------

The grant alternates between the two ports, and a port without a request,
or without a free decision-queue entry, gives its slot to the other port. A
port is granted only when its decision queue has a free entry for the
request, counting the requests already in the pipeline. A low ``dec_ready``
therefore never stalls an SRAM read, and the pipeline has no stall
condition.

3.5 Held bindings, squash and replay
------------------------------------

A request whose binding is held is not issued. In cycle 6 its port is marked
blocked, the port's younger requests in cycles 2 to 5 are squashed, and the
port's request queue is rewound to the blocked request. The request queue
keeps each request until its cycle 6 check for this reason, and the request
order of the port is kept. The other port is not affected. In rev A a
blocked port keeps its alternation slot and replays its head request in it
until the commit clears the held flag. Rev B changes this rule (section
11.1).

3.6 Bank bit check
------------------

Each request carries the bank bit that it took in cycle 4. A commit can flip
the active banks while a request is between cycle 4 and cycle 6. In cycle 6 a
request whose bank bit differs from its port's active bank is treated as held
and replayed, so it reads the new bank. Without this check such a request
would leave with the old entry after its binding had been declared drained
(finding R1 of the Hatchery-PBR design review).

3.7 Configuration bubbles
-------------------------

At full load the interleave SRAM and the DPID table are read in every cycle,
so a configuration access takes a bubble in the grant (finding R6). An
interleave write and a read of either table take one bubble. The DPID macro
has no write mask, so a ``DPID_ROUTE`` write reads its 256-bit row in one
bubble and writes the merged row in a second bubble. The top sends the write
to all four slices, and every copy does the same.

3.8 Poll bubbles
----------------

When ``poll_bubble`` is asserted, the slice leaves one grant slot idle within
8 cycles and sends no issue event for it. Successive bubbles alternate between
the two ports. The controller asks a slice at most once in 16 cycles and
reads its counters in the cycle that the missing issue event leaves free
(section 4.7 and finding R5).

3.9 Reset sweep
---------------

After ``rst_n`` rises the slice writes the unbound entry (all 34 bits zero,
which is a valid code word) into all 256 rows of its four binding banks in
256 cycles, with ``req_ready`` low. The held flags are cleared and bank 0 is
active for both ports. ``init_done`` then rises. Every binding starts unbound
and both banks of a port match (finding R3).

4 Rebind controller
===================

4.1 Units
---------

The controller contains the staging SRAM, the issue and completion counters
with their read-modify-write pipelines, the completion queues, the outstanding
counts of the eight host ports, the rebind sequencer and its own
configuration registers.

4.2 Memories
------------

The controller contains the nine macros listed in the following table.

=====================  =======================  =====  ================================
Memory                 Macro                    Count  Content
=====================  =======================  =====  ================================
Batch staging          ``fakeram_256x64``       1      Up to 256 rebind records (host
                                                       port, binding, entry)
Issue counters         ``fakeregfile_64x64``    4      One per slice, 512 bindings of
                                                       8 bits
Completion counters    ``fakeregfile_64x64``    4      One per slice, 512 bindings of
                                                       8 bits
=====================  =======================  =====  ================================

4.3 Counter pipelines
---------------------

Each counter macro has its own read-modify-write pipeline, placed at its pin
edge. It takes one update every cycle, and two updates of one binding can
arrive on consecutive cycles. The row is read from the macro's read port and
written back through its write port with the write mask. The loop of 8-bit
add, row address compare and forward of the result into the next update
closes in one cycle beside the macro, which is why the pipeline and the macro
are kept together. A slice sends at most one issue event per cycle, so an
issue pipeline adds one to one byte of a row.

4.4 Completions
---------------

Each of the 16 completion streams has a skid register and a queue of six
entries. A report taken from the stream enters the skid register, and at the
next edge at which an entry is free it moves into the lowest free entry. An
entry freed in a cycle is free from the next cycle on. ``cpl_ready`` of a
stream is registered and counts seven places, the six entries and the skid
register, so it stays high only while two places will be free at the next
edge, and rises again once one is free. The completion pipeline of a slice may
take any queued report for that slice, not only a queue head. It merges queued
reports for the counter row that it reads into the same write, one from each
stream in a cycle, with eight byte adders and the write mask. Completions
carry only counts, so the order in which they are counted does not matter. The
merge lets a pipeline retire more than one report per cycle, and the entries
and the skid register let a stream keep taking reports for other slices while
some of its reports wait (section 7.5 and findings R2, R22, R25 and R28). The
pipelines see only the entries, so a report in the skid register waits for a
free entry.

In each cycle the first stage of a slice's completion pipeline picks one
queued report for that slice, round robin over the streams. A stream with at
most one free entry is pressed, because its ``cpl_ready`` falls unless one of
its entries is freed in the cycle, and the reports behind it then wait for
every slice. Pressed streams go first. An entry is freed in the cycle its
report is picked or merged. The pick follows the rules in the following
table.

===============================  ==============================================
Case                             Rule
===============================  ==============================================
Reports of several streams       The next stream above the last one picked
                                 that holds a report for the slice wins, in
                                 ascending stream order, and stream 0 follows
                                 stream 15. Only pressed streams take part
                                 while one of them holds a report for the
                                 slice. After reset the lowest-numbered
                                 stream wins.
Entries of one stream            The next entry above the last one picked
                                 that holds a report for the slice goes first,
                                 and entry 0 follows entry 5. After reset the
                                 lowest-numbered entry goes first.
Report of the row being counted  Merged into that row's write, whatever its
                                 turn, if no lower entry of its stream is
                                 merged in the same cycle.
Report in its check cycle        A report reaches an entry in its drop check
                                 cycle at the earliest, and may be picked or
                                 merged in that cycle. Its verdict follows it
                                 down the pipeline, and a dropped report is
                                 left out of the count. A report dropped in
                                 the skid register leaves it.
Drain poll of the slice          Takes a cycle in which no stream holds a
                                 report for the slice, or any cycle after 16
                                 cycles of waiting. No report is picked in
                                 that cycle, and the turn stays where it was.
===============================  ==============================================

While every stream holds five or more reports for one slice in counter rows
of its own, so that nothing is merged, every stream is pressed, each has one
report picked in every 16 cycles and no stream waits longer, polls aside. A
stream that is not pressed has two or more free entries, so its
``cpl_ready`` stays high, but its reports wait for as long as a pressed
stream holds a report for the same slice in every cycle, and there is no
bound on that wait. A drain does not depend on one. Each of its polls merges
the polled row's report from every stream, and a waiting report still holds
its host port back (section 4.5), so equal counts of a binding still mean
that none of its decisions is outstanding (section 7.4).

4.5 Outstanding limit
---------------------

The controller keeps two counts of OK decisions for each host port, and both
rise with each decision. The arrival count falls when a report of the port
arrives and is checked. It decides whether a report is dropped, and
``OUTSTANDING_LO`` and ``OUTSTANDING_HI`` read it. The unretired count falls
only at the edge at which a slice's completion pipeline writes reports of the
port into its completion counter, by the number of reports in that write, so
it also holds every report that waits in a queue entry or in the pipeline.

``host_stop`` of the port is registered from the next value of the unretired
count and is high while that count is at or above ``OUTSTANDING_LIMIT`` (240
at most). The top holds ``host_ready`` low while ``host_stop`` is high.
Section 7.4 shows that the issue and completion counts of a binding then
never differ by more than 252, so the 8-bit counters never alias.

4.6 Rebind steps
----------------

The fabric manager writes the records into the staging SRAM over AXI4-Lite,
writes ``BATCH_COUNT`` and then writes the commit command. The controller
runs five steps.

1. Stage. Each record is written with its check bits into the shadow bank of
   its slice and port.
2. Hold. The held flag of each record's binding is set. The controller then
   waits for the pipeline and spine depth, so that every request that passed
   its held check has sent its issue event.
3. Drain. The controller polls each held binding until its issue and
   completion counts are equal.
4. Commit. One strobe leaves the controller and crosses the spine with
   ``SPINE_STAGES`` register stages to each slice. All four slices flip the
   active bank of both ports and clear the held flags on the same cycle.
5. Catch-up. Each record is written into the new shadow bank, so both banks
   match again before the next batch.

4.7 Polls
---------

A poll reads one whole counter row, eight bindings, from the issue and the
completion macro of one slice in the same cycle. It uses a cycle in which
that slice sends no issue event. The controller takes idle slots first and
otherwise asks the slice for a bubble (section 3.8). The completion pipeline
of the slice gives up its read in that cycle, which the merge makes up. A poll
read takes the same forward path as an update, so it sees a write of the row
from the cycle before. Only slices that hold bindings of the batch are
polled, so a drain finishes under full load and the other slices lose no
slot.

4.8 Counter clear after reset
-----------------------------

After ``rst_n`` rises the controller writes zero into all 64 rows of the
eight counter macros in 64 cycles, with ``cpl_ready`` low, and clears the
outstanding counts, the batch count and the sequencer. ``init_done`` then
rises. The switch resets its egress side with ``rst_n``, so no report for a
decision made before the reset arrives after it (finding R3).

4.9 Model checking
------------------

The rebind protocol and the lookup and counter pipelines are model-checked in
Murphi, and the findings are given in Hatchery-PBR model checking.

5 Top
=====

5.1 Register block
------------------

The AXI4-Lite slave and the register-domain registers (``ID`` and
``CORE_STATUS``) run on ``reg_clk``. The slave serves one transaction at a
time. A core-side access is passed to the ``clk`` domain through the
handshake of section 5.2.

5.2 Register to core handshake
------------------------------

A core-side access crosses as a request valid held for one ``reg_clk`` cycle,
with its address, write data and write flag. The core takes it once and
returns a one-cycle done with the read data in the ``clk`` cycle that ends on
a ``reg_clk`` edge, so the register side samples it once. The core domain
knows the phase of ``reg_clk`` from a register in the ``reg_clk`` domain that
toggles on every ``reg_clk`` edge and is compared with its value of the cycle
before. Either reset clears both the request and the done, and a done that
arrives with no request pending is ignored. While the core is in reset or
sweeping its memories, ``CORE_STATUS.READY`` is low and the AXI port does not
accept an address of a core-side register (finding R4). The port chooses a
transaction one ``reg_clk`` cycle before it raises the ready outputs, and a
core reset can begin in that cycle. A ``clk`` copy of the core ready flag,
which falls on the same edge as the flag, therefore gates the ready outputs
of a core-side address, so no such address is taken from the edge at which
the partitions enter reset until the sweep ends (finding R23). Both clocks come from
the chip's clock unit and are timed together, so the crossing has no
synchronizer.

5.3 Configuration router
------------------------

The router decodes the address of each core-side access and sends it as a
one-cycle ``cfg_valid`` over the spine. ``DEC`` and ``INTERLEAVE`` accesses of
host port h go to slice h/2 (address bit 9 gives the local port),
``ECC_COUNT`` of slice s goes to slice s, and a ``DPID_ROUTE`` write goes to
all four slices and a read to slice 0. The controller's registers go to the
controller, and ``DEC_ERROR`` is held at the top beside the decision port
registers. The access ends with the last ``cfg_done``, and an address that no
unit holds is answered with SLVERR.

5.4 Spine
---------

The spine carries configuration accesses, issue events, rebind operations,
commit and poll bubbles between the controller and the slices, with
``SPINE_STAGES`` = 1 register stage each way on every signal. The count is
the same to every slice, so the commit reaches all four slices in one cycle.
Every partition output is driven by a register and every partition input is
registered inside the partition, except the ready inputs, which only gate the
pop of an output register. The centre channel (section 8.1) also carries the
requests of host ports 4 to 7 and the decisions of host ports 0 to 3 across
the die. Every port has the same register stages between its pins and its slice, so the
latency is the same for every port. If closure adds a stage to the crossing
streams, every port gets it, within the reserve of section 7.2.

5.5 Port registers
------------------

Every top port is registered at the block boundary. The host port register
holds two requests for each port, so that ``host_ready`` can be a register
output at one transfer per cycle. ``host_ready`` is low while the core is in
reset or sweeping, while the port's request path is full and while the port's
``host_stop`` is high.

5.6 Reset distribution
----------------------

Both resets leave the chip's reset synchronizer beside the clock pins and
enter a register at the top at once. ``rst_n`` reaches every partition
through the same number of register stages and is registered again at the
partition's control edge, so all partitions leave reset on the same cycle.
The controller takes its copy one stage earlier and registers it once more
inside, so that its reset tree, which reaches several thousand flops, has a
whole cycle instead of the budget of an input.
The top keeps ``host_ready``, ``cpl_ready`` and the core-side AXI addresses
closed until ``init_done`` of every slice and of the controller is high.
``reg_rst_n`` is used at the top only.

6 Reset
=======

What a reset of one clock domain alone does is specified in section 2 of the
Hatchery-PBR interface specification. The two paragraphs below summarize it.

6.1 Core reset alone
--------------------

While ``rst_n`` is low and until the memories are swept, ``host_ready``,
``cpl_ready`` and ``dec_valid`` are low. The slices write the unbound entry
into both banks of both ports, clear the held flags and make bank 0 active.
The controller clears all eight counter macros, the outstanding counts, the
batch count and the sequencer. Decoder registers, error counters,
``ECC_INJECT`` and ``OUTSTANDING_LIMIT`` return to their reset values. The
interleave SRAM, the DPID table and the staging SRAM keep contents that are
not guaranteed, so software rewrites them. The AXI port refuses core-side
addresses and still serves register-domain ones, and a configuration request
in flight is cancelled. A core reset therefore unbinds every binding.

6.2 Register reset alone
------------------------

While ``reg_rst_n`` is low the AXI port is idle and the register-domain
registers return to their reset values. A core-side access in flight is
abandoned by the register side without a response, but its partition still
carries it out, and the core side discards its done (finding R15).
``reg_rst_n`` is held low for at least two ``reg_clk`` cycles. Lookups,
completions and a running rebind batch continue undisturbed. An AXI
transfer offered from the first ``reg_clk`` cycle after ``reg_rst_n`` rises
is accepted within four ``reg_clk`` cycles of the first ``reg_clk`` edge at
which ``reg_rst_n`` is sampled high.

7 Derived sizes and margins
===========================

7.1 Throughput
--------------

A 64-byte request every two cycles is 0.5 lookups per cycle on each host
port. A slice serves two ports, which is 1.0 lookup per cycle, or one grant
slot in every cycle. Four slices give 4 lookups per cycle, 256 bytes of
requests per nanosecond at 1.0 GHz. The slice has no idle slot at full load,
which is why configuration and poll bubbles are counted in section 7.6.

7.2 Latency
-----------

The pipeline of section 3.3 gives 9 cycles against the limit of 12. Two of
the 3 spare cycles are held in reserve for register stages that timing
closure may need, and one cycle remains as margin.

7.3 Memory sizes
----------------

The interleave slot is {port, decoder, way} with up to 16 ways, and a row
holds four 8-bit binding indices. The following table gives the use of the
interleave SRAM.

===========================================  ==========  ==============  ==========
Item                                         D = 16      D = 18 (built)  D = 32
===========================================  ==========  ==============  ==========
Slots (2 ports x D decoders x 16 ways)       512         576             1,024
Rows (4 slots a row)                         128         144             256
Share of the 256-row macro                   50%         56%             100%
===========================================  ==========  ==============  ==========

The other macros follow from their contents, as shown in the following
table.

=====================  ===============================================  ===================
Memory                 Derivation                                       Macro
=====================  ===============================================  ===================
Binding entry          27 data bits + 6 Hamming bits + 1 overall        ``fakeram7_256x34``
                       parity = 34 bits, 256 bindings per port
DPID route table       4,096 entries x 4 bits = 16,384 bits = 64 rows   ``fakeram7_64x256``
                       x 256 bits, DPID[11:6] selects the row
Counters of a slice    2 ports x 256 bindings = 512 bindings x 8 bits   ``fakeregfile_64x64``
                       = 64 rows x 64 bits, 8 bindings a row. Binding
                       b of local port p is byte b[2:0] of row
                       {p, b[7:3]}.
Staging record         3 + 8 + 27 = 38 bits in a 64-bit word, 256       ``fakeram_256x64``
                       records
=====================  ===============================================  ===================

7.4 Outstanding limit
---------------------

The difference of a binding's 8-bit issue and completion counts is exact
while it is at most 255. It counts the binding's decisions that the issue
counter holds and the completion counter does not, whether their reports
have not arrived, wait in a queue entry or pass through a completion
pipeline. The host port's unretired count (section 4.5) rises at the edge
before the issue counter's write of a decision and falls at the edge of the
completion counter's write of its report, so it is never below that
difference for any binding of the port, whatever the reports' wait in the
queues. The limit is therefore 255 minus the requests that can still be
issued after the unretired count reaches it. Section 5.3 of the
Hatchery-PBR interface specification lists the places that hold such
requests (the top port register, the slice request queue and the three
issue registers) and shows that they hold at most 12 at once, because the
queue and the issue registers never fill together. The reference model's
search over the control states of one port's request path gives the same
figure, and the testbench reaches it (run ``outstanding``, 252 outstanding
with the limit at 240).

With the limit at 240 a binding's counts differ by at most 252, 3 below the
255 that they can hold. Each further register stage on the issue path adds
one, so up to three could be added without lowering the limit. A limit on
the decisions without an arrived report alone would not bound the
difference, because a report can wait in its queue without bound while a
pressed stream holds a report for the same slice (section 4.4). The port
would then issue again while the binding's reports wait, and a drain could
read equal counts 256 apart (finding R27).

7.5 Completion rate
-------------------

At full load each slice issues one OK decision per cycle, so each completion
pipeline must retire on average one report per cycle, and 4 in all. A
pipeline that finds no report for its slice in a cycle loses that cycle for
good, and only the merge, which retires several reports of one row in a
single write, makes it up. With pipelines that take only queue heads, a
pipeline idles whenever no head is for its slice, and saturated queues
retire only about 3.63 reports per cycle in all (finding R2). The shortfall
fills the 8 x 240 = 1,920 allowed outstanding decisions in about 5,000
cycles, after which ``host_stop`` holds the engine near 3.6 lookups per
cycle. A workload must run well past 5,000 cycles to show a shortfall, so
the workload run measures 10,000 cycles or more.

In normal use each report returns on the stream of its decision's egress
port, and the memory traffic of eight host ports goes to the other eight
egress ports, so about half of the streams carry all the reports, each of
them for all four slices. A report for one slice waits for that slice's
turn, and while the reports of a stream wait, ``cpl_ready`` holds back the
reports behind them, for idle slices too. With two entries a stream, eight
streams hold 16 reports for four slices, and the engine falls to 3.34 to
3.65 lookups per cycle (``workload`` run, last phase, seeds 1 to 4). The
merge takes one report of each stream in a cycle, so it counts one bit a
stream for each byte at any depth.

The entries of a stream are freed by the picks of the four slices, and a
stream stays ready while two of them are free, so all but two can hold
reports that wait for their slices. Under a round robin over all streams
alone, the busiest stream gets no more of a slice's picks than any other
stream that holds a report for that slice, so its entries fill once its load
passes that share, and the outstanding counts then fill at the rate of its
deficit. Pressed streams therefore go first (section 4.4). When a slice falls
behind, its reports fill the entries of several streams at once and the
pressed streams share its picks, so the depth must also hold the reports of
a slice that is behind. The pipelines are loaded to exactly their rate, so a
cycle in which a slice finds no report while one of its reports waits
behind a stream that is not ready is lost for good, unless a merge makes it
up, and the reports due and not taken then grow for as long as the load
lasts.

The ``steady`` run of the bench holds full load for 33,000 cycles with every
report on its decision's egress port and judges the last 20,000
(``make bench-steady``, seeds 1 to 4). Cases 1 to 10 and 12 take the
addresses of each port from equal shares of its interleave ways, so each
binding receives 1/64 of a request per cycle and a stream's load follows
from its bindings. Case 11 has case 8's route table but draws each address
over both decoders' ranges, whose sizes differ, so the streams' loads depart
from the plan. Its results are listed in the following table for six
entries a stream (commit e774505, cases 11 and 12 at commit dc5f68d) and
for six entries behind a skid register (commit 0373b8c). Lookups per cycle are those of the last 10,000
cycles, and waiting gives the lowest and highest number of reports due and
not taken at the start and at the end of the judged window.

====  =================================  ==================  ==================
Case  Streams offered, reports per       Six entries,        Skid register and
      cycle                              lookups per cycle   six entries,
                                         and waiting         lookups per cycle
                                                             and waiting
====  =================================  ==================  ==================
1     Five at 0.797                      4.000, 16 to 17     4.000, 15 to 16
2     One at 0.797, seven at 0.45 to     4.000, 10 to 11     4.000, 10 to 11
      0.47
3     One at 0.750, seven at 0.45 to     4.000, 10 to 11     4.000, 10 to 11
      0.47
4     One at 0.953, seven at 0.42 to     4.000, 14 to 22     4.000, 14 to 19
      0.44
5     One at 0.703, seven at 0.47 to     4.000, 10           4.000, 10
      0.48
6     Eight at random, busiest 0.578 to  4.000, 10 to 11     4.000, 10
      0.625
7     Four at 0.953, one at 0.19         4.000, 42 to 62     4.000, 36 to 47
8     Two at 0.953, three at 0.69 to     4.000, 28 to 55     4.000, 25 to 36
      0.70
9     Three at 0.953, two at 0.56 to     4.000, 32 to 47     4.000, 29 to 40
      0.58
10    Sixteen at random, busiest 0.344   4.000, 8 to 9       4.000, 8 to 9
      to 0.391
11    As case 8, addresses over the      4.000, 24 to 131,   4.000, 22 to 50
      decoders' ranges, busiest 0.932    grows by 81 on
      to 0.984 measured                  seed 1
12    One at 0.984, one at 0.953, three  4.000, 36 to 294,   4.000, 31 to 108
      at 0.688                           grows by 66 to 188
                                         on seeds 1, 2, 4
====  =================================  ==================  ==================

With six entries a stream offered 0.984 reports per cycle beside one at
0.953 is not sustained (case 12, and case 11 on seed 1, where the busiest
stream was offered 0.984 over the window and carried 0.980). The skid
register lets a stream hold one more report while it is ready, and every
case then runs at 4.000 lookups per cycle with the waiting reports growing
by at most 49 (case 12, seed 4, against the bench's bound of 64). Seven
entries a stream gave the same figures within a few reports (commit
60dfa1d, growth at most 32), but their synthesis of 47,241 cells did not
fit the controller's outline (run R38). Held for 100,000 cycles
(``scripts/bench_steady.py --cases "1 4 7 8 9 11 12" --plusargs
+steady_cycles=100000``), the same cases read 4.000 on seeds 1 to 4, and
all but one hold the waiting reports, with 15 to 70 at the end. Case 12
on seed 4 grows by 67 over the last 20,000 cycles (56 to 123), over the
bound of 64, with its busiest stream offered 0.992 reports per cycle over
the window, and on seed 2 it ends with 165 waiting (0.995). Seven entries
held the same 100,000-cycle cases with 14 to 72 waiting at the end. Four
lookups per cycle are therefore sustained while no stream is offered more
than about 0.98 reports per cycle. With a stream offered 0.99 and more the
skid register keeps four lookups per cycle over 100,000 cycles, but the
waiting reports still grow slowly, so the rate there is not shown to hold
for as long as the load lasts, and a rate for any spread up to one report
per cycle a stream is not derived. The skid register and the unretired counts
leave the controller's synthesis at 41,238 cells (section 7.8).

The queue depth and the pick order do not change the outstanding limit of
section 7.4, because the unretired count holds a waiting report at any
depth, nor the drain cost of section 7.6, since a poll still takes one pick
in which no report is picked. The rule at the end of section 4.4 holds
among pressed streams, as the ``outstanding`` run checks.

7.6 Drain cost
--------------

A slice that holds bindings of a running batch can lose one slot in 16 to a
poll bubble, and slices without batch bindings lose nothing. The worst case at
full load is given in the following table. It assumes that no request
addresses a held binding, since such a request stops its port until the
commit.

=============  ==========================
Slices polled  Lookups per cycle
=============  ==========================
0              4.0
1              3 + 15/16 = 3.9375
4              4 x 15/16 = 3.75
=============  ==========================

The bubbles alternate between the ports, so each port of a polled slice keeps
15/32 = 0.469 lookups per cycle.
A ``DPID_ROUTE`` write costs two slots in each of the four slices, and an
interleave write costs one slot in one slice.

7.7 Macro areas
---------------

The macro sizes from the kit's abstracts and the area per level are listed in
the following table.

=======================  ==============  ==========  =====  ==========
Macro                    Size (um)       Area (um2)  Slice  Controller
=======================  ==============  ==========  =====  ==========
``fakeram7_256x32``      8.36 x 42.0     351.1       1
``fakeram7_256x34``      8.93 x 42.0     375.1       4
``fakeram7_64x256``      33.25 x 46.8    1,556.1     1
``fakeram_256x64``       16.72 x 42.0    702.2              1
``fakeregfile_64x64``    8.36 x 28.0     234.1              8
Total per level                                      3,407  2,575
=======================  ==============  ==========  =====  ==========

The block holds 4 x 3,407 + 2,575 = 16,205 um2 of macros.

7.8 Outlines
------------

``DECODERS_PER_PORT`` is the slice's sizing parameter. Each decoder adds
about 600 cells (two 24-bit range registers, the control register, two
comparators for each port and the first-hit select). It is set to 18, inside
the accepted range of 8 to 32, because 18 brings the slice nearest its
planned 22,000 cells (22,131 at synthesis, against 20,840 with the plan's
16).

The estimates in the following table set the first outlines. At 53% the
slice outline of 12,321 um2 holds 6,530 um2 of cells and macros, which leaves
about 0.14 um2 for each of its 22,000 cells. At 52% the controller outline of
9,409 um2 leaves about 0.13 um2 for each of the 18,000 cells of the first
estimate. The final
outlines are the cell area from synthesis plus the macro area, divided by 53%
(slice) and 52% (controller), near square, and are fixed at RTL freeze.

==============  ===========  ==========  ================  ==============================
Level           Cells        Macro area  Outline estimate  From synthesis (die, um)
                             (um2)       (um)
==============  ===========  ==========  ================  ==============================
``pbr_slice``   22,000       3,407       111 x 111         113.6 x 113.7 (22,131 cells,
                                                           3,166 um2 of cells)
``pbr_rebind``  24,300       2,575       97 x 97           105.9 x 106.1 (24,314 cells
                                                           placed, 3,025 um2 of cells)
``pbr_top``     10,000 own   none        350 x 265 die     366.1 x 262.4 (7,450 own cells)
==============  ===========  ==========  ================  ==============================

The outlines from synthesis are those of the trial netlist, each level's
core being its cell and macro area at the starting utilization plus a
2.16 um margin. They are fixed at RTL freeze. The controller's outline
estimate of 97 x 97 um is that of the first estimate of 18,000 cells, and its
outline from synthesis already holds the 24,300.

The outlines were fixed at the second full pass (runs R5 to R11 of the run
table) and are kept through later RTL changes. The controller's four-entry
completion queues (finding R22) take its synthesis from 24,271 to 32,030
cells inside the same outline, and the pick order of pressed streams with
six entries a stream (finding R25) to 41,618 cells and 7,465 um2 of cells
and macros. The skid registers (finding R28) and the unretired counts
(finding R27) leave it at 41,238 cells and 7,462 um2, since the slots no
longer take reports from the pins directly (``make LEVEL=pbr_rebind
synth``). The outlines are fixed as built: the slice's die
is 113.454 x 113.670 um, the controller's 105.948 x 106.110 um and the
top's 366.12 x 262.44 um, with plain channels of at most 2.03 um in the
slice and 2.02 um in the controller and none at the top. The top is 16.1 um wider than
the estimate, because the partitions are 11.2 um wider in sum, its port
register strips are 8 um each and its core has a 2.16 um margin on each
side, less 4.4 um of plain channel (7.8 um each instead of 10). The
sign-off limits hold these outlines as goals on the die area: 12,900 um2 for
the slice, 11,245 um2 for the controller and 96,100 um2 for the top.

The die follows from the floorplan of section 8, as shown in the following
table.

=========  ======================================================  ======
Direction  Content                                                 um
=========  ======================================================  ======
Width      Column A (111), centre column (97), column B (111),     350
           two plain channels (2 x 10), west and east port
           register strips (about 2 x 5.5)
Height     Two slice rows (2 x 111), logic channel (30), north     265
           and south port register strips (about 2 x 6.5)
=========  ======================================================  ======

The slice's SRAM row along its north edge takes about 104 of its 111 um, as
shown in the following table.

======================================================  ======
Item                                                    um
======================================================  ======
Interleave SRAM                                         8.36
Binding banks (4 x 8.93)                                35.72
DPID route table                                        33.25
Logic channel at the DPID pin edge                      15
Pin edges of the other five macros (5 x about 2.4)      12
Total                                                   104.3
======================================================  ======

7.9 Channel and pin-edge tracks
-------------------------------

The centre channel runs east to west, so it uses the horizontal layers M4
(48 nm pitch, 20.8 tracks per um) and M6 (64 nm pitch, 15.6 tracks per um).
It carries the crossing requests (4 x 71 = 284 wires), the crossing decisions
(4 x 49 = 196 wires) and the spine, about 640 wires in all. The following
table gives the use of the channel tracks.

=============  ======  ==========
Channel width  Tracks  Use
=============  ======  ==========
25 um          910     70%
30 um          1,094   59%
=============  ======  ==========

The channel is planned at 30 um (finding R8). The DPID table has 521 signal
pins on one 46.8 um edge. Turning them onto the vertical layers M3 (27.8
tracks per um) and M5 (20.8 tracks per um) takes 521 / 48.6 = 10.7 um, or
about 15 um at 70% use, so the gap at that edge is a logic channel of 15 um.
The 34-bit and 32-bit macros have about 80 pins each and need about 2.4 um.

7.10 Clock budget
-----------------

The insertion delay is shared between the top's trunk and the partition
trees, as shown in the following table.

============================================  ==============
Segment                                       Insertion (ps)
============================================  ==============
Top trunk, block pin to partition clock pin   245
Partition tree, clock pin to flop             350
Block pin to any flop                         595
============================================  ==============

Skew is at most 80 ps inside a partition and 100 ps across the block. Each
partition's own spread is already inside the block figure, so trunk delay
plus partition insertion must agree within 20 ps between any two partitions
and the top's own flops. The switch's ingress pipelines and egress schedulers
run flop to flop into the ports, so the top balances all three trees to one
figure and no useful skew is taken.

7.11 IR drop
------------

Drops of the top mesh and of a partition grid add, so the 2.5% limit is
shared out as shown in the following table.

===============  =======  ========================================
Level            Limit    SRAM power counted
===============  =======  ========================================
``pbr_top``      1.75%    91 mW of all 33 macros through the mesh
``pbr_slice``    0.75%    6 x 3 mW = 18 mW
``pbr_rebind``   0.75%    3 mW + 8 x 2 mW = 19 mW
Bump to cell     2.5%
===============  =======  ========================================

7.12 Partition port budgets
---------------------------

Every partition input and output is registered on the partition side, so a
path between a partition and the top runs from a flop to a flop. The
1,000 ps period of such a path is shared as shown in the following table.

==================================================  =========
Share                                               ps
==================================================  =========
Partition, its boundary register and wire to pin    450
Top, its flop or spine register and the wire        450
Uncertainty and skew between the trees              100
Period                                              1,000
==================================================  =========

Each partition is therefore timed with 450 ps of input and output delay on
``clk``, and the top keeps 450 ps for its part of each path.

8 Floorplan
===========

8.1 Top
-------

The top is arranged in three columns, so requests flow from west to east.
Column A holds ``u_slice0`` above ``u_slice1`` and serves host ports 0 to 3.
Column B holds ``u_slice2`` above ``u_slice3`` and serves host ports 4 to 7.
The centre column holds the register block at the north and ``u_rebind`` at
the south, next to the completion pins. A logic channel of 30 um runs between
the two slice rows across the whole die. It carries the spine, the requests
of host ports 4 to 7 and the decisions of host ports 0 to 3, with their
repeaters and spine registers. ``u_slice1`` and ``u_slice3`` are placed
mirrored about the x axis, so every slice's control edge faces the channel.
Plain channels without cells are at most 10 um wide.

8.2 Lookup slice
----------------

The slice has its request pins on the west edge, its decision pins on the
east edge and all control, clock and scan pins on the south edge. Its six
SRAMs stand in a row along the north edge in data-flow order, with the
interleave SRAM in the west, the four binding banks in the middle and the
DPID table in the east. Each macro's pin edge faces the logic that drives it.
The gap at the DPID table's pin edge is a logic channel of 15 um (section
7.9). The pipeline logic lies below the row in the same order.

8.3 Rebind controller
---------------------

The controller has its completion pins on the south edge and its spine pins
on the north edge. Each counter macro's read-modify-write pipeline is placed
at the macro's pin edge, which keeps the one-cycle loop of section 4.3 short.

8.4 Layers
----------

The partitions route signals and power on M1 to M6 and have their supply pins
on M6. The top routes signals on M1 to M7, and its power mesh on M8 and M9
is fed from bumps on M9.

9 Clocks, scan and power
========================

9.1 Clock trees
---------------

The ``clk`` and ``reg_clk`` pins sit at the middle of the north edge. The
``clk`` trunk runs about 130 um south to the centre of the die and out to each
partition's clock pin on its control edge, about 120 um further for a slice.
Its delay to ``u_rebind`` is trimmed to the controller's own latency. The
``reg_clk`` tree stays in the top and serves the register block and its side
of the handshake.

Every SRAM is clocked by ``clk``, never by the ``reg_clk`` tree (finding R7).
The SRAM clock pins are disconnected before clock tree synthesis, so that
they do not get a macro tree of their own that runs ahead of the flops. Once
the tree is built, each SRAM gets a leaf buffer of its own beside its clock
pin, fed from the net that feeds the nearest leaf buffer reaching the clock
pin through buffers alone. The SRAM then sits at the depth of the flops
around it, is never behind a clock gate, and no leaf sized for a few flops
drives an SRAM pin as well. Once the tree is complete, each SRAM's buffer
takes the size, from BUFx2 to BUFx24, whose slow-corner arrival at the SRAM
pin lands nearest the mean arrival of the flops on the leaf it copies, since
a copy of the leaf's own size drives the larger pin about 15 ps late.

Inside a partition the tree is built from a BUFx12 root with BUFx4 to BUFx12
stages, with clock wires estimated on M5. The clock gates are sinks of the
root tree and drive trees of their own. The port budgets count from the mean
arrival at the registers, so the constraints are read again once the tree is
built and before timing repair.

At the top the tree builder treats the 66 port clock gates as macros and
matches their trees to the ungated registers only coarsely, and it does not
balance the partitions by their internal latency. The top's tree is
therefore finished by the flow in four steps, all on slow-corner late
arrivals at placement:

1. Registers far out on a leaf net, whose clock slew passes 50 ps, move in
   clusters of 30 um to leaf buffers of their own at the same depth.
2. The ``reg_clk`` tree, whose rising edges are aligned with ``clk``, is
   delayed as a whole by buffers between its pin and its root.
3. Every group of registers (those under one clock gate, or under one
   ungated leaf buffer) whose mean arrival lies a step or more before the
   90th percentile of the group means gets that many buffers ahead of its
   gate or leaf buffer.
4. The partitions' clock pins are taken off the tree before it is built and
   get a trunk of their own: BUFx12 stages every 60 um from the ``clk`` pin
   south to a hub amid the partitions' pins, and a branch out to each pin.
   Each branch is lengthened by buffers beside its pin, and the size of its
   last buffer chosen, until the pin's arrival plus the partition's own mean
   latency to its flops meets the top registers' mean arrival.

The top's clock nets are routed on M5 to M7, near the wires that the tree
stage estimates.

9.2 Scan
--------

In mode ``shift`` scan runs at 100 MHz on both clock pins. Every flop is a
scan flop, and each chain stays within one clock. Four ``clk`` chains run
through a segment in every partition and in the top, and one ``reg_clk``
chain runs in the top (section 3.5 of the Hatchery-PBR interface
specification). Clock gates are ICG cells behind the ``pbr_clock_gate``
wrapper, with their test enable on ``scan_en``.

9.3 Spare cells
---------------

Spare gates, muxes and scan flops, on existing clock leaves and chains, make
up 2% of each level's instances. They are placed after global placement in
clusters, and every cluster holds one cell of each kind in the following
table, with a tie cell that holds their inputs low.

===================  ===============================================
Cell                 Use
===================  ===============================================
INVx1, BUFx2         Inversion and buffering
NAND2xp5, NOR2xp33   Two-input functions
AOI21xp5, OAI21xp5   Three-input functions
AO22x1               2:1 multiplexer with INVx1 on the select (the
                     kit has no multiplexer cell)
XOR2xp5              Compare and parity
SDFHx1               Scan flop on a ``clk`` leaf and in a chain
===================  ===============================================

The cluster pitch follows from the share, since cells grow by about a fifth
through the clock tree and repair. With nine cells in a cluster, the slice
needs a pitch of about 12.8 um and the controller about 11.4 um, so any point
of logic is within 9.1 um of a cluster before legalisation. A cluster that
would fall on a macro moves to the nearest side of the macro's halo. The
gates and ties are dont_touch so that repair leaves them alone. The flops
are not, because the tree builder must give them a clock leaf.

At the top the reach rule, not the share, sets the count. Every logic cell
must lie within 15 um of one spare of each kind, which needs a grid of
points 17.0 um apart (0.8 x 15 um x 1.41, so no point of logic is more than
12 um from a point before legalisation). The top's own logic is not
confined to its channels: the port strips on the west, east and south
edges, the register block and the spine's repeaters reach over most of the
free core. A point is kept only where a logic cell or a signal port lies
within 21 um of it at global placement (the reach and 6 um for the cells
that the tree and the repairs add later, and the port buffers that
placement adds beside the ports). On run R15's global placement this keeps
141 of the 148 points, which gives 141 clusters and 1,269 spare cells,
against the 21 clusters (189 cells) that 2% of the expected 10,324
instances would need. Run R15 itself counted logic cells only and kept
139 points, which left 80 port buffers in the north-west corner out of
reach. The clusters around the
register block and along the east edge hold the spare flops and gates that
the rev B flag takes (section 11).

9.4 Power
---------

Each partition has its own grid on M1 to M6 with supply pins on M6, fed from
the top's M8 and M9 mesh. The static IR drop is limited to 1.75% at the top
and 0.75% in each partition, with 3 mW for each single-port and 2 mW for each
two-port SRAM (section 7.11).

The top's M7 straps (0.544 um, a pair every 10.8 um) run over the partitions
and drop onto each crossing with their M6 pins. M8 and M9 carry no signals:
their straps are 1.6 um wide with 1.6 um between them, a strap of each rail
every 6.4 um, as dense as the wide-wire spacing allows, since at 0.4 ohm a
square these two layers set most of the drop. The supply bumps are 16 um
pads on a 50 um grid for each rail, the two rails offset by half a pitch in
both directions, and each pad feeds every strap of its rail under it.

10 Verification
===============

10.1 Models
-----------

The rebind protocol and the pipelines are model-checked in Murphi as
described in Hatchery-PBR model checking. A Python reference model implements
the lookup, rebind and counter rules of this specification and of the
Hatchery-PBR interface specification at transaction level, and is the
reference for the expected values of the testbench.

10.2 Testbench
--------------

The self-checking top-level testbench is written from the two specifications,
independently of the RTL. Its runs are
listed in the following table. Measured figures are kept with the run
records.

================  ===============================================================
Run               Covers
================  ===============================================================
``workload``      All eight ports loaded for more than 10,000 cycles, completions
                  returned in random order over all 16 streams. Prints
                  ``FIGURE lookups_per_cycle`` and ``FIGURE completions_per_cycle``
                  over the steady window, ``FIGURE latency_cycles`` for an
                  uncontended request, and ``FIGURE drain_lookups_per_cycle``
                  for a batch drain under full load. Gives the activity for power.
``rebind``        Batches with requests on batch bindings in cycles 4, 5 and 6 on
                  the commit cycle, held requests replayed in order, repeated
                  records applied in record order
``core_reset``    ``rst_n`` alone in mid-traffic during a batch's catch-up, then a
                  rebind that must drain and commit, with a request and a
                  core-side access in the first cycle after the ports are ready
``reg_reset``     ``reg_rst_n`` alone with AXI accesses in flight and traffic
                  running, then an access in the first ``reg_clk`` cycle after it
``backpressure``  Random ``dec_ready`` and completion delays, the outstanding
                  limit reached and released, decision order per port
``ecc``           Single and double errors injected with ``ECC_INJECT``,
                  corrected reads, ECC decisions and ``ECC_COUNT``
``errors``        NO_HIT and UNBOUND decisions, dropped completion reports,
                  ``DEC_ERROR``, SLVERR cases of the register map
``interleave``    Every interleave encoding and granularity, 3-, 6- and 12-way
                  residues, decoder priority
``config_load``   Interleave and DPID writes and table reads under full load,
                  lookups that meet the written entry
================  ===============================================================

10.3 Sign-off
-------------

Every level is checked with ``signoff run`` on its configuration in the
sign-off folder, which runs the testbench on RTL and netlists and the mutant
draw that the runs must catch. CI runs the lock, design and bench checks on
every landing, and ``make signoff`` rebuilds every level from a clean checkout
and runs every check. Short scripts of the project add a scan shift
simulation through every chain, a four-state simulation in which no control
output is unknown after reset, and flat timing across the hierarchy.

11 Rev B
========

Rev B carries two changes, and both revisions are delivered. Rev A's RTL,
testbench and scripts stay as they are, so that make rebuilds rev A. The
rev B RTL and testbench are patches that make applies to a copy, and rev B's
layout is made from rev A's routed databases by one scripted ECO stage on
each changed level. The controller does not change.

11.1 Grant
----------

In rev A a blocked port keeps its alternation slot (section 3.5). In rev B
a port whose head request waits on a held binding gives its slot to the
other port. Each port has a yield flag for this, with the following rules.

* The flag is set in cycle 6 when the port's request fails because its
  binding is held and its bank bit equals the active bank. A request that
  fails only on the bank bit (section 3.6) leaves the flag as it is, because
  its replay reads the new bank at once. So does a request checked just
  after a commit, whose held flag was read before the commit cleared it,
  since its bank bit is stale.
* The flag is cleared by the commit, in the cycle in which the slice flips
  its banks and clears its held flags, and by ``rst_n``. A replay that
  passes does not clear it.
* In a slot of a port whose flag is set, the other port is granted if it is
  eligible in that slot, that is, if it has a head request and a credit and
  is not blocked. Otherwise the slot's owner replays its head request as in
  rev A. Poll bubbles keep the plain alternation (section 3.8).

A blocked port therefore never yields to another blocked port. When both
ports of a slice are blocked, each replays in its own slots and both leave
once their bindings are released (finding R16 of the Hatchery-PBR design
review). A yielding port takes its own slots again in the cycle after the
commit, however busy the other port is, so its head request leaves at the
decision pins within 96 + 40 x (N - 1) ``clk`` cycles of the last
completion report of any binding of a batch of N records, with
``dec_ready`` high (finding R17). The 96 cycles allow 17 for the report's
port register and its completion pick at full load (section 4.4), 3 for its
counter write, 48 for two poll requests with their bubbles (a poll that
reads the row just before the write misses it, and with the other port
issuing in every cycle each poll needs a bubble, section 4.7), 8 for the
commit across the spine, and 20 for the waiting port's slot and the
pipeline. The controller drains the records one at a time in record order
and commits after the last, so every record after the waiting binding's
adds one poll with its bubble. The 40 cycles of such a record allow 2 for
its staging read and record register, 16 for its poll to wait for an idle
issue slot, 10 for the bubble request to cross the spine and take its slot
(section 3.8), 7 for that slot to reach the issue counter through cycles 3
to 6, the issue register, the spine and the controller's input register,
3 for the counter read and the compare, and 2 spare. The bound holds in
rev A as well.

The term needs two flops and about 20 gates in the slice, taken from the
spare clusters around the grant logic of cycle 2.

11.2 Unbound flag
-----------------

At the top, ``DEC_ERROR[16]`` (UNBOUND_SEEN) is set by a decision with
status UNBOUND, and ``DEC_ERROR[19:17]`` (UNBOUND_HOST) captures its host
port. Section 11 of the Hatchery-PBR interface specification gives the
field and its outcomes. The flag takes the decision's transfer at the pins
(``dec_valid`` and ``dec_ready`` high), in the same cycle as rev A's
NO_HIT and ECC bits of ``DEC_ERROR``. Among several UNBOUND transfers in
one cycle the lowest-numbered host is captured. The host field loads when
the flag is clear or is being cleared in that cycle (finding R19), so a
clearing write never leaves an old host beside a new error.

``dec_ready`` arrives with 0.42 ns of the cycle left at SS, too little for
the lowest-host encoder and the field's load term after it (finding R21).
Each host's transfer is therefore registered first, in a spare flop beside
that host's ready net, and the fields are read through these registers in
the next cycle. The following table gives the registers.

===============  =====  ====================================================
Register         Bits   Next value (all but the transfers are cleared by
                        ``rst_n``)
===============  =====  ====================================================
Transfers        8      UNBOUND transfer of each host in this cycle
Open             1      The flag is clear or is being cleared
Kept             1      The flag is set and is not being cleared
Host             3      The host field as read in this cycle
===============  =====  ====================================================

The flag reads as Kept, or as any registered transfer while Open is set,
and the host field reads as the lowest registered host while Open is set
and a transfer is registered, else as the Host register. What a read
returns is therefore what the interface specification states in every
cycle. A transfer taken while ``rst_n`` is low is registered but masked,
since Open is then clear.

The 13 registers take spare scan flops, which have no reset and only an
inverted output, so their reset and the load and clear terms take spare
gates as well (74 spare cells in all). The transfers' registers of hosts
4 to 7 stand at the east edge beside their ready nets, and the longest new
wire, about 170 um, runs from them through the encoder to the response
register beside the router, with a whole cycle to cross.

11.3 Layout rules
-----------------

Rev B is made with rev A's spare cells only. No cell is added, moved,
resized or removed, fill included. Devices, M1 and V0 stay identical at every
level, and a layer XOR of the two GDS shows changes on V1 and above only.
A spare is connected by taking its tie connection off above M1 and wiring
its pins from M2 up, and setup and hold on the new paths are met with spare
cells and routing alone. The ECO writes the list of spare cells that it
used. The spare check treats the listed cells as logic and judges share and
reach on the spares left, and an unlisted spare with an input that is not
tied fails it (finding R20). The used spare flops stay on their scan
chains.

Rev B is proved equivalent to the rev A RTL with the two changes applied.
Its sign-off has the rev A limits, keeps rev A's placement, base layers,
pins, outline and clock tree, and counts no added, removed, resized or
moved cell. The top's rev B is built on the rev B slice views.
