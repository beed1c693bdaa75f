===========================================================
Run record: rev B ECO of the slice and the top (R17 to R31)
===========================================================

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

7 R19: V1 landings inside the pins
==================================

R18's 21 M1 changes were all V1 enclosures (0.018 by 0.022 um on M1) that
the router put at the very end of a pin, with the via's centre on the
pin's edge. R19 keeps R18's stage and adds one step between the connect
and the route, ``spare_eco.py access``. Every instance with a pin on a net
that is routed again stands, for the route only, on a clone of its master
(``build/revb/LEVEL/pbr_pin_access.lef``, written from the database's own
masters) whose pins on those nets are shrunk by the enclosure: a vertical
rectangle loses 0.011 um at each end, a wider one also 0.009 um at each
side, a rectangle lower than the enclosure goes, and so does a short one
where a longer one is left. A V1 on a clone's pin then has its enclosure
inside the real pin. The clones go on in a database without a timing
session, since a timing session cannot swap to a master without Liberty
(the swap crashed in OpenSTA's callback), and the splice puts the real
masters back and removes the clones' library. The clones keep the masters'
size, site, obstructions and every other pin.

Three runs of the stage were made in the development build on R16's
routed slice (``make LEVEL=pbr_slice THREADS=8 build/revb/pbr_slice/eco.odb``),
and one trial stopped before routing:

=======================================  ============  ====  ============
Figure                                   R19a          R19b  R19
=======================================  ============  ====  ============
Instances on clones                      69            234   69
Untouched nets routed again              1 (DRT-1231)  17    1 (DRT-1231)
Routing violations at the end (router)   35            48    35
M1 changes after the splice              2             2     0
Rev A M1 enclosures put back as patches  35            62    35
Instances or V0 changed                  0             0     0
=======================================  ============  ====  ============

* R19a shrank the pins' ends only. Its two M1 changes are on two tie nets,
  on the A pin of a spare XOR2xp5 in two clusters, whose short vertical
  rectangle (0.054 um) took a V1 centred on its side: the enclosure reaches
  0.009 um past the pin in x.
* A trial that also made every 0.018 um wide rectangle one grid step
  narrower at each side stopped at once: the router found no access point
  on 46 pins (DRT-0073).
* R19b dropped short rectangles where a long one is left, and also routed
  again the 16 untouched nets that R19a's violations named (the clock leaf
  among them left out), as a ``[reroute]`` table in the patch. It ended
  with more violations (48), now between those nets and their own
  neighbours, and with two M1 changes on two of them, again on a pin's
  side. The table was taken out again; ``spare_eco.py`` still reads one.
* R19 is R19b without the table. Its comparison passes: no instance, V0 or
  M1 shape differs from rev A's. The layer XOR of its GDS against R16's
  (``make LEVEL=pbr_slice B=build/revb/pbr_slice REFERENCE_GDS=build/pbr_slice/final.gds layer-xor``)
  passes: every layer below V1 is identical, and M2 to M6 and V1 to V5
  differ (R20's output is ``runs/reports/revb_layer_xor_slice_r20.txt``).

R19 then went through rev B's views and GDS (``make LEVEL=pbr_slice
revb-layout``) and a whole ``signoff run signoff/pbr_slice_revb.toml``. That
run fails; what it found:

* **equiv: poll_victim_reg's next state differs** from the patched RTL's
  synthesis. The move of the alternation register's loads to the slot
  owner took one gate (``_25253_``, an OA211x2) whose output reaches only
  the poll victim's register, whose next state in rev B still reads the
  alternation register. The move kept only cells that read the poll
  victim within two levels. ``resolve_moves`` now also keeps every load
  whose logic reaches only the registers named in ``keep_beside``
  (``feeds_only_registers``), and R20 moves four loads in place of five.
