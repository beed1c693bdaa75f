===================================================================
Run record: make signoff from a clean clone (R16, R28, R29 and R32)
===================================================================

Sections 1 to 4 are R16, on a clean clone of a295c43. Sections 5 to 9 are
R28, on a clean clone of 6a263d7, the first ``make signoff`` that also
builds rev B. Sections 10 to 13 are R29, on a clean clone of ffb20b0,
with the steps overlapped, and the rev B runs R30 and R31 that followed
it. Sections 14 to 17 are R32, on a clean clone of 8c18cfd, which built
both revisions of every level with the rev B flow of 812fb8e.

1 Run
=====

R16 is ``make signoff`` on a fresh clone of commit a295c43, with ``build/``
a new link to an empty folder, ``CI=true`` and an empty ``HOME``, on a
machine whose build folders were all empty. It rebuilt every level from the
RTL to GDS at the pinned thread counts (slice 8, controller 6, top 10), then
ran ``signoff run`` at every level and every own check. The partitions took
125 minutes (the slice's detailed route alone 4,881 s), the top 66 minutes,
and the sign-off runs and checks after the top another 39, so the whole run
took 230 minutes. The target ended with status 1, because two own checks
failed (section 3). ``signoff run --record`` then ran once more at every
level on the same build, outside CI, and wrote ``runs/signoff.csv``.

Commits after a295c43 change no input of any stage stamp (the flow's stage
scripts, the constraints, the RTL and the settings), so the stamps of a
build from the present commit equal R16's. They add the rev B files, the
hand-off and layer comparison rules, the integration notes and this record.

2 Results
=========

The slice and the controller end with SIGNOFF PASS and the top with SIGNOFF
OPEN on its IR drop alone, which is a ``tool:`` row (sign-off reads 4.34% on
VDD, as in R15). The record check passed at every level, so every main
figure lies within 2% of R15's. The partitions repeat R15 exactly. The top
differs, since ``flow/spares.py`` now counts the signal ports as logic and
places 141 spare clusters where R15 had 139. The figures are given in the
following table.

=============================  ==================  ==================
Figure                         R15                 R16
=============================  ==================  ==================
Slice setup, hold (ps)         +35.2, +5.9         +35.2, +5.9
Controller setup, hold (ps)    +5.6, +7.0          +5.6, +7.0
Top setup, hold (ps)           +10.0, +2.0         +6.0, +7.9
Top port skew (ps)             43.6                41.7
Top power at TT (mW)           245.7               245.7
Flat setup at SS (ps)          +5.6                +5.6
Flat hold at FF (ps)           +6.0                +1.5
Flat insertion at SS (ps)      506.2 to 595.6      508.0 to 589.4
Flat skew at SS, FF (ps)       89.4, 49.7          81.5, 55.3
SRAM pins in range, SS / FF    41 / 39 of 41       41 / 39 of 41
Top spares                     1,251 (8.30%)       1,269 (8.40%)
Top logic beyond spare reach   78 to 80            7 to 9
Own IR drop, VDD / VSS         0.717 / 0.771%      0.725 / 0.779%
Wall time                      not a single run    230 min
=============================  ==================  ==================

The flat clock tree now meets the insertion limit of 595 ps with 5.6 ps to
spare. Its latest flop is still in ``u_slice3`` (244.9 ps from its own clock
pin). Flat hold at FF fell from +6.0 to +1.5 ps, inside the top's own hold
of +7.0 ps at FF, so the flat session sees a path that the top's session
with the partitions' views reads 5.5 ps better. The 8 ps hold margin that
the partitions keep was not changed.

3 What failed or went unchecked
===============================

The own spare check at the top fails on reach. Of 13,692 logic cells, 7 to
9 lie beyond 15 um of a spare of each kind, repair buffers such as
``wire4476`` at (199.2, 201.0) um and ``wire4568`` at (127.3, 50.1) um. Long
nets across the channels got these buffers after global placement, where no
logic cell or port stood within 21 um of a grid point, so no cluster was
kept there. Counting the ports brought the misses down from 80, and the
share stays at 8.40%.

The flat clock-tree check fails on two of the controller's SRAM clock pins
at FF (``u_rebind/g_issue[3]``'s ``rclk`` at 351.3 ps flat), the miss that
the controller's own check shows alone (R15: 155.6 ps against its latest
flop's 155.1 ps).

Both misses stand in ``signoff/pending``. The controller's own clock-tree
check is not part of ``make signoff``'s own checks, so R16 did not run it
alone.

4 Paths
=======

The top's worst setup path (+6.0 ps) and hold path (+7.9 ps) were not read
in R16. In R15 the worst 20 of each were port-register inputs (``cpl_*``
into the completion port registers, with two hold cells each) and then
scan-shift hops. The record check shows that a clean rebuild repeats the top
within 2% of the period, but the margins themselves were not raised.

5 Run R28
=========

R28 is ``make signoff`` on a fresh clone of commit 6a263d7, with
``build/`` a new link to an empty folder, ``CI=true`` and an empty
``HOME``, started with ``env -i`` and only ``PATH``, ``FLOW_HOME``,
``PDK_ROOT``, ``PYTHON_EXE`` and ``LANG`` passed on. An earlier start of the same
target in another environment was stopped, and its last two steps ended
in R28's first minute; after that no other run used the machine's cores
while the partitions were built. The target's own
timer (``build/signoff_time.txt``) gives:

===========================================  ========
Step                                         Minutes
===========================================  ========
Partitions built (slice 8, controller 6)     110
Top built (10 threads)                       154
Rev A sign-off and own checks, rev B stage   196
``make signoff`` ends, status 1              207
===========================================  ========

The whole target took 12,451 s (207 minutes). It ended with status 1: rev
B was not built (section 7), and the own checks that stand in
``signoff/pending`` failed as listed there (section 8).

The clone had no locked limits beside it while the partitions' sign-off
runs were made, so their lock check was not applicable. A link to the
locked limits was put beside the clone before the top's run, whose lock
check passes, and before every run of section 8.

6 Rev A results
===============

Each level's verdict in ``make signoff``'s own ``signoff run``:

============  =====================================================  ===========
Level         Verdict                                                Setup, hold
============  =====================================================  ===========
pbr_slice     SIGNOFF PASS (28 passed)                               +36.4, +5.3
pbr_rebind    SIGNOFF PASS (28 passed)                               +5.6, +7.0
pbr_top       SIGNOFF FAIL: record failed, ir open (28 passed)       +17.9, +8.0
============  =====================================================  ===========

Setup is the worst at SS and hold the worst over the corners, in ps. The
top's record check failed on one figure: cell area 2,318.9 um2, where R16
recorded 2,383.2 (2.7% less, the bar is 2%). Every other main figure lies
within 2% of R16's. The ir check is the ``tool:`` row of rev A's top: it
was tried again in this run and reads 4.34% on VDD and 3.74% on VSS, at
``u_rebind``, as in R15 and R16.

R28 does not repeat R16. The controller's final database is identical
(the same SHA-256). The slice's is identical up to and including its
placed database, and differs from the clock-tree stage on: that stage's
last detailed placement mirrored 9,035 cells, where R16's mirrored 9,034
(``DPL-0020``). The stage was then run again alone from the same placed
database at eight threads, once in the development environment and once
with R28's environment (``CI=true``, empty ``HOME``, ``env -i``). Both
runs gave R16's database, bit for bit. R28 ran the stage while the
controller was built beside it, so the stage's result depends on
something that only that run had, which was not found. Its effect is
small at the slice (setup +36.4 against +35.2 ps), but the top is built
on the slice's views and comes out as another layout: 14,476 placed
instances against 15,102, 1,260 spares against 1,269 (140 clusters), and
setup +17.9 against +6.0 ps.

=============================  ==================  ==================
Figure                         R16                 R28
=============================  ==================  ==================
Slice setup, hold (ps)         +35.2, +5.9         +36.4, +5.3
Slice placed cells             25,246              25,256
Controller setup, hold (ps)    +5.6, +7.0          +5.6, +7.0
Top setup, hold (ps)           +6.0, +7.9          +17.9, +8.0
Top placed cells               15,102              14,476
Top cell area (um2)            2,383.2             2,318.9
Top port skew (ps)             41.7                34.9
Top power at TT (mW)           245.7               244.9
Flat setup at SS (ps)          +5.6                +5.6
Flat hold at FF (ps)           +1.5                +7.0
Flat insertion at SS (ps)      508.0 to 589.4      392.5 to 481.9
Flat skew at SS, FF (ps)       81.5, 55.3          89.3, 40.3
SRAM pins in range, SS / FF    41 / 39 of 41       41 / 39 of 41
Top spares                     1,269 (8.40%)       1,260 (8.70%)
Top logic beyond spare reach   7 to 9              7 to 10
Own IR drop, VDD / VSS         0.725 / 0.779%      0.736 / 0.690%
Scan shift at the top          5 chains, 25,430    5 chains, 25,429
Wall time                      230 min             207 min
=============================  ==================  ==================

The own checks that miss are the same as R16's: the flat clock-tree
check's two SRAM clock pins of the controller at FF (``g_issue[3]``'s
``rclk`` at 287.4 ps flat), and the top's spare reach (7 to 10 of 13,076
logic cells beyond 15 um, the first ``clkbuf_0_reg_clk`` at (181.5,
199.7) um and ``delaybuf_17_clk`` at (183.0, 184.5) um). Scan shift, the
physical checks, flat timing, the four-state run and ``ir-partitions``
pass at every level where they run.

