=====================================================
Run record: rev B ECO of the slice (R17 and R18)
=====================================================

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


5 R18: branches to nets that keep their wires
=============================================

R18 is ``make LEVEL=pbr_slice THREADS=8 build/revb/pbr_slice/eco.odb`` on
R16's routed slice, in the development build, with the stage in four
sessions: ``spare_eco.py apply`` (connect), ``revb_droute.tcl`` (route),
``spare_eco.py splice`` and ``spare_eco.py finish`` (compare). Four trials
came before it on the same database, and their results decided the shape
of the stage.

A net that only gains loads now keeps rev A's wires. The patch's new loads
of such a net form groups within 6 um of each other, and each group gets a
net of its own that ends on a pin on the track just beyond a free end of
the loaded net's wire, 0.07 um away. The router lays only that branch, and
the splice bridges the gap on the track and joins the branch to the net.
Nets that lose a pin (the ties and the alternation register's output) and
the new nets are routed whole. After the route, every rev A M1 enclosure
that the route took off a pin goes back as an M1 patch on the pin's net.

==========================================  ====================================================
Trial                                        Result
==========================================  ====================================================
Pin cut out of the middle of a segment      the router stops at the end (DRT-0206): the
                                             loaded nets are broken at the cut
Pin beyond a free end (R18's method)        see below
M1 obstructions at the ends of routed pins  90 M1 changes: the router moved untouched nets
                                             whose vias stood near the obstructions
Every routed pin as a port on its V1        82 violations after five passes, stopped: end of
landing                                      line keep-outs between the ports of neighbouring
                                             pins, and shorts with the spare flops' D pins on M2
==========================================  ====================================================

The first trial of R18's method also showed a fault of R17. The connect
step makes the new nets in a session of its own, and the incremental
global route in the routing session started from nothing, so it gave the
new nets no guides and the router left them without wires. R17's new nets
were therefore never routed, and its comparison could not see that. The
routing session now runs a whole global route, which routes only the nets
without wires (46 nets, 478 um), and ``finish`` fails on a touched net
without wires. ``make LEVEL=pbr_slice revb-compare-fault`` shows it failing
on the connected database, where 19 of the 38 touched nets have wires.

6 R18 results
=============

R18 kept the wires of 18 loaded nets with 20 branches (from 0.7 to 25 um
from their loads), and the global route laid 478 um for the 46 nets without
wires. The route then stopped once on DRT-1231 at the same untouched
scan-enable pin as in R17, routed that net again, and ended after 64 passes
with 33 violations. A second run of the stage repeated every figure.

=======================================  ===========  ===========
Figure                                   R17          R18
=======================================  ===========  ===========
Nets routed whole                        44           26 and 20
                                                      branches
Routing violations at the end            33           33
New nets with wires                      none         all
Rev A M1 enclosures taken off pins       left off     20, put back
M1 changes after the splice              29           21
Instances or V0 changed                  0            0
=======================================  ===========  ===========

The 21 M1 changes are all new V1 enclosures that reach past the end of an
M1 pin: 9 on the remaining pins of tie nets routed whole, 6 on existing
nets (among them the alternation register's net and the pins of three
branches), and 6 on new nets. The 33 violations are 14 shorts (10 on M4,
3 on M3, 1 on M2), 12 end-of-line keep-outs, 2 end-of-line spacings, 2
metal spacings and 3 cut spacings. 21 of them name a branch, all 16
end-of-line and metal spacing ones among them, between a branch's pin and a
neighbouring net. The router reports them against the pin, which the
splice replaces by its bridge, so whether they remain was not judged. No
rule deck has judged the spliced database.

7 Next step
===========

The router must not land a V1 on any M1 pin of a net that it lays. Two
parts of the stage can give that. Ties and the alternation register's net
should lose only the branch to a pin that leaves them, cut from the decoded
wire, and keep every other via. A pin that had a V1 in rev A (every spare
input, on its tie) should stand in as a port on that V1's M2 landing, as
the fourth trial did, but only where the port keeps the end-of-line rules
with its neighbours, and the spare flops' D pins on M2 need their own
handling. Only the spare outputs then need new landings. The top's patch
waits for the slice.