* **lvs, routing, parasitics: 5 nets open**, the nets of 5 of the 20
  branches. Each bridge ran from the loaded net's free end to the tap pin's
  centre, and where the branch's route joined the pin at its far half the
  two did not touch. The bridge now runs across the whole pin, and the
  splice fails where a bridge does not meet its branch's wire.
  ``make LEVEL=pbr_slice revb-splice-fault`` runs the old bridges on the
  routed database and must see the splice fail.
* **routing: the router's rule check stopped on DRT-1011** (no access
  point for ``_21939_/A1``): the instances that stood on clones lost their
  pins' access points when the splice put the real masters back.
  ``revb_final.tcl`` now runs ``pin_access`` first.
* **slack: setup at SS misses by 47.7 ps** (57 of 10,426 endpoints, 1.089
  ns in all), worst from ``g_request[0].u_request_queue.write_pointer[1]_reg``
  to ``g_request[1].u_request_queue.head[4]_reg``. Rev A's slice has +35.2
  ps. With five nets open the figure is not final, and the paths were not
  read.
* frozen (placement, base layers, pins, outline, clock tree), placement,
  grid, design, structure, electrical, clocks, sdc, corners and the rest
  that ran passed. The drc check had not ended when the run was read.

8 R20
=====

R20 is R19 with its sign-off faults mended: the move keeps every load of
the alternation register whose logic reaches only the poll victim's
register (four loads move, not five), each bridge runs across its whole
tap pin and the splice checks that it meets the branch's wire, and
``revb_final.tcl`` clears every pin's access points and runs
``pin_access`` before it writes the views. The routing session also writes
the untouched nets that it took up again (``rerouted_nets.txt``), and
``finish`` checks that they got wires back. R20 ran the whole stage again
(``make LEVEL=pbr_slice THREADS=8 build/revb/pbr_slice/eco.odb``, 17
minutes, 872 s of them in the route), then ``make LEVEL=pbr_slice THREADS=8
revb-layout`` and ``signoff run signoff/pbr_slice_revb.toml -j 8``. It was
not repeated.

=======================================  ===========  ===========
Figure                                   R19          R20
=======================================  ===========  ===========
Loads of the alternation register moved  5            4
Routing violations at the end (router)   35           41
M1 changes after the splice              0            0
Layer XOR below V1                       identical    identical
Sign-off: equiv and rtl                  fail         pass
Sign-off: lvs (opens)                    5 nets       0
Sign-off: routing                        fail         pass
Sign-off: frozen                         pass         pass
Sign-off: setup at SS                    -47.7 ps     -38.0 ps
Sign-off: hold (worst corner)            +5.8 ps      +5.8 ps
Sign-off: drc                            pass         pass
Sign-off verdict                         FAIL         FAIL: slack
                                                      and record
=======================================  ===========  ===========

``make LEVEL=pbr_slice revb-splice-fault`` runs the splice with R19's
bridges on R20's routed database, and the splice fails on exactly the five
taps (``eco_tap_9``, 10, 12, 15 and 18) whose nets R19's sign-off found
open.

Every other check of R20's run passed (28), among them frozen with no
change to placement, base layers, pins, outline or clock tree, the goals
(no cell added, removed, resized or moved; 50 nets rerouted), equiv and
rtl against the patched RTL, lvs, routing, bench, gatesim and mutants. The
record check fails because ``runs/signoff.csv`` has no row for
``pbr_slice-revb`` yet: a ``--record`` run has not been made, since the
verdict is not a pass. Both misses now stand in ``signoff/pending``
(``pbr_slice-revb:slack:setup/func/SS`` and ``pbr_slice-revb:record``);
``signoff run signoff/pbr_slice_revb.toml --only slack,record`` on R20
then reads both as open. The whole run was made before the rows, and
ended with SIGNOFF FAIL.