7 Rev B in R28
==============

``revb-layout`` stopped in the slice's ECO, at its comparison below V1:

::

  below V1  instances: 60438 before, 60438 after, 0 changed in master, place or orientation, 0 removed, 0 added
  below V1  V0 shapes: 0 before, 0 after, 0 removed and 0 added, 0 of them change the V0 mask
  below V1  M1 shapes: 82561 before, 82607 after, 33 removed and 79 added, 1 of them change the M1 mask
            by net: added on existing nets 1
            added M1 (34.164, 32.848, 34.182, 32.870) um on net1346, uncovered (34164, 32848, 34182, 32859)
  FAIL  below V1: M1 mask

``net1346`` is on neither the list of touched nets nor the list of nets
that the route took up again. The router ended with 47 violations of its
own (R23 on R16's slice: 51). On R16's slice the same patch changed no M1
shape (R23).

The databases of the stage were read afterwards, net by net. ``net1346``
(``place1346/Y``, a BUFx5 with 41 loads) runs beside the new branch
``eco_tap_18``, and the router's repair of a short between the two on M2
at (35.02, 32.00) um, still in its final report, took up the part of
``net1346`` between x = 32.5 and 35.0 um and laid it again. Its new V1
lands on the bottom bar of ``_25164_/A2`` (an AOI22x1 that is not among
the clones, so its pin is not shrunk), whose M1 enclosure reaches 11 nm
below the pin. The shape is already in the routed database, before the
splice. In R16's rev A the same net has its V1 at that very place, as rev
A's own shape, which is why R23 saw no change there. In R28 six nets
outside both lists changed wires; three more got a new V1 on an unshrunk
pin that stays inside the pin. The router keeps an untouched net's wires
only in its first passes and may take any wire that is not FIXED up
later, so R23's M1 result was not something the stage guarantees. A
change that writes every wire outside the routed and kept nets as FIXED
for the route, and checks in the splice that each comes back as rev A's,
was tried once on R28's slice, in a scratch copy of the build at four
threads, and is not in the flow. The route ended with R28's 47 violations
and the same report, no untouched net changed, and the comparison found no
M1 shape that changes the mask; but it failed on ``net2045``, the net that
the route's retry on DRT-1231 takes up and routes again, which came out
with no wire. It had gone FIXED for the first route, and the router's
source, read but not tested here, marks such a net fixed for the rest of
the session, so the retry's route leaves it out. The nets of that retry
have to stay ROUTED. The change was not tried on R16's slice. The ECO scripts find their cells and spares by query, so they
ran on R28's layout unchanged, but the route's outcome at the M1 level
follows the layout. The comparison did what it is there for and stopped
the build, so no rev B GDS, view or netlist was written, and the rev B
levels of ``revb-checks`` all fail for want of their files: their
sign-off runs end with SIGNOFF FAIL, passing only lock, design, bench,
coverage and mutants, which need no layout. Rev B's only figures are
therefore R23's and R27's, on R16's databases.

8 Record and release runs
=========================

After ``make signoff``, each rev A level of R28's build had a
``signoff run --record`` of its own (``-j 3`` for the partitions, ``-j 5``
for the top), which wrote its figures to ``runs/signoff.csv``, and then a
``signoff run --release``: a release compares figures with the record,
and ``signoff`` refuses both flags in one run. Rev B was not built in
R28, so its release runs were made in the development build on R23's
slice and R27's top, whose rows the record already holds.

==============  ======  ================================  ============================================================
Configuration   Layout  ``--record`` run                  ``--release`` run
==============  ======  ================================  ============================================================
pbr_slice       R28     SIGNOFF PASS, 28 passed           SIGNOFF PASS, 29 passed
pbr_rebind      R28     SIGNOFF PASS, 28 passed           SIGNOFF PASS, 29 passed
pbr_top         R28     SIGNOFF OPEN, 28 passed, ir open  SIGNOFF FAIL, 29 passed; failed: ir, the open ``tool:`` row, which a release does not allow
pbr_slice_revb  R23     R23's                             SIGNOFF PASS, 30 passed
pbr_top_revb    R27     R27's                             SIGNOFF FAIL, 30 passed; failed: ir, the same open ``tool:`` row
==============  ======  ================================  ============================================================

The ``--record`` runs count 28 checks, since the record check itself is
not judged in them. In every release run the lock and record checks pass;
at the top the only check that fails is ir, whose open ``tool:`` row a
release does not allow. A first release run of rev B's top, with its
``--out`` under ``build/release/``, found no run of the rev B slice beside
its folder and took rev A's slice report, so it failed levels, and the
record check on power, which then left out the slices' power (82.8
against 245.7 mW). It was made again with ``--out
build/release-revb/pbr_top`` and the rev B slice's release report beside
it, which is the run in the table. Excerpts are in
``runs/reports/release_runs_r28.txt``.

