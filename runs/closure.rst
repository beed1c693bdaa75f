=======================================================
Run record: SRAM clocks, partition pins and flat timing
=======================================================

1 Run
=====

R15 is every level built from the RTL on this machine with the flow of
commit 7aa0360, at the thread counts that ``make signoff`` pins (slice 8,
controller 6, top 10), followed by ``signoff run`` at every level (the top's
with ``--record``) and the own checks. It is not ``make signoff`` on a clean
clone: the levels were started one by one in the development build, and the
slice's ECO stage, stopped once by the machine running out of memory, was run
again from its routed database. Two further commits changed files that the
build had read before they ran: ``flow/report.tcl`` gained the partition pin
slew report below, after the partitions' tree stage had run, and the
partitions' stage stamps were written again by hand, since that report
changes no database. The flat timing script changed after the build (section
4), and ``flow/spares.py`` after it (section 5), so neither of those is what
R15's top was built or first checked with.

2 Results
=========

The slice and the controller end with SIGNOFF PASS, and the top with SIGNOFF
OPEN on its IR drop alone, which is a ``tool:`` row. The figures are given in
the following table, against the last routed runs.

=============================  ==================  ==================
Figure                         R12 to R14          R15
=============================  ==================  ==================
Slice setup, hold (ps)         +23.1, +7.9 (R12)   +35.2, +5.9
Controller setup, hold (ps)    +5.9, +8.0 (R12)    +5.6, +7.0
Top setup, hold (ps)           +0.8, +4.7 (R14)    +10.0, +2.0
Top port skew at SS (ps)       30.0 (R14)          43.6
Top power at TT (mW)           245.2 (R14)         245.7
Flat setup, hold (ps)          -18.6, -24.9 (R14)  +5.6, +6.0
Drivers not fully annotated    1,611 (R14)         0
Worst partition input slew     393 ps (R14)        72.5 ps (final)
SRAM pins in range, SS / FF    9 / 27 of 41 (R14)  41 / 39 of 41
Top spares                     1,332, 9.15% (R14)  1,251, 8.30%
Own IR drop, VDD / VSS         0.647 / 1.016%      0.717 / 0.771%
=============================  ==================  ==================

3 SRAM clock pins and partition pins
====================================

Each SRAM's own leaf buffer now takes the size whose slow-corner arrival
lands nearest the mean of the flops on its leaf. In the slice the BUFx8 copy
arrived at 267.4 ps against a leaf mean of 252.7 ps, and a BUFx16f at
254.6 ps. The slice's six SRAM pins now lie within the flops' range at both
corners, and the controller's 17 at SS; at FF two of the controller's pins
land up to 0.5 ps after its latest flop (155.6 against 155.1 ps), since even
the largest size stays 3 to 5 ps behind the leaf mean. The trim costs the
controller's tree stage about ten minutes (990 s in all).

The partitions' views now carry max_transition on every input, the kit's
320 ps of the cell pins each input drives, and max_capacitance on every
output, the driver's limit less the partition's own load (83.6 to 92.1 fF).
The top's repairs and sign-off therefore judge the partition pins. The worst
slew at a partition input in the top's final report is 72.5 ps, at
``u_rebind/cpl_host[46]``, and sign-off's electrical check passes at every
corner.

4 Flat timing
=============

The flat session read every level's parasitics, then the constraints, and
then the top's SPEF again, so that the SDC's loads would be timed. The
second read replaced each net across a partition's edge with its top-level
piece and left the partition's piece unjoined: 1,703 drivers (the partitions'
147 and 117 outputs in each copy, and 998 drivers at the top) were only partly annotated. A small hierarchy of two buffers in two
copies of one block showed the same after a second read of the top's SPEF.
The session now reads every level again in the same order and fails on any
loaded driver that is not fully annotated. It was seen to fail on the
controller's SPEF with one net's resistors and another net removed (2 nets,
report ``checks_r15.txt``).

Fully annotated, flat setup read -17.8 ps on 71 endpoints, all of them
``cpl_*`` inputs into the completion port registers. The SDC's port budgets
count from the register nearest the mean clock arrival, and flat the timer
counts the partitions' 25,000 flops as well, whose mean lies about 120 ps
after the top registers'. Sign-off measures that mean with the partitions as
views, over the top's own registers, as the interface specification
defines it. The flat session now chooses the reference pin from the top's
registers by the same rule and reads the SDC with it. Flat setup is then
+5.6 ps and hold +6.0 ps, and the worst path across a partition's edge is
+81.9 ps for setup and +6.0 ps for hold. Hold inside the slice reads
+5.4 ps alone and no worse flat, so the partitions' 8 ps hold margin stays.

5 Top paths and spares
======================

The top's worst setup paths are all in the port register class: the 20
worst of clk run from ``cpl_binding`` and ``cpl_host`` inputs into the
completion port registers, and sign-off's worst (+10.0 ps) is
``cpl_binding[11]``. Each of those inputs carries two HB4xp67 hold cells
(about 230 ps of the path) that hold repair added against the inputs'
minimum delay of 0. The worst hold paths are port inputs too (sign-off:
``host_addr[366]``, +2.0 ps at SS) and, after them, scan shift hops between
port registers. In the flow's own session the one clock-gate enable among
them has +37.4 ps and the register crossings more than 230 ps; no spine or
partition boundary path is among the 40 worst. Both port classes depend on
the port registers' clock arrival against the budgets' reference (port skew
43.6 ps against 30.0 in R14), which this run did not change.

Spare clusters at the top are now kept only near its own logic. Of 148 grid
points 139 were kept, 1,251 cells (8.30% of the instances): the top's logic
spreads over most of the free core, so the 15 um reach needs nearly every
point, and 2% would need 21 clusters. The spare check failed on reach: 78 to
80 port input buffers in the north-west corner, which placement adds after
the clusters, lie beyond 15 um. ``flow/spares.py`` now counts the signal
ports as logic (141 clusters on R15's global placement); that has not been
built.

6 Not done or not met
=====================

* ``make signoff`` on a clean clone of the final commit was not run. The
  slice's detailed route took 61 minutes in R15 (3,682 s), so the whole run
  is now near three hours.
* The flat clock tree misses its insertion cap at SS by 0.6 ps (595.6 ps,
  in u_slice3). R14's 520.8 ps came from the partly annotated session.
* Two controller SRAM pins at FF and the top's spare reach, as above.
* The top's hold margin at SS fell from +4.7 to +2.0 ps.
* The rev B trial on the slice's routed database chose 20 gates and 2
  flops from spares 2 to 14 um from the grant registers, with 6 or 7 free
  spares of each kind within 15 um and 17 or 18 within 30 um. The spare tie
  nets have no M1 wiring, only the V1 vias' enclosures, and every spare flop
  is on a clock leaf. Its incremental detailed route first stopped on a pin
  without access on an untouched net (DRT-1231), then ran more than 30
  minutes and was not finished, so the trial has no routed result. The top
  was not tried.
