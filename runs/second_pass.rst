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
``signoff run`` on the final database.

==============  ==============================  ==============================
Stage           R5 ``pbr_slice``                R6 ``pbr_rebind``
==============  ==============================  ==============================
Placement       +15.8 ps                        -3.3 ps
Clock tree      +13.6 / +6.2 ps                 +9.0 / +6.6 ps
Global route    +5.3 / +5.0 ps, 25,131 cells,   +6.0 / +5.1 ps, 26,722 cells,
                SLVT 2.6%, no overflow          SLVT 4.2%, no overflow
Detailed route  4,513 s, 12,744 to 0 markers    2,306 s
                in 8 passes
ECO             123 hold endpoints (123         48 hold endpoints (47
                buffers), 1 slew net, 248       buffers), 4 slew nets, 113
                nets routed again, 263 to 0     nets routed again, 247 to 0
                markers in 4 passes, 701 s      markers in 4 passes, 718 s
Sign-off        +21.5 / +8.0 ps                 +7.9 / +6.5 ps
==============  ==============================  ==============================

R6's first ECO attempt stopped at once: ``set_placement_padding`` takes
timing-graph instances, not database ones (STA-0126). The stage was fixed
and run again on the same routed database; R5's ECO already ran with the fix.
R6's detailed-route log was overwritten by R7; its time comes from the
stage times.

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