9 What stays open
=================

* Rev B from a clean checkout: ``make signoff`` does not yet build rev B,
  because a rebuild of rev A is not R16 and the slice ECO's route then
  changes one M1 shape. The ECO's route must leave every untouched net's
  wires as they are on any rev A layout (section 7), and the rebuild
  should repeat R16.
* The rebuild's variation: one clock-tree stage run of the slice gave
  another database from the same input, and its cause was not found.
* The top's record check fails on R28's build against R16's record, by
  the cell area alone. R28's figures were written with ``--record`` for
  the three rev A levels (section 8); R16's top, on which rev B's R27
  stands, now lies 2.7% above that record in cell area.
* The pending rows of rev A (the controller's two SRAM clock pins, the
  top's spare reach, the IR ``tool:`` row) stand as before, with R28's
  figures beside R16's.

10 Run R29
==========

R29 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit
ffb20b0 under ``/var/cache``, on a new machine whose build folders were
all empty, so every level was built from the RTL. From ffb20b0 on the
target starts each step as soon as what it reads is there: the
partitions' sign-off runs and own checks and the slice's rev B ECO run
beside the top's build, and the top's rev A sign-off and checks beside
the top's rev B ECO. Every ``signoff run`` gets ``--record``, which
writes its figures to the clone's ``runs/signoff.csv``. The clone had no
locked limits beside it while the partitions' sign-off runs were made, so
their lock check was not applicable; a link to them was put beside the
clone before the top's run.

===========================================  ========
Step (``build/signoff_time.txt``)            Minutes
===========================================  ========
Partitions built (slice 8, controller 6)     97
Slice rev B built (its ECO, views, GDS)      133
Top built (10 threads)                       179
``make signoff`` ends, status 1              259
===========================================  ========

The whole target took 15,555 s (259 minutes) and ended with status 1:
the slice's rev B failed its sign-off (section 12), the top's rev B was
not built, and the own checks that stand in ``signoff/pending`` failed
as listed there (the top's spare reach, 8 to 10 of 13,662 logic cells,
the first ``wire4476`` at (199.2, 201.0) um as in R16, and the flat
clock-tree check's two SRAM clock pins of the controller at FF).

From minute 150 on, the development build ran R30 and R31 (section 12)
beside R29, and both top ECOs routed at once; at minute 189 the two routes
and the sign-off runs held 39 of the machine's 47 GB. R29's own top rev B
route, at ffb20b0's flow on a slice rev B that had already failed its
sign-off (section 12), was stopped in its first attempt to leave the
memory to R31, so R29 has no top rev B and its wall time after minute
150 is not that of a run alone.

11 Rev A results in R29
=======================

Each level's verdict in ``make signoff``'s own ``signoff run --record``:

============  =====================================================  ===========
Level         Verdict                                                Setup, hold
============  =====================================================  ===========
pbr_slice     SIGNOFF PASS (27 passed)                               +35.2, +5.9
pbr_rebind    SIGNOFF PASS (27 passed)                               +5.6, +7.0
pbr_top       SIGNOFF OPEN: ir open (28 passed)                      +14.4, +4.5
============  =====================================================  ===========

R29 repeats R16, not R28. The clock-tree stage of the slice mirrored
9,034 cells (``DPL-0020``), as R16's did, where R28's mirrored 9,035, and
every figure that the partitions' ``--record`` runs wrote is R16's to the
last digit (setup, hold, power, cell area, wire length, endpoints).
The top's figures lie close to R16's but are not the same: cell area
2,381.5 against 2,383.2 um2, wire length 293,491 against 293,253 um,
power 245.74 against 245.73 mW, 14,276 timed endpoints in both, setup
+14.4 against +6.0 ps and hold +4.5 against +7.9 ps. A ``--record`` run
does not judge the record check, so R29's top was not judged against
R16's record; cell area, wire length and power lie within 0.1% of it. Why the top differs from R16's on the same
partition figures was not looked into. Of the three ``make signoff``
runs from a clean clone, R16 and R29 built this slice and R28 another,
and the slice's clock-tree stage run again alone from R28's placed
database gave R16's too (section 6); the cause of R28's one extra
mirrored cell is still not found. The ir check, the top's ``tool:``
row, was tried again in this run with signoff 1.6d and reads 4.34% on VDD
and 3.75% on VSS at ``u_rebind``, as in R15, R16 and R28.

12 Rev B in R29, R30 and R31
============================

The slice's rev B ECO ran in R29 with the flow of ffb20b0, which holds
every untouched wire FIXED for the route. It passed the comparison below
V1, but its sign-off ended with SIGNOFF FAIL on one open net,
``_00140_``, in the parasitics, lvs and routing checks: the router laid
that net, which keeps its wire for a branch, anew, away from the point
where the branch's bridge starts (``revb_eco.rst``, section 11). Commit
812fb8e holds the kept nets' wires FIXED too and makes the splice fail
where a bridge misses its net's kept wire; the new check fails on R29's
routed database at that one branch. The top's rev B in R29 was stopped
(section 10).

R30 and R31 are the two ECOs with the flow of 812fb8e on R29's rev A
databases, in the development build, at the levels' thread counts:

==============  ======  ==============================================  ===========
Configuration   Run     Verdict                                         Setup, hold
==============  ======  ==============================================  ===========
pbr_slice_revb  R29     SIGNOFF FAIL: parasitics, lvs, routing (open)   +36.9, +5.6
pbr_slice_revb  R30     SIGNOFF PASS (30 passed)                        +36.9, +5.6
pbr_top_revb    R31     SIGNOFF OPEN: ir open (30 passed)               +14.4, +4.5
==============  ======  ==============================================  ===========

R30's record check passes against R23's row, R31's against R27's (setup +14.4 against +0.5 ps, hold +4.5 against +3.0 ps, since R29's rev A top has +14.4 ps where R16's has +6.0 ps). The
layer XOR of each against R29's rev A is identical below V1.

13 Record and release runs
==========================

R29's ``--record`` runs rewrote the clone's rows of ``pbr_slice``,
``pbr_rebind`` and ``pbr_top`` with R29's figures, and those of
``pbr_slice-revb`` with the failing run's. The rev A rows are taken into
``runs/signoff.csv``; the partitions' are R16's unchanged, and the top's
R29's (cell area 2,381.5 um2, setup +14.4 ps, hold +4.5 ps), in place of R28's. The rev B rows stay R23's and R27's: R30 and R31 pass their
record checks against them.

After R29, ``signoff run --release`` ran in the
development build on R29's rev A partitions and top and on R30's slice rev
B, each alone (``-j 3`` for the partitions, ``-j 4`` for the top), with
``--out`` under ``build/release/`` and ``build/release-revb/`` so that the
partitions' release reports stand beside the tops', and with the rev A
rows above in ``runs/signoff.csv``:

==============  ======  ============================================================
Configuration   Layout  ``--release`` run
==============  ======  ============================================================
pbr_slice       R29     SIGNOFF PASS, 29 passed
pbr_rebind      R29     SIGNOFF PASS, 29 passed
pbr_top         R29     SIGNOFF FAIL, 29 passed; failed: ir, the open ``tool:`` row
pbr_slice_revb  R30     SIGNOFF PASS, 30 passed
pbr_top_revb    R31     not run before this record
==============  ======  ============================================================

Excerpts are in ``runs/reports/release_runs_r29.txt``. R28's release run
of rev B's top, on R27, failed on the IR ``tool:`` row alone (section 8).

14 Run R32
==========

R32 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit
8c18cfd under ``/var/cache``, with the clone's build folder empty, so that
every level was built from the RTL. The locked limits stood beside the
clone, so every ``--record`` run compared them. Its flow is that of
812fb8e, which holds every rev A wire FIXED for the rev B route.

The target did not run through in one piece. ``signoff run --release`` on
the two partitions was started beside it as soon as they were built. At
minute 128 those two release runs, the partitions' ``--record`` runs, the
slice's rev B ECO and the top's detailed route were all running, and the
kernel's out-of-memory killer stopped the top's detailed route (14.9 GB)
in its first pass. The target waited for its other steps and ended after
9,417 s with status 2.

``make signoff SIGNOFF_ARGS=--record`` was then started again in the
same clone. By their stamps the partitions and the slice's rev B were up
to date, and it ran their sign-off runs and own checks again. The top's
build stopped at once, because two makes rewrote
``build/pbr_slice/.synth.sha`` at the same moment and one removed the
other's temporary (``mv: cannot stat 'build/pbr_slice/.synth.sha.new'``).
The first make brought the top's partition views up to date and the
second was the slice's rev B make. That target ended after 2,276 s with
status 2. Commit cbab4a5 gives each make a temporary of its own. With two
such makes side by side, the stamp rule failed 20 times in 20 before the
commit and none after it.

The top's steps were then run by hand in the clone, with ``make
signoff``'s targets and thread counts, in its order and overlap. First
came ``make LEVEL=pbr_top THREADS=10 gds layout-image``, from the
detailed route on, with the partitions' views held as built. Then
``signoff run signoff/pbr_top.toml --record``, ``own-checks`` and
``flat-checks`` ran beside ``make LEVEL=pbr_top revb-layout``, and last
came ``make LEVEL=pbr_top SIGNOFF_ARGS=--record revb-checks``. While the
top's routes ran after that, every other process had a higher
out-of-memory score than the route.

=================================================  =======  ================
Step                                               Minutes  Invocation
=================================================  =======  ================
Partitions built (slice 8, controller 6)           100      first target
Top's detailed route killed (out of memory)        128      first target
Slice rev B built (its ECO, views, GDS)            140      first target
First target ends, status 2                        157      first target
Top's build started again from its detailed route  165      by hand
Second target ends, status 2                       200      second target
Top built                                          221      by hand
Top rev B built (ECO, views, GDS)                  254      by hand
Top's rev A sign-off and own checks end            269      by hand
Top's rev B sign-off and own checks end            298      by hand
=================================================  =======  ================

R32 therefore built both revisions of every level on 8c18cfd with ``make
signoff``'s targets, but not as one ``make signoff``. Its wall time from
the first start to the last check is 298 minutes. That time holds the
killed route, the second target's repeated sign-off runs and the release
runs beside them, so it is not the time of a run alone. Item 7 of the
release, one ``make signoff`` that builds both revisions on the release
commit, is still open.

15 Results in R32
=================

Each level's verdict in its ``signoff run --record``:

==============  ========================================================  ===========
Configuration   Verdict                                                   Setup, hold
==============  ========================================================  ===========
pbr_slice       SIGNOFF PASS (28 passed), in both targets                 +35.2, +5.9
pbr_rebind      SIGNOFF PASS (28 passed), in both targets                 +5.6, +7.0
pbr_slice_revb  SIGNOFF PASS (29 passed), in both targets                 +36.9, +5.6
pbr_top         SIGNOFF OPEN: ir open (28 passed)                         +7.4, +5.0
pbr_top_revb    SIGNOFF FAIL: routing, lvs, levels; ir open (26 passed)   +6.1, +5.0
==============  ========================================================  ===========

The partitions repeat R16 and R29. The slice's clock-tree stage mirrored
9,034 cells, and every partition figure that ``--record`` wrote is R29's
to the last digit. The slice's rev B repeats R30 (setup +36.9 ps, hold
+5.6 ps, 21,146 endpoints), and its own checks pass: spares with the used
list, the check's planted miss, scan shift with the used spare flops on
their chains, and the layer XOR (every layer below V1 identical).

The top is a third layout on the same partitions. Its cell area is 2,384.2
um2 (R29 2,381.5, R16 2,383.2), its wire length 293,186 um and its power
245.74 mW, with setup +7.4 ps and hold +5.0 ps. R32's top and R29's agree
up to global placement. Their placement reports agree too, but the
detailed placer mirrored 2,571 cells in R32's place stage (``DPL-0020``)
against 2,572 in R29's, and nine spare flops (``SDFHx1``) lie in the
other orientation. The layouts part from there, as the slice's did in R28
(one cell more in its clock-tree stage). The placer's mirroring is
therefore not repeatable from run to run here, on spare flops whose inputs
are tied. Why it is not was not looked into.

The top's own checks in R32:

* Scan shift passes through 5 chains of 25,430 flops. The physical check
  passes.
* The spare check misses reach for 7 to 9 of 13,702 logic cells, first
  ``wire4476`` at (199.2, 201.0) um, as in R16 and R29. That miss is a
  pending row.
* The flat clock-tree check passes at SS: insertion 512.4 to 589.6 ps
  against 595 and skew 77.2 ps. At FF, 39 of 41 SRAM clock pins lie in
  their flops' range, with the first outside ``u_rebind``'s
  ``g_issue[3]`` rclk at 351.5 ps. That miss is the controller's pending
  row.
* ``ir-partitions`` passes with 0.726% on VDD and 0.779% on VSS.
* Flat timing passes setup at SS with +5.6 ps. It misses hold at FF by
  1.9 ps on one endpoint, which no pending row lists: from
  ``u_slice0/dec_dpid[9]_reg`` to the top's
  ``g_decision[0].u_port.skid_data_q[40]_reg``. The top's own run, on the
  partitions' views, reads +5.0 ps there. The launch clock arrives at
  313.1 ps through the slice's output clock gate, the capture clock at
  379.6 ps through the port's skid clock gate, and the data takes 74.2 ps
  through the slice's ``output1924`` buffer. In R16 and R29 flat hold was
  +1.5 and +1.1 ps, so a margin of a few picoseconds between the views and
  flat timing, which the closure notes of the flow describe, is not kept
  at this boundary in every layout.

The top's rev B in R32 fails on one short on M3 between
``_04625_`` and ``net3021`` at (234.513, 118.767) um, found by the routing
and lvs checks. ``_04625_`` keeps its rev A wire and gains a branch to the spare
buffer ``spare_63_BUFx2`` from ``eco_tap_17``, an M3 pin at (234.513,
118.596) um just above the end of its kept M3 segment. The router laid
the branch on M3 straight up from that pin along x = 234.513 um to y =
120.252 um, across ``net3021``'s rev A M3 segment from y = 118.719 to
118.812 um at the same x. ``net3021`` is not among the 162 routed nets,
so its wire was held FIXED. The router still ended with 0 violations, and
the splice and the comparison (every untouched net op for op against rev
A, every bridge on its kept wire) passed, because neither looks for
shorts between nets. Why the router did not see the held wire as an
obstacle was not found in this run. Its levels check fails as well, for another cause: ``pbr_slice: no run
of its own has judged this GDS``. Building the top's rev B wrote the
slice's rev B GDS again (at minute 221, when ``make LEVEL=pbr_top
revb-layout`` started), after both targets' sign-off runs of the slice's
rev B had judged it. This is the ordering fault that the README lists
(R24): the slice's rev B sign-off has to follow the top's rev B build, but
``make signoff`` starts it as soon as the slice's rev B is built. Without
a judged slice report, the top's rev B power counts each slice only at
its Liberty figure (82.79 mW for the block, against 245.74 mW at rev A),
as the power check's note says.

