=================================
Run record: first full pass
=================================

1 Runs
======

Every level was taken from its placed database through the clock tree,
global and detailed routing, the ECO stage, filler and GDS, and then through
a whole ``signoff run``. The stages are those of the Makefile (``cts``,
``grt``, ``route``, ``eco``, ``final``, ``gds``). The partitions ran side by
side at six threads each (``THREADS=6``), and the top followed on their
views at ten. Runs
R1 to R4 are listed in the run table.

The figures of each stage are given in the following table. Slack is setup
at the slow corner and hold at the fast corner, from the flow's own reports
(estimated parasitics before detailed routing), and in the last row from
``signoff run`` on the final database.

==============  ==============================  ==============================  ==============================
Stage           R1 ``pbr_slice``                R3 ``pbr_rebind``               R4 ``pbr_top``
==============  ==============================  ==============================  ==============================
Placement       +15.8 ps                        -3.3 ps                         +105.4 ps
Clock tree      +13.1 / +6.2 ps                 +9.0 / +6.6 ps                  -20.4 / +5.6 ps
Global route    +5.2 / +5.1 ps, 25,154 cells,   +5.3 / +5.0 ps, 26,733 cells,   -79.0 / +1.7 ps, 15,390 cells,
                SLVT 2.6%                       SLVT 4.2%                       SLVT 2.1%
Detailed route  4,338 s, 11,904 to 0 markers    1,567 s, 8,286 to 0 markers in  946 s, 4,462 to 0 markers in 5
                in 6 passes                     8 passes                        passes
ECO             124 hold endpoints (122         85 hold endpoints (69           288 hold endpoints (163
                buffers), 1 slew net, 244 nets  buffers), 4 slew nets, 148      buffers), 73 slew violations,
                and then 13,205 nets routed     nets routed again, 213 to 0     646 nets routed again, 2,415
                again, 511 router markers left  markers in 6 passes             to 0 markers in 5 passes
                (section 3)
Sign-off        +32.8 / +6.2 ps                 +6.7 / +7.7 ps                  -13.6 / -24.2 ps
==============  ==============================  ==============================  ==============================

2 Synthesis names and the rtl check
===================================