R20's setup miss is the rev B logic itself (``runs/reports/revb_slice_eco_r20.txt``):
40 of 10,426 endpoints miss, by 0.661 ns in all, and the worst path runs
from ``g_request[0].u_request_queue.write_pointer[1]_reg`` through the
head-valid term (``_30222_``, AND4x1), three spares of the patch
(``spare_19_AO22x1``, ``spare_19_NOR2xp33`` and the slot owner
``spare_18_AO22x1``, 138 ps together, the slot owner at 67 ps of slew on
4.9 fF) and the moved load ``_30215_`` into the grant's select and the
request queue's head. In rev A that select came from the alternation
register's output directly. The drc check's deck ran on a sample of 36 of
the die's 144 windows, as for rev A, so the patch's area may not have been
judged.


9 R21 to R24
============

R21 takes the head-valid terms out of the middle of the slot owner. Each
take term is now formed from registers first (``grab_0`` is turn, the
other port's yield, not blocked and credit; ``grab_1`` the same for
port 1), and each head-valid term enters one gate before the owner: port
0's through an inverter into the owner's AO22x1, port 1's through the
NAND2 that makes ``take_1_n``. The logic is the same function as R20's
(the equiv and rtl checks pass on it). The owner, the inverter and that
NAND2 are placed first, at the spares of cluster 19 beside the moved
loads and the pointer compare (``at_um`` in the patch); R20's owner stood
12 um away, at cluster 28. R21's quick timing after the splice gave the
owner's net +209.4 ps at the slow corner where R20's gave +175.4 ps, and
its sign-off run had setup at SS pass (+36.9 ps, worst path now an SRAM
read in rev A's logic).

R21's top ECO (``make LEVEL=pbr_top THREADS=10 revb-layout``, first run of
the top's patch) routed with no violation left but failed its comparison
below V1 on one M1 shape: the router's repair took up the kept wire of
``_04651_`` (the local-access term, with four branches, three of them
within 0.6 um of its driver) and put its driver's V1 at the pin's end,
11 nm past the pin. R22 cloned the pins of the nets that keep their wires
too; the top's route then stopped on DRT-0206, a kept wire cut from a
shrunk pin, and the slice's sign-off found three such nets open (lvs,
routing and parasitics). R23 keeps, on those clones, the M1 of each kept
V1 landing as part of the pin (``kept_landings``; 86 shapes on 73
instances in the slice, 138 on 133 in the top), and gives the top's reset
and local-access terms one spare buffer each, so that each of their nets
gains one branch and not four. R23 ran ``make LEVEL=pbr_top THREADS=10
revb-layout`` in the development build, which builds the slice's rev B
first at eight threads, then ``signoff run`` on both. It was not repeated.

======================================  =========  =========  =====================  ===========
Figure                                  R20 slice  R23 slice  R23 top                R24 top
======================================  =========  =========  =====================  ===========
Spares used                             21         21         61                     65
Branches to nets that keep their wires  20         20         44                     44
Instances on clones in the route        69         139        323                    353
Routing violations at the end (router)  41         51         0                      0
M1 changes after the splice             0          0          0                      0
Layer XOR below V1                      identical  identical  identical              identical
Sign-off: setup at SS                   -38.0 ps   +36.9 ps   -798.0 ps              -308.8 ps
Sign-off: setup at TT                   pass       pass       -441.6 ps              -60.1 ps
Sign-off: slew, pins over at SS         0          0          61                     3
Sign-off: hold (worst corner)           +5.8 ps    +5.6 ps    +7.8 ps                +3.1 ps
Sign-off verdict                        FAIL       PASS       FAIL: levels and slew  (then open)
======================================  =========  =========  =====================  ===========