The top's rev B own checks (``revb-checks``) in R32:

* Scan shift passes through 5 chains of 25,430 flops, with the used
  spare flops on their chains. The spare check's planted miss fails as it
  must.
* The spare check with the used list misses reach as in R27, the pending
  row: 1,179 spares (7.80%) are left, but NAND2xp5 reaches only 9,964 and
  BUFx2 only 10,348 of 13,792 logic cells within 15 um.
* Flat timing passes setup with +5.6 ps. It misses hold at FF by 2.0 ps
  on one endpoint, rev A's miss above.
* The flat clock tree matches rev A's, with the same two SRAM pins of the
  controller at FF. The four-state check passes, and ``ir-partitions``
  passes with 0.726% and 0.785%.
* The layer XOR of the top, the slice and the controller against R32's
  rev A is identical below V1 at all three. The controller is identical
  on every layer.

Excerpts are in ``runs/reports/make_signoff_r32.txt``.

16 Record and release runs of R32
=================================

R32's ``--record`` runs rewrote the clone's rows. Those of the
partitions are R16's and R29's unchanged, and those of the slice's rev B
differ from R23's in the last digits of power and wire length (40.7411
against 40.7412 mW, 157,441 against 157,435 um). The top's rows are R32's
(cell area 2,384.18 um2, setup +7.4 ps, hold +5.0 ps). None of them was
taken into ``runs/signoff.csv``: R32's rev A top misses flat hold, and
its rev B top fails sign-off. The committed rows stay R29's for rev A and
R23's and R27's for rev B.

