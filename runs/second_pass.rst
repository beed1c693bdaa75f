==================================
Run record: second full pass
==================================

1 Runs
======

The second pass rebuilt every level with the flow changes that the first
pass called for (record ``first_full_pass.rst``):

* The tree stage gives each SRAM clock pin (``clk``, and the register files'
  ``rclk`` and ``wclk`` from run R7 on) a leaf buffer of its own beside the
  pin, fed from the net that feeds the nearest ungated leaf buffer. In R1 a
  leaf sized for a few flops drove two SRAM pins (74 ps of clock slew at TT
  against 60), and an SRAM pin hung on a decoder's gated leaf.
* The partitions' M5 stripes stand at a 2.7 um pitch in place of 5.4 um
  (``PDN_M5_PITCH_UM``): R3's controller dropped 0.96% against 0.75%, the
  worst at clock buffers between via stacks.
* The ECO stage pads new cells by a site on each side before it legalises
  them, takes the non-default rules off the routed nets before it routes
  again, and leaves clock nets out when it retries after DRT-1231.
* At the top, the partitions' clock pins come off the tree builder and get a
  trunk of their own; far registers get leaf buffers of their own; the
  ``reg_clk`` tree is delayed to the ``clk`` registers; every group of
  registers is delayed to the 90th percentile of the group means; and the
  top's clock nets are routed on M5 to M7 (specification, section 9.1).

The partitions ran side by side, the slice at eight threads and the
controller at five or six, and the top at ten. Runs R5 to R8 are listed in
the run table.

The figures of each stage are given in the following table. Slack is setup
at the slow corner and hold at the fast corner, from the flow's own reports
(estimated parasitics before detailed routing), and in the last row from
``signoff run`` on the final database (the worst over the corners).

==============  ========================  ========================  ========================  ========================
Stage           R5 ``pbr_slice``          R6 ``pbr_rebind``         R7 ``pbr_rebind``         R8 ``pbr_top``
==============  ========================  ========================  ========================  ========================
Placement       +15.8 ps                  -3.3 ps                   -3.3 ps                   +122.8 ps
Clock tree      +13.6 / +6.2 ps           +9.0 / +6.6 ps            +0.7 / +6.8 ps            +5.5 / +6.1 ps, 560 hold
                                                                                              buffers
Global route    +5.3 / +5.0 ps, 25,131    +6.0 / +5.1 ps, 26,722    +5.9 / +5.0 ps, 26,707    +0.8 / +5.2 ps, 14,463
                cells, SLVT 2.6%, no      cells, SLVT 4.2%, no      cells, SLVT 4.2%, no      cells, SLVT 1.2%, no
                overflow                  overflow                  overflow                  overflow
Detailed route  4,513 s, 12,744 to 0      2,306 s                   2,690 s, 9,173 to 0       888 s, 3,941 to 0
                markers in 8 passes                                 markers in 12 passes      markers in 5 passes
ECO             123 hold endpoints (123   48 hold endpoints (47     56 hold endpoints (50     49 hold endpoints (48
                buffers), 1 slew net,     buffers), 4 slew nets,    buffers), 1 slew net,     buffers), 49 slew
                248 nets routed again,    113 nets routed again,    146 nets routed again,    violations, 178 nets
                263 to 0 markers, 701 s   247 to 0 markers, 718 s   237 to 0 markers, 630 s   routed again, 748 to 0
                                                                                              markers, 484 s
Sign-off        +21.5 / +8.0 ps, SIGNOFF  +7.9 / +6.5 ps, SIGNOFF   +6.0 / +7.4 ps, SIGNOFF   +30.5 / -12.6 ps (SS),
                PASS                      PASS                      PASS                      SIGNOFF FAIL (section 5)
==============  ========================  ========================  ========================  ========================

R6's first ECO attempt stopped at once: ``set_placement_padding`` takes
timing-graph instances, not database ones (STA-0126). The stage was fixed
and run again on the same routed database; R5's ECO already ran with the fix.
R6's detailed-route log was overwritten by R7; its time comes from the
stage times. R7's placement is R6's, since only the tree stage changed.

2 The ECO stage
===============