The slice's R23 sign-off (``signoff run signoff/pbr_slice_revb.toml -j 5
--record``) ends with SIGNOFF PASS, 29 checks passing, and recorded the
``pbr_slice-revb`` rows of ``runs/signoff.csv``; the two pending rows of
R20 are gone. The request queues' ``head[4]`` registers, R20's worst
endpoints, now have +54.0 ps. Excerpts are in
``runs/reports/revb_slice_eco_r23.txt``, and the layer XORs in
``runs/reports/revb_layer_xor_slice_r23.txt``,
``runs/reports/revb_layer_xor_top_r24.txt`` and
``runs/reports/revb_layer_xor_rebind_r23.txt``. The controller's rev B is
rev A's database through a link, so its XOR compares one file with itself
and says nothing more than that. The slice's own checks on rev B (``make
LEVEL=pbr_slice CHECK_ROOT=build/revb SPARES_USED=build/revb/pbr_slice/spares_used.txt
own-checks``: scan shift, the spare check with the list of the 21 used
spares, and the physical check) pass, and ``check-spares-fault`` fails
with the last used spare left off the list, as it must (design review,
finding R20). The top's own and flat checks were not run on rev B. The router's 51 violations in the slice
are its own count; the sign-off deck judged a sample of the die's windows,
as for rev A, and passed.

The top's R23 ECO (``eco/revb/pbr_top.toml``: the unbound flag, its
lowest-host capture and clear, and the read of ``DEC_ERROR[19:16]``) takes
61 spares, 4 of them flops, and 44 branches on 40 nets that keep their
wires. Its route ended with no violation, and the comparison below V1 and
the layer XOR pass. Its sign-off run (``signoff run
signoff/pbr_top_revb.toml -j 8 --record``) passes equiv and rtl against
the patched RTL, lvs, routing, frozen, the goals, bench, gatesim and
mutants, and reads the IR drop of rev A (4.34% and 3.75%, the ``tool:``
row). It fails setup and slew:

* Setup misses by 798.0 ps at SS (9 of 6,690 endpoints, 2.817 ns in
  all), 441.6 ps at TT and 230.9 ps at FF, from ``dec_ready[4]`` to the
  host and flag registers of the flag. The input arrives at 1.025 ns
  (0.45 ns after its reference clock pin) and the capture is due at
  1.450 ns; the path takes 1.223 ns through eight spares
  (``runs/reports/revb_top_eco_r23.txt``).
* 61 pins exceed the 0.32 ns slew limit at SS, worst
  ``spare_84_OAI21xp5/A2`` at 0.704 ns.

The cause is the place of the inputs. The signal query finds hosts 4 to
7's valid, ready and status nets only at their ports on the die's right
edge (x = 361 um), while the patch's cells stand beside the router's
``DEC_ERROR`` registers (x = 200 to 250 um), so each of those branches
runs 160 to 270 um. The port buffer ``input3712`` then drives 41.8 fF at
206 ps of slew, and the xp5 and xp33 spares drive long wires. A query for
an existing net that carries a transfer (valid and ready, with or without
the status bits) found none at any host. The misses and the missing
record row are rows in ``signoff/pending``; the whole run was made before
them and ended with SIGNOFF FAIL.

R24 is R23's top with hosts 4 to 7's event cells (the transfer NAND2, the
status OAI21 and the event NOR2) pinned beside their ports on the right
edge (``at_um``), each with a spare buffer (``event_4_far`` to
``event_7_far``) that drives the long wire to the encoder. It ran ``make
LEVEL=pbr_top THREADS=10 build/revb/pbr_top/final.gds`` on R23's slice
views, then a whole ``signoff run signoff/pbr_top_revb.toml -j 10``, with
R23's pending rows in place. The route ended with no violation, the
comparison below V1 and the layer XOR pass. Setup at SS went from -798.0
ps to -308.8 ps (5 endpoints, 1.080 ns in all), at TT from -441.6 to -60.1
ps, and FF passes; the slew limit is missed on 3 pins at SS (worst
``spare_88_NAND2xp5/A`` at 0.364 ns) where R23 missed it on 61
(``runs/reports/revb_top_eco_r24.txt``). The worst path now runs from
``dec_ready[6]`` through the port's cells in 0.22 ns, and then through
six encoder spares in 0.51 ns. The patch's anchors are the router's
registers and each cell's linked cells, so the pinned cells pulled the
encoder and hosts 0 to 3's event cells to x = 287 to 359 um. Host 0's
event cells then stand 120 um from its inputs, and the extra load on
``dec_ready[0]``'s net takes rev A's path from ``dec_ready[0]`` to
``g_decision[0].u_port.u_main_gate.u_icg`` to -4.4 ps (it was +6.0 ps). Hold is +3.1 ps at SS. Every other check passes but
levels: building the top had written the slice's rev B GDS again (same
geometry, a new file), which no run of the slice had judged. The slice's
rev B sign-off made again on that GDS (``signoff run
signoff/pbr_slice_revb.toml -j 14``) ends with SIGNOFF PASS, 30 checks with
the record, and ``signoff run signoff/pbr_top_revb.toml --only levels`` then
passes, so the top's misses are the four pending rows (ir, setup, slew and
record); a whole run of the top after the slice's has not been made.