``signoff run --release`` ran in the clone on R32's layouts, with
``--out`` under ``build/release/`` and ``build/release-revb/``. Each
release run read the clone's ``runs/signoff.csv``, which by then held
R32's own ``--record`` rows, so its record check compares R32 with
itself. The partitions' two release runs ran beside the partitions'
``--record`` runs and the top's route that was killed (section 14). The
tops' release runs ran beside the top's rev B sign-off and checks.

==============  ======  ============================================================
Configuration   Layout  ``--release`` run
==============  ======  ============================================================
pbr_slice       R32     SIGNOFF PASS, 29 passed
pbr_rebind      R32     SIGNOFF PASS, 29 passed
pbr_slice_revb  R32     SIGNOFF PASS, 30 passed
pbr_top         R32     SIGNOFF FAIL, 29 passed; failed: ir, the open ``tool:`` row
pbr_top_revb    R32     SIGNOFF FAIL, 27 passed; failed: routing, lvs, levels, ir
==============  ======  ============================================================

Excerpts are in ``runs/reports/release_runs_r32.txt``. Release 1.0 is not
made (README). The rev B top fails on a short, rev A's top misses flat
hold by 1.9 ps, and both tops are open on the IR ``tool:`` row.

17 IR check tried again
=======================

As asked for each ``tool:`` row, the ir check was run again alone with
signoff 1.6d on R29's top in the development build (``signoff run
signoff/pbr_top.toml --only ir``, 627 s). It reads 4.3423% on VDD and
3.7481% on VSS at ``u_rebind`` (183.054, 62.973) um, as before. R32's top
reads 4.3421% and 3.748%, and R32's rev B top 4.3413% and 3.7436%. The
pending rows stay.