The first routed controller (run R2) was placed from a netlist in which
Yosys had widened five small memories (the report ranking's check count,
rank and host, the fresh host and the completion merge's counts) by packing
two to eight words into one. Their flops were named after the widened words
(``u_reports.check_count[0][10]_reg`` for bit 0 of word 2), and the rtl
check, which reads the RTL without widening, could not pair them. The check
on the placed netlist read as follows.

.. code-block:: text

   FAIL  rtl  5 of 6 items passed
         fail registers: 391 of 2570 registers' next states differ from the RTL
         note: 323 registers of the RTL have no partner: u_reports.check_count[7][3], ...
         note: 95 registers of the final netlist have no partner: u_reports.check_count[0][0], ...

The unpaired registers became free inputs of the compare, so every register
that reads them (the ready of each completion stream, the outstanding
counts, the merge slots) differed as well. The gate-level bench passed on the
same netlist. Synthesis now maps memories to flops word by word before
``synth`` runs, which names each flop after its word and bit. The flop count
is unchanged (2,843) and the slice's netlist is byte for byte the same. R2
was stopped in its ECO stage and the controller was built again as R3, whose
rtl check passes with 1 of 10,006 compare points resting on random cycles.

3 Slice ECO
===========

The slice's ECO found 124 hold endpoints and one slew violation at the two
corners, inserted 122 hold buffers and one repeater, and routed the 244
nets of the changed cells again. The router fell from 754 to 510 markers
and then stopped on a pin without an access point, as follows.

.. code-block:: text

   [ERROR DRT-1231] Pin g_request\[1\].u_request_queue.entry\[320\]_reg/SE does not have access point

The ECO stage now catches that stop and routes again every net of the cells
within 3 um of a changed one. Here that was 13,205 nets, about half the
design. The router fell from 12,182 to 511 markers in three passes and kept
511 through the remaining 61 passes (5,934 s in all). Of these, 503 are
metal spacing between gated clock nets (the decoders' ``base_clk``,
``control_clk`` and ``limit_clk`` trees, which carry the tree builder's
double-spacing rule) and the M1 and M2 rails, 6 are end-of-line keep-outs
and 2 are shorts. The sign-off routing check, which holds such nets to the
LEF's spacing rather than to their own rule, found no open or short, and
the DRC deck passed on the 36 windows that it drew. The controller's ECO
routed clean on the first attempt and did not take the retry.

The cause of the stop and of the markers that remain has not been found.
The first attempt already stalled at 510 before the stop, so the clock
nets near the new hold buffers are the place to look.

4 Top
=====

The top was built for the first time past placement, on the partitions'
routed views, and three faults of the flow showed on the way.

The router reached no pin of any partition:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_slice0/cfg_addr[0] (pbr_slice).
   [WARNING DRT-0418] Term u_slice1/dec_tag[7] has no pins on routing grid

A partition's pins lie on its own M4 and M5 tracks (pitch 0.048 um), but
its origin had been snapped only to the site and row grid, so slice 0 stood
at x = 10.152 um, half a pitch off the top's M5 tracks. The floorplan now
moves each origin onto that grid, and a partition mirrored about x by its
far edge, by under one pitch. All 1,715 off-grid warnings went away.

The flow read the partitions' slow views at both corners, so its hold
repair at the top saw the slow clock-to-output at FF. Each corner now reads
its own view, as sign-off does.

In the first GDS the two mirrored slices lay one slice height below the
die. KLayout's DEF reader takes a mirrored macro's offset from its layout,
which is still empty when the DEF is read; the GDS stage now moves each
partition back to its DEF box and prints where it put it.

The top's tree starts from a BUFx24 with levels balanced (``CTS_ARGS`` in
the top's settings). The tree builder balances the five partition pins by
their views' latency and the 66 port clock gates as sinks of the same tree,
and the spread that it leaves is the top's main miss. At SS the earliest
port register is clocked at 415 ps against the mean of 564 ps that the
port budgets count from, and 1,191 of 1,946 port registers lie more than
50 ps from it, so completion inputs into early registers miss setup
and host inputs into late ones miss hold, while hold repair is held back by
the same inputs' setup. The ECO stage fixed 73 slew violations and inserted
163 hold buffers for 288 endpoints, and left 13 setup and 67 hold endpoints.
An own trunk to the partition pins and the port clock gates is the next
step.

5 Sign-off
==========

The controller (R3) passes every check of ``signoff run`` but IR drop, with
setup +6.7 ps, hold +7.7 ps, power 75.5 mW, and its rtl check proved on
all but 1 of 10,006 compare points. Its drop is 0.82% on VDD and 0.96% on
VSS against 0.75%, the worst at clock tree delay buffers near the west
edge. Its own checks pass: the scan shift simulation through 4 chains of
729 flops, 657 spare cells (2.45%, each kind within 15 um of every logic
cell), SLVT 4.2%, plain channels of 2.0 um, and a clock insertion of 209.7
to 285.3 ps with 75.6 ps of skew at SS (123.0 to 173.8 ps and 50.8 ps at
FF).

The slice (R1) passes timing (setup +32.8 ps, hold +6.2 ps), placement,
routing, DRC, LVS, structure, crossings and the electrical limits. Its
clock tree stage hung the clock pin of SRAM ``g_port_banks[1].g_bank[0]``
on a leaf net behind a decoder's clock gate, which the equiv and rtl
checks report as a differing macro input:

.. code-block:: text

   FAIL  equiv  fail macros: 1 of 488 macro inputs differ from the synthesised
                netlist: g_port_banks[1].g_bank[0].u_bank.g_256x34.u_macro/clk
   FAIL  gatesim  final/test=workload: fails from seed1, seed2, seed3, ones:
                BENCH FAIL port 1: decision mismatch tag 0xe7d: status 3 ...

The bench fails on the final netlist in 9 runs, so power and IR drop, which
take the workload's activity, were not measured. The tree stage picked the
nearest leaf net driven by a buffer, and that leaf lay below a clock gate.
It now takes only leaves that reach the clock port through buffers alone.
On a copy of R1's placed database this hung all six SRAMs on ungated
leaves, the faulty one on ``clknet_leaf_44_clk_regs``. The slice has not
been rebuilt with it. Two clock pins also exceed the 60 ps slew limit at
the TT corner (74.0 ps at ``spare_45_SDFHx1``).

The top (R4) passes placement, grid, routing, LVS, DRC on the 200 windows
that the deck drew, IR drop from the M9 bumps (1.18% on VDD, 0.67% on VSS,
an estimate since the partitions' views carry no power), the bench, the
gate-level runs, coverage and mutants. It misses setup by 13.6 ps and hold
by 25.1 ps, port skew by 99 ps, clock slew at 6 spare flop pins and data
slew at 7 pins, as section 4 describes. Its structure check failed on the
two response bits that are always low (``axil_bresp[0]``, ``axil_rresp[0]``),
which are now listed with their reason and pass. The controller's tied-low
``rb_op[1]`` reaches the top as an output without a clock arc, so the top
reads an unclocked crossing and an unconstrained spine register. The equiv
and rtl checks see the top's scan chain stitched into ``u_slice0``'s four
scan inputs, which their ``[[inserted]]`` table cannot name, as it takes
ports only. The levels check fails because no partition has a passing run
of its own.

6 Not run
=========

``make signoff`` was not run from a clean checkout end to end. Its stages
ran as the Makefile gives them, but in parts: the partitions side by side,
then the controller again after the synthesis change, the slice's ECO
again after its stop, and the top. Flow edits made while the partitions
were routing left their commands unchanged (the per-corner views and the
top's own tree settings apply only to a level with partitions, and the
slice's netlist was byte for byte the same), so their finished stages were
kept. Its run time is therefore not recorded yet. The slice has not been
rebuilt with the tree stage's SRAM fix, so its power and IR drop were not
measured, and the top's figures rest on R1's views. The top's scan shift
simulation failed once at two threads with a Verilator precompiled-header
error and passed at one thread.