10 R25 to R27: registered transfers
===================================

R24's worst path could not fit by placement alone. ``dec_ready`` arrives
0.45 ns after its reference clock pin, 1.03 ns at SS, and the capture is
due at 1.45 ns. Of those 0.42 ns the port's hold buffer and input buffer
take 0.14 ns, and the encoder and the host field's load term need six
gate levels more. R25 therefore registers each host's UNBOUND transfer in
a spare flop beside its ready net, so that ``dec_ready`` passes one gate
to a register, and reads the fields through those registers in the next
cycle (specification, section 11.2, and design review, finding R21). What
a read returns is unchanged: the rev B testbench passes its 16 runs on the
changed RTL, with mutants and coverage
(``signoff run signoff/pbr_top_revb.toml --only lock,design,bench,mutants,coverage``).
Each run below is ``make LEVEL=pbr_top THREADS=10
build/revb/pbr_top/final.gds`` with the slice's and controller's views and
rev A's top given as old files (``make -o``), so that the slice's rev B
views were not made again, then ``signoff run signoff/pbr_top_revb.toml
-j 10``.

* R25 (74 spares) moved the miss to the read of the host field: setup at
  SS -126.1 ps from hosts 4 and 5's event registers to
  ``access_rdata[17:19]``. The encoder stood between the two sides and its
  xp5 and xp33 gates drove 100 um wires (0.25 ns slews, 5 pins over the
  limit). Hold missed by 28.2 ps at SS from ``dec_ready[5]`` to its event
  register, since the port registers' clocks come from gated branches up
  to 55 ps before the spare flops'. equiv failed on three read data
  registers: synthesis had recoded the host field as a one-hot state
  machine of eight registers, so no spare flop had a partner. The run was
  stopped after these checks.
* R26 (90 spares) forms hosts 4 to 7's half of the encoder at the east
  edge and drives its three results across through spare buffers, takes
  ``kept`` inverted so that the flag is one NAND2 from the load term, puts
  two spare buffers before each event register, reads host 5's ready
  after its port's hold buffer (``driver_master`` in the patch), and keeps
  the host field binary in the RTL (``fsm_encoding`` = none). Slew, hold
  and equiv passed; setup at SS missed by 3.3 ps on one endpoint, rev A's
  own worst path from ``dec_ready[0]`` to its port's clock gate (+6.0 ps
  in R16), which the new tap on that ready net had slowed.
* R27 reads host 0's ready through the inverter that rev A already hangs
  on that net, with an AO22 in place of the NAND2.

The following table gives the figures of the three runs.

=======================================  ===========  ===========  ===========
Figure                                   R25 top      R26 top      R27 top
=======================================  ===========  ===========  ===========
Spares used (13 of them flops)           74           90           90
Routing violations at the end (router)   0            0            0
M1 changes after the splice              0            0            0
Sign-off: setup at SS                    -126.1 ps    -3.3 ps      +0.5 ps
Sign-off: setup at TT                    +133.9 ps    +134.3 ps    +136.8 ps
Sign-off: hold (worst corner)            -28.2 ps     +3.0 ps      +3.0 ps
Sign-off: slew, pins over at SS          5            0            0
Sign-off: equiv                          fail         pass         pass
=======================================  ===========  ===========  ===========