18 Run R33
==========

R33 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of
2b98fc8, started at 07:13 UTC with no other build beside it (the
continuous-integration run of 2b98fc8 ran beside its first 23 minutes).
2b98fc8 adds two changes to R32's flow. The top's hold repairs, at the
tree, global-route and ECO stages, read each partition's launches at an
early cell derate of 0.90 in place of the constraints' 0.95
(``PARTITION_HOLD_DERATE`` in ``flow/pbr_top.mk``), since flat timing had
read R32's path from a slice's register to a port register 6.9 ps worse
than the top's own run on the partitions' views. Sign-off reads the
constraints alone. And ``make signoff`` runs the slice's rev B sign-off
and checks after the top's rev B ECO, which can write the slice's rev B
GDS again (R32's levels failure).

The partitions were built in 125 minutes. The top's build then stopped
in its first step. The top's make exports ``PARTITION_HOLD_DERATE``, and
the make that it runs to bring the slice's views up to date took the
value from the environment, since no partition set it. The slice's
clock-tree stamp changed, its tree stage ran again, and it stopped on the
derate's own guard (``PARTITION_HOLD_DERATE is set on a level without
partitions``), so that no slice database was written. The target waited
for the partitions' ``--record`` runs and own checks and for the slice's
rev B ECO, and ended after 173 minutes with status 2.

