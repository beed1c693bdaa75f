=========================================
Run record: first rev B ECO of the slice (R17)
=========================================

1 Run
=====

R17 is ``make LEVEL=pbr_slice revb-layout`` on R16's routed slice, in the
development build, with the rev B patch ``eco/revb/pbr_slice.toml``. The
stage runs in three sessions. ``flow/spare_eco.py apply`` finds the logic
and the spares by query, connects them and writes the connected database.
``flow/revb_droute.tcl`` takes the touched nets' wires off between two
incremental global routes and routes them in detail at six threads, since
in a Python session the router kept to one thread (the first attempt spent
24 minutes before its first routing iteration). ``flow/spare_eco.py
finish`` then compares every instance and the V0 and M1 shapes with rev A's
database and times the touched nets.

2 Patch
=======

The patch names its inputs by function, not by net name. For each named
signal the script builds the truth table of every net in the fan-out of the
listed registers and ports, from the kit's Liberty functions, and takes a
net that carries the function in the polarity asked for, or adds a spare
inverter. The head valid of a request queue, for example, is the pointer
compare ``read != write`` over eight register bits, and it was found on the
output of an AND4 (inverted, queue 0) and of an OR4 (true, queue 1). A brute
force over all 1,024 states of the grant's inputs showed that the grant with
the eligibility terms read under the slot owner, as the patch builds it,
equals that of rev B's RTL (``owner = turn ^ yielding[turn]``), provided the
poll compare keeps the plain alternation register. The patch therefore moves
five of the eight loads of ``turn_reg``'s output and keeps its toggle, its
scan chain and the poll compare.

The slice takes 21 gates and 2 scan flops from 6 clusters, at most 13.8 um
from the place that the relaxation gave each cell. The top's patch (59 gates
and 4 flops from clusters within about 50 um of ``u_router``) was planned on
R16's placed and routed top with ``--plan``. Every signal was found in both
polarities, and no inverter had to be added. The top was not connected or
routed.

3 Results
=========

The route ended after 64 iterations with 33 violations (22 shorts, 9 end of
line keep-outs, 1 end of line and 1 metal spacing), between touched nets and
neighbouring wires in the spare clusters. It stopped once on DRT-1231 for the
scan-enable pin of ``g_decision[0].u_decision_queue.backlog[321]_reg``,
whose net was then routed again, as the help text of the sign-off tool
describes.

The comparison failed. No instance changed and V0 is untouched, but 29 M1
shapes change the mask: the M1 enclosures of V1 vias that stand out by
0.011 um beyond the end of a cell's M1 pin. 15 are on tie nets, whose wires
the patch took off and routed again, 14 on existing nets that gained a load,
and none on a new net. So the router lands a via at a pin's end wherever it
routes a pin afresh, and every pin of a rerouted net is such a pin.

4 Cause and next step
=====================

The patch reroutes whole nets, which re-lands the vias at every pin of
them. A metal-only change must keep rev A's wires of every net that it
loads or unties and add only the new branches and the cut of a tie's stub,
as the sign-off tool's help text describes for held masks: route the
changed nets in a scratch session from the DEF with every other net made
special, and splice the new wiring into the patched database. That was not
built in R17. A scratch route that kept the wires of the 18 nets that only
gained loads (and rerouted the new nets, the tie nets and the alternation
register's net, whose loads moved) was started on the same connected
database and stopped before its first iteration ended, to leave the cores to
the record runs, so it gave no figure. Rev B is therefore not routed, not signed off, and the layer
XOR (``scripts/layer_xor.py``), the rev B sign-off configurations and the
hand-off of rev B have not run on a rev B layout.

The slack figures that ``finish`` printed come from a quick session with
the constraints read before the clocks were propagated, and its hold
figures on paths from the ports (for example -124.6 ps from ``rst_n`` to
``credit_ok[0]_reg``, a rev A path) are not meaningful. Only sign-off's
timing counts for rev B.