R27's route ended with no violation, the comparison below V1 passes
(0 of 41,323 M1 shapes change the mask), and the layer XOR is identical
below V1 (``runs/reports/revb_layer_xor_top_r27.txt``). Its first whole
sign-off run passed every check but the IR drop, the ``tool:`` row,
which read rev A's 4.34% and 3.75% again with signoff 1.6d, and levels:
the slice's rev B report lists the patched source tree among its inputs,
and the top's RTL change made it stale. The slice's rev B sign-off was
made again on the same layout, then the top's whole run with
``--record`` (``signoff run signoff/pbr_top_revb.toml -j 8 --record``),
which ends with SIGNOFF OPEN: 29 checks pass and only the IR drop is
open, on its ``tool:`` row. A run of the top started while the slice's
run was still writing its report had failed levels once more, and passed
it under ``--only levels`` after. The ``pbr_top-revb`` rows of
``runs/signoff.csv`` come from the OPEN run. Excerpts are in
``runs/reports/revb_top_eco_r27.txt``.

The top's own checks on rev B (``make LEVEL=pbr_top THREADS=4
CHECK_ROOT=build/revb SPARES_USED=build/revb/pbr_top/spares_used.txt
own-checks`` and ``flat-checks``) were run on R27. Scan shift passes
through the 5 chains (25,430 flops, with the 13 used spare flops on them),
and so do the physical check, flat timing (setup +0.5 ps at SS, hold +1.0
ps at FF), the four-state run of the rev B RTL and the IR check with the
partitions spread (0.725% on VDD and 0.787% on VSS). The clock tree check
misses as in rev A, on the controller's two SRAM clock pins at FF. The
spare check counts the 90 used spares as logic and misses reach around
the router, where the patch took the spares of about 20 clusters (NAND2xp5
reaches 9,954 and BUFx2 10,338 of 13,781 logic cells within 15 um);
``check-spares-fault`` fails with a used spare left off the list, as it
must. Both misses are pending rows.

11 R29 to R31: every kept wire held for the route
=================================================

R28 showed that the router's repair may take up any ROUTED wire, also on a
net that the patch does not touch (``clean_signoff.rst``, section 7).
From ffb20b0 on, ``spare_eco.py access`` writes every wire outside the
nets that the route lays as FIXED, which the router neither rips up nor
writes back, and the splice makes each ROUTED again and fails where one
is not rev A's, op for op. The route runs one attempt per session
(``flow/revb_droute.tcl``): when it stops on a pin without an access
point (DRT-1231), the attempt takes that pin's net's wire off, writes
``eco_retry.odb`` and exits with status 3, and make starts the next
attempt in a new session, since a session keeps the wire types that it
read and a net read FIXED would stay fixed in a second route of the same
session.

R29 is ``make signoff`` on a clean clone of ffb20b0
(``clean_signoff.rst``, section 10). At ffb20b0 the nets that keep their
wires for a branch stayed ROUTED. The slice's ECO on R29's rev A, which
is R16's layout again, routed in two attempts (the first stopped on
DRT-1231 at ``g_decision[0].u_decision_queue.backlog[321]_reg/SE``, whose
net ``net2045`` the second attempt laid again), ended with no violation
of its own, brought back 25,004 wires from FIXED with each equal to rev
A's, and changed no M1 shape that the mask shows. Its sign-off failed on
one open, in parasitics, lvs and routing::

  fail opens: 1 of 25066 nets open: _00140_ (spare_20_OAI21xp5/A1 on M1 at 31.995 32.553 um does not reach _36745_/B)