R1's ECO route ran 99 minutes. Its first attempt stopped on DRT-1231 after
37 minutes, and the retry routed 13,205 nets again, among them the clock
nets and ``scan_en``, and ended with 511 markers that it could not clear,
all spacing of gated clock nets to the M1 and M2 rails under the tree's
non-default rule. The deck passed them. The same markers were there before
the retry (510 after the first attempt's second pass), so they came from
the router judging the routed clock wires afresh under their rule, not from
the retry. With the rules taken off the routed nets before the route, and
new cells padded by a site, R5's ECO routed 248 nets in 701 s with no
marker left, and R6's 113 nets in 718 s.

3 Sign-off of the partitions
============================

R6 (controller, flow of af9f133) passed every check of ``signoff run``
(SIGNOFF PASS): IR drop 0.623% on VDD and 0.577% on VSS against 0.75%,
75.5 mW at TT, setup +7.9 ps and hold +6.5 ps. Its own clock check found
insertion 213.7 to 281.8 ps and skew 68.1 ps at SS, but only 9 of 17 SRAM
clock pins within the flops' range: the register files' ``rclk`` and
``wclk`` had stayed on the tree builder's macro tree, 3.7 ps after the
latest flop. The tree stage then took those pins off as well, and R7 is the
controller built again with it.

R5 (slice) passed every check once the pending rows that its fixes had
cleared were removed: equiv, rtl and gatesim (the SRAM clock pin on a gated
leaf), power and IR drop (measurable again), and clock slew. Its own clock
check found insertion 191.6 to 238.9 ps and skew 47.3 ps at SS (R1: 70.4
ps), and 2 of 6 SRAM clock pins within the flops' range at SS, the first
outside at 240.2 ps, 1.3 ps after the latest flop; all 6 lie within it at
FF. That miss stays listed.

R7 (controller with its register files' clock pins on leaf buffers of their
own) passed every check again (SIGNOFF PASS): setup +6.0 ps, hold +7.4 ps,
IR drop 0.623% and 0.577%, 75.3 mW. With no pin left on the tree builder's
macro tree, the builder no longer matched a macro tree to the registers:
insertion fell to 219.6 to 242.8 ps and skew to 23.2 ps at SS (R6: 68.1
ps), and the mean clock latency to the flops (``make partition-latency``)
to 226.6 ps (R6: 265.3 ps). Its SRAM pins now land 5 to 10 ps after the
flops: 1 of 17 lies within the flops' range at SS, the first outside at
252.0 ps against 242.8 ps. The leaf buffer that each SRAM has drives the
larger SRAM pin from beside it and is not trimmed to the leaf's mean
arrival; that miss stays listed for both partitions.

The own checks passed at both partitions otherwise: scan shift through
every chain, spares (2.35% and 2.46%, every kind within 15 um of every
logic cell), SLVT share (2.6% and 4.2%), utilization and plain channels
(2.03 and 2.02 um). Excerpts: ``reports/pbr_slice_signoff_r5.txt``,
``reports/pbr_rebind_signoff_r6.txt`` and
``reports/pbr_rebind_signoff_r7.txt``.

R5 and R7 were built before the ECO stage read its constraints after the
parasitics (section 5), and were not taken through it again; a clean
``make`` runs the present ECO stage on them. Their sign-off runs are of the
databases as built.

4 The top's clock tree
======================

R4's top missed the port skew by 99 ps, the flat insertion cap by 107 ps and
the flat skew by 194 ps. On R4's placed database the causes showed in the
arrivals at placement (slow corner, late):

* The tree builder put the 66 port clock gates on a macro tree of their own,
  clustered in fours over up to 227 um, and matched it to the ungated
  registers with delay buffers at the root. Group arrivals (the registers of
  one gate or one leaf) spread from 427 to 553 ps, while the registers of a
  group lay within a few ps of each other.
* The partitions sat on the same macro tree, balanced by nothing that knew
  their internal latency: their clock pins arrived at 229 to 322 ps, so the
  slices' flops came about 100 ps before the top's registers.
* At global route the clock nets took the lower layers: a leaf that the tree
  stage had estimated at about 40 ps took 168 ps.
* ``reg_clk``'s tree, whose edges are aligned with ``clk``'s, reached its
  registers at about 218 ps against the ``clk`` registers' 530, which cost
  2,000 hold buffers at the tree stage.

The tree stage now finishes the top's tree itself (specification, section
9.1): far registers get leaf buffers of their own, ``reg_clk`` is delayed at
its root, every group is delayed to the 90th percentile of the group means
with BUFx4 stages, whose delay is measured after the first round, and the
partitions' clock pins get a trunk from the ``clk`` pin through a hub amid
them, lengthened and its last buffer sized until each pin's arrival plus the
partition's mean latency meets the top registers' mean. The top's clock nets
route on M5 to M7. In R8 this took 3 rounds and 416 buffers for the groups
(131 groups from 401 to 565 ps, to 525 to 565 ps), 11 at ``reg_clk``'s root,
34 in the trunk, and 4 leaf buffers for far registers; the trunk came within
3.3 ps of its target at every partition pin. Hold repair at the tree stage
took 560 buffers (2,014 with R4's tree on the same placement).

Sign-off on R8 found the top's port skew at 56.1 ps at SS against 50 (2 of
1,946 port registers; R4: 149 ps and 1,191), 48.7 ps at TT and 44.3 ps at
FF, and the clock slew at 40.8 ps against 60 at TT (R4: 211.7 ps). The two
registers over hang on a far-register leaf buffer whose long input wire
adds delay that the group balancing, which balances at their clock gate,
does not take back. The flat check (``make LEVEL=pbr_top flat-checks``)
found insertion from the top's clock pin of 425.8 to 532.0 ps at SS against
595 (R4: 407.5 to 701.7 ps), skew over all 25,339 flops 106.2 ps at SS
against 100 and 74.2 ps at FF (R4: 294.2 and 238.1 ps), and every
partition's skew in place within its 80 ps (47.3 ps slice, 23.8 ps
controller).