Commit 7dfb958 gives the variable an empty default in the platform
settings, so that each partition's make sets it empty. The clone was
brought to 7dfb958. The slice's clock-tree stamp, which the stopped stage
had rewritten with the derate, was written again by its own rule, which
gave the content that the slice had been built with, and dated before
the stage's database. The rest then ran in the clone with ``make
signoff``'s targets, thread counts, order and overlap, from a script:
``make LEVEL=pbr_top THREADS=10 gds layout-image`` (with the environment
that ``make signoff`` gives it), then the top's ``signoff run --record``,
``own-checks`` and ``flat-checks`` beside ``make LEVEL=pbr_top
revb-layout``, then the slice's ``revb-checks`` and last the top's
``revb-checks``, both with ``SIGNOFF_ARGS=--record``.

=================================================  =====  ===========================
Step                                               UTC    Invocation
=================================================  =====  ===========================
Target started on a clean clone of 2b98fc8         07:13  ``make signoff``
Partitions built (slice 8 threads, controller 6)   09:18  ``make signoff``
Top's first step stops (slice view make)           09:34  ``make signoff``
Clone brought to 7dfb958; top's build started      09:49  by hand, target's command
Slice rev B built; target ends, status 2           10:06  ``make signoff``
Top built (91 minutes)                             11:21  by hand
Top rev B built (ECO, views, GDS)                  11:53  script, target's order
Top's rev A sign-off and own checks end            12:13  script
Slice's rev B sign-off and checks end              12:13  script
Top's rev B sign-off and checks end                13:22  script
=================================================  =====  ===========================

From the first start to the last check R33 took 369 minutes, of which
the partitions' build was 125 and the top's 91. That is not the time of
one ``make signoff``: the target stopped at minute 141, the top's build
began 15 minutes later, and the remaining steps ran in the target's order
from there. Item 7 of the release, one ``make signoff``
that builds both revisions on the release commit, therefore stays open.
Excerpts are in ``runs/reports/make_signoff_r33.txt``.

19 Results in R33
=================

Each level's verdict in its ``signoff run --record``:

==============  ================================================  ===========
Configuration   Verdict                                           Setup, hold
==============  ================================================  ===========
pbr_slice       SIGNOFF PASS (28 passed)                          +35.2, +5.9
pbr_rebind      SIGNOFF PASS (28 passed)                          +5.6, +7.0
pbr_slice_revb  SIGNOFF PASS (29 passed)                          +36.9, +5.6
pbr_top         SIGNOFF OPEN: ir open (28 passed)                 +9.7, +2.5
pbr_top_revb    SIGNOFF OPEN: ir open (29 passed)                 +14.8, +7.4
==============  ================================================  ===========

The partitions repeat R16, R29 and R32: every figure that ``--record``
wrote for them is R29's to the last digit. The slice's rev B repeats R30
and R32 (setup +36.9 ps, hold +5.6 ps, 21,146 endpoints, wire 157,441
um). Its own checks pass: scan shift through 4 chains of 4,934 flops with
the used spare flops on their chains, the spare check with the used list
(573 spares left, 2.27%), its planted miss, and the layer XOR against
R33's rev A, where every layer below V1 is identical and 10 layers from
M2 to M6 differ.

The top is a fourth layout on the same partitions, since its hold
repairs read the partitions' launches earlier. Its cell area is 2,393.2
um2 (R32 2,384.2, R29 2,381.5), its wire length 294,152 um and its power
245.73 mW. Setup is +9.7 ps at SS. Hold is +2.5 ps, at SS on the input
``host_addr[290]`` into ``g_host[5].u_port.skid_data_q[47]_reg``, and
+7.3 ps at FF. Port skew is 41.6 ps against 50. The ir check reads 4.34%
on VDD and 3.75% on VSS, the open ``tool:`` row.

The top's own checks in R33:

* Scan shift passes through 5 chains of 25,430 flops. The physical check
  passes.
* Flat timing passes: setup +5.6 ps at SS, and hold +7.0 ps at FF, +9.1
  ps on the worst path that crosses a partition's edge, where R32 read
  -1.9 ps. The top's own session on the partitions' views reads +17.7 ps
  across the edges, so flat timing still reads 8.6 ps less there; the
  derate of the hold repairs leaves that gap inside the repair's margin.
* The flat clock-tree check passes at SS: insertion 505.3 to 594.9 ps
  against 595, skew 89.6 ps against 100, and 41 of 41 SRAM clock pins in
  their flops' range. At FF, 39 of 41 SRAM pins lie in range, the first
  outside ``u_rebind``'s ``g_issue[3]`` rclk at 353.1 ps: the
  controller's pending row.
* The spare check misses reach for 6 to 8 of 13,793 logic cells, first
  ``wire4476`` at (199.2, 201.0) um, as in R16, R29 and R32: the pending
  row. The share is 8.35%.
* The four-state check passes, and ``ir-partitions`` passes with 0.722%
  on VDD and 0.775% on VSS.

The top's rev B in R33, on R33's rev A top and the slice's rev B views:

* The ECO connected 90 spares (``build/revb/pbr_top/spares_used.txt``),
  routed 162 nets again from M2 up in one detailed route with 0
  violations, and joined 52 branches. 15,341 nets kept their rev A wires,
  each compared with rev A's op for op, and 115 M1 enclosures that the
  route had taken from pins were put back. The comparison below V1 passes,
  with 130 of 130 touched and rerouted nets routed. The slice's rev B ECO
  connected 21 spares; its first detailed route stopped on a pin without
  an access point on an untouched net (``net2045``), whose wire was taken
  off, and the second ended with 0 violations.