``_00140_`` keeps its wire and gains two loads through the branch
``eco_tap_2``, whose bridge starts at the free end of the net's M3 wire at
(22.185, 30.357) um. The databases of the stage, read after the run,
show that the router laid the whole of ``_00140_`` anew: its M3 now runs
at x = 22.221 um, so the bridge met the branch but not the net. The
splice checked only the first. At 812fb8e the kept nets' wires go FIXED
as well, so every wire that rev A has is held for the route and compared
op for op after it, and the splice fails where a bridge misses its net's
kept wire. Run on R29's routed database, that new check fails at
``eco_tap_2`` alone::

  kept      25004 nets' wires back from FIXED to ROUTED, each compared with rev A's
  branches  20 joined
  FAIL  splice: eco_tap_2: the bridge does not meet _00140_'s kept wire

R30 is the slice's rev B with the flow of 812fb8e on R29's rev A
database, and R31 the top's rev B with the same flow on R29's rev A top
and R30's slice views, both in the development build at the levels'
thread counts (slice 8, top 10): ``make LEVEL=pbr_slice THREADS=8 -o
build/pbr_slice/final.odb revb-layout`` and ``revb-checks``, then ``make
LEVEL=pbr_top THREADS=10 -o build/pbr_top/final.odb`` (and the
partitions' rev B views as old files) ``build/revb/pbr_top/final.gds``,
``revb-synth`` and ``revb-checks``.

=======================================  ===============  ===============
Figure                                   R30 slice        R31 top
=======================================  ===============  ===============
Route attempts                           2 (DRT-1231)     1
Nets laid by the route                   45               162
Wires held FIXED, back equal to rev A's  25,022           15,211
Branches joined                          20               52
Routing violations at the end (router)   0 (R23: 51)      0
M1 shapes changed, changing the mask     135, 0           663, 0
Sign-off verdict                         SIGNOFF PASS     SIGNOFF OPEN (ir)
Sign-off: setup at SS                    +36.9 ps         +14.4 ps
Sign-off: hold (worst corner)            +5.6 ps          +4.5 ps
Record check against R23 / R27           21 of 21 pass    21 of 21 pass
=======================================  ===============  ===============

R30's figures are R23's: the same spares (``spares_used.txt``, 22 lines)
and the same setup, hold and power within the record check's bar. Its own
checks pass (scan shift through the 4 chains with the used spare flops,
the spare check with the used list, the physical check), the planted
spare miss fails as it must, and the layer XOR against R29's rev A is
identical below V1. R31's own checks on rev B (``revb-checks``): scan shift passes through
the 5 chains (25,430 flops, with the used spare flops on them), and so do
flat timing (setup +5.6 ps at SS, hold +1.0 ps at FF), the physical check
and the IR check with the partitions spread (0.734% on VDD and 0.787% on
VSS). As in R27, the flat clock-tree check misses the controller's two
SRAM clock pins at FF, and the spare check misses reach around the
router, where the patch took the spares of about 20 clusters (NAND2xp5
reaches 9,911 of 13,751 logic cells within 15 um); both are pending rows.
The planted spare miss fails as it must, and the layer XOR of the top
against R29's rev A is identical below V1
(``runs/reports/revb_layer_xor_top_r31.txt``). R31's top has 14.4 ps of
setup where R27's had 0.5 ps because R29's rev A top has +14.4 ps where
R16's has +6.0 ps; the patch's own paths were not the worst in either.
Excerpts are in ``runs/reports/revb_slice_eco_r30.txt`` and
``runs/reports/revb_top_eco_r31.txt``.

12 Next step
============

* ``make signoff`` on a clean clone of a commit with the flow of 812fb8e,
  which builds both revisions with every kept wire held; R29 ran the
  flow of ffb20b0 and R30 and R31 the fixed ECO in the development build
  on R29's rev A.
* The spare reach around the top's router after rev B, which a later ECO
  would find thin.