5 Sign-off of the top
=====================

R8 passed lock, placement, size, structure, grid, parasitics, equiv, rtl,
corners, design, macros, exceptions, sdc, bench, power, coverage, routing,
gatesim, mutants, LVS, DRC and levels (both partitions' whole passing runs
judge these GDS files), and setup at every corner (+30.5 ps). The equiv and
rtl checks pass since ``[[inserted]]`` holds the partitions' scan inputs at
0 for the comparison, as ``scan_en = 0`` leaves them unread; the tied-low
controller output ``rb_op[1]`` is set by case analysis, which cleared the
crossings and constrained misses of R4. It missed:

* hold: -12.6 ps at SS, 7 host inputs into skid registers. The ECO stage had
  read its constraints before the parasitics, so the reference register of
  the port budgets was chosen on arrivals without wires, and the stage saw
  +8 ps. R9 is the same routed database through the ECO stage with the
  constraints read after the parasitics.
* port skew, as in section 4.
* slew: 3 pins over 0.32 ns at SS (worst 0.353 ns), INVx3 cells that drive
  the spine's first-stage fields; not analysed yet.
* IR drop: 8.76% on VDD and 6.86% on VSS against 1.75%, at the centre of
  ``u_rebind``. With both partitions' runs passing, each copy now counts
  with its own run's power (245 mW in all, against 6.8 mW of the top's own
  cells in R4), and the solver's voltage file holds a single node for each
  partition, at its centre, so the whole of a partition's current enters the
  top's grid at one point. R4, which counted no partition power, dropped
  1.18%. This is not analysed further yet.

R9 is R8's routed database through the ECO stage again, with the
constraints read after the parasitics. Before repair the stage now saw the
hold miss (-6.6 ps on ``g_host[5].u_port.skid_data_q[43]``), and after it
sign-off found hold at -1.6 ps on 1 host input at SS (R8: -12.6 ps on 7),
setup at -0.8 ps on 2 clock-gate enables fed from ``cpl_valid[4]``, and
slew over 0.32 ns at 12 pins (worst 0.356 ns at ``wire809/A``, behind a hold
buffer on a long input net). Port skew, IR drop, LVS and the rest were as
in R8.

R10 tried the ECO stage with its hold repair keeping 5 ps of setup, slew
repaired once more after hold, and a hold margin of 15 ps at the top. Hold
then passed at every corner, but setup fell to -66.3 ps on 5 clock-gate
enables (``dec_ready[3]`` to ``g_decision[3].u_port.u_skid_gate``): the
repair put an HB4 delay cell of 177 ps at the input port, ahead of the
split between the gate's enable, whose clock comes 160 ps before the
registers', and the registers that needed the hold delay. Slew rose to 17
pins over 0.32 ns, the worst at hold buffers. Its sign-off run was stopped
after the timing and clock checks, and the ECO stage went back to R9's.

R11 is R8's routed database through R9's ECO stage again at the same ten
threads, so that the landed flow and the final database agree. Its ECO log
and final report are the same as R9's, line for line, and its whole
sign-off run gave R9's figures, LVS and DRC passing: setup -0.8 ps,
hold -1.6 ps, slew at 12 pins, port skew 56.2 ps, IR drop 8.76%, and the
flat check's insertion of 425.8 to 532.0 ps and skew of 106.2 ps at SS.