* Sign-off ends with SIGNOFF OPEN on the ir row alone, with 29 checks
  passed, among them frozen, goals (cells added, removed, resized and
  moved all 0), routing, lvs, drc and levels. R32's short does not
  recur, and the levels check passes, since the slice's rev B sign-off now
  follows the top's rev B ECO. Setup is +14.8 ps at SS, from the input
  ``cpl_binding[36]``, and hold +7.4 ps at FF. The ir check reads 4.34%
  and 3.75%, as at rev A.
* Scan shift passes through 5 chains of 25,430 flops with the used spare
  flops on their chains. The spare check with the used list misses reach
  as in R27 and R32, the pending row: 1,179 spares (7.76%) are left, but
  NAND2xp5 reaches only 10,039 and BUFx2 only 10,397 of 13,883 logic
  cells within 15 um. Its planted miss fails as it must.
* Flat timing passes: setup +5.6 ps at SS, hold +7.0 ps at FF and +9.1 ps
  across the partitions' edges. The flat clock tree is rev A's, with the
  same two SRAM pins of the controller outside their flops' range at FF.
  The four-state check passes, and ``ir-partitions`` passes with 0.722%
  and 0.780%.
* The layer XOR against R33's rev A is identical below V1 at all three
  levels. Twelve layers from V1 up or marker layers differ at the top and ten at the
  slice, and the controller is identical on every layer
  (``runs/reports/revb_layer_xor_*_r33.txt``).

20 Record and release runs of R33
=================================

R33's ``--record`` runs rewrote the clone's ``runs/signoff.csv``. The
partitions' rows are R29's unchanged. The slice's rev B rows differ from
R23's in the last digits of power and wire length (40.7411 against 40.7412
mW, 157,441 against 157,435 um), as in R32. The top's rows are R33's:
cell area 2,393.23 um2, setup +9.7 ps, hold +2.5 ps, power 245.732 mW and
wire 294,152 um. The top's rev B rows are R33's as well: setup +14.8 ps,
hold +7.4 ps, wire 297,140 um. These rows are taken into ``runs/signoff.csv``, so
that the record describes release 1.0's layouts.

``signoff run --release`` ran in the clone on R33's layouts, with
``--out`` under ``build/release/`` and ``build/release-revb/`` so that
each top's release run finds the partitions' release reports beside its
own. Each read the clone's ``runs/signoff.csv`` with R33's rows. The
partitions' release runs ran beside the top's build, the tops' beside the
top's rev B checks, each with the kernel's out-of-memory score at its
highest so that a shortage would stop a release run first.

==============  ======  ============================================================
Configuration   Layout  ``--release`` run
==============  ======  ============================================================
pbr_slice       R33     SIGNOFF PASS, 29 passed
pbr_rebind      R33     SIGNOFF PASS, 29 passed
pbr_slice_revb  R33     SIGNOFF PASS, 30 passed
pbr_top         R33     SIGNOFF FAIL, 29 passed; failed: ir, the open ``tool:`` row alone
pbr_top_revb    R33     SIGNOFF FAIL, 30 passed; failed: ir, the open ``tool:`` row alone
==============  ======  ============================================================

Excerpts are in ``runs/reports/release_runs_r33.txt``, written with
``make_signoff_r33.txt`` and the layer XOR outputs by
``scripts/run_excerpts.sh``. Release 1.0 is commit 7dfb958 (README).

21 IR check tried again
=======================

As asked for each ``tool:`` row, the ir check ran again with signoff 1.6d
in every top run of R33. Rev A's top reads 4.34% on VDD and 3.75% on VSS,
and rev B's top the same. The pending rows stay, and ``ir-partitions`` stands in for
the check at both revisions (0.722% and 0.775% on rev A).

22 Trial run R34
================

R34 lays out main's RTL after release 1.0 (four-entry completion queues,
the AXI4-Lite gate) level by level in a development build, with ``make
signoff``'s commands and thread counts, to judge the changes before one
``make signoff`` records them. It is not a sign-off run, and its steps
overlapped with testbench and mutation runs.

The slice's inputs are unchanged from release 1.0. Its rev A build
reproduced R33's figures (setup +35.2 ps, hold +5.9 ps, 22,078 cells at
synthesis, die 12,896 um2), and its ``signoff run`` passed every check but
``record``, which fails because the testbench's three new figures are not
yet in ``runs/signoff.csv``. Its own checks passed. The new flat timing
sessions ran on it in both modes (functional SS setup +36.9 ps, hold
+18.2 ps at SS and +5.4 ps at FF, shift hold +27.6 ps at SS and +7.8 ps at
FF), and ``flat-timing-fault`` failed on its planted hold miss with a hold
WNS of -264.4 ps, as it must.

The controller was first built with the outline rule of the floorplan
stage, 52% utilization of synthesis' area. Its 32,021 cells took the die
to 113.2 x 113.4 um (12,841 um2 against the goal of 11,245). It routed
with 0 violations and passed setup by 1.5 ps and hold by 5.2 ps, but its
``signoff run`` failed on ``goals``, on ``mutants`` (25 of 30 caught,
before the testbench's new outstanding phase) and on ``record``. The
top, placed around it, had its south port strip covered by the larger
controller, and its completion inputs missed setup by up to 295 ps at
the tree stage. That top also showed the AXI4-Lite gate's path, from the
``clk`` register ``core_open_reg`` to ``axil_wready``, missing by 51.2 ps
through four gates, which commit d1323c8 cuts to one AND-OR gate.

Commit 3ed4acd holds the controller at its fixed outline, 103.788 x 103.95
um of core, starting at 60% utilization. Its trial build placed at 63.4%
with -65.3 ps of setup before the tree and +10.8 ps after the tree's
repair, at 65.6% utilization.
