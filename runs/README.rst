==================
Hatchery-PBR runs
==================

1 Run table
===========

Runs P1 to F3 stopped at placement with a trial global route. Their timing
has ideal clocks and is an estimate, and the top's rests on the partitions'
placed views. Runs R1 to R4 went on through the clock tree, routing, the
ECO stage, fill and GDS, and their figures come from ``signoff run`` on the
final database (setup at SS, hold at FF, extracted parasitics, 5% OCV).
Timing is at the SS corner (0.63 V, 100 C) with 5% late derates, 10% on
the SRAMs' typical-only views and 30 ps of setup uncertainty, with scan
flops and clock gates in. The runs are listed in the following table.

===  ==========  =======  ==============  ========  ========  =======  ========  ==============  =============
Run  Level       Commit   Stage           WNS (ps)  TNS (ps)  Hold     Overflow  DRC             Die (um)
===  ==========  =======  ==============  ========  ========  =======  ========  ==============  =============
P1   pbr_slice   bbcb549  placement       +51.3     0         not run  0         not run         112.2 x 111.8
P2   pbr_slice   b61e79b  placement       +57.2     0         not run  0         not run         113.6 x 113.7
P3   pbr_rebind  4cb94aa  placement       -7.5      -16.1     not run  0         not run         103.1 x 103.1
P4   pbr_top     bbcb549  placement       +80.3     0         not run  3,884     not run         366.1 x 258.7
P5   pbr_top     3172748  placement       +126.4    0         not run  0         not run         366.1 x 262.4
P6   pbr_rebind  c4b2c4b  placement       +1.0      0         not run  0         not run         105.9 x 106.1
F1   pbr_slice   c4b2c4b  placement       +57.2     0         not run  0         not run         113.6 x 113.7
F2   pbr_rebind  c4b2c4b  placement       +1.0      0         not run  0         not run         105.9 x 106.1
F3   pbr_top     c4b2c4b  placement       +119.0    0         not run  0         not run         366.1 x 262.4
R1   pbr_slice   356a718  GDS             +32.8     0         +6.2     0         0 (511 router)  113.5 x 113.7
R2   pbr_rebind  45c4da4  detailed route  +4.3      0         +5.1     0         0 (router)      105.9 x 106.1
R3   pbr_rebind  356a718  GDS             +6.7      0         +7.7     0         0               105.9 x 106.1
R4   pbr_top     2c9d202  GDS             -13.6     -82.4     -25.1    0         0               366.1 x 262.4
R5   pbr_slice   af9f133  GDS             +21.5     0         +8.0     0         0               113.5 x 113.7
R6   pbr_rebind  af9f133  GDS             +7.9      0         +6.5     0         0               105.9 x 106.1
R7   pbr_rebind  069a947  GDS             +6.0      0         +7.4     0         0               105.9 x 106.1
R8   pbr_top     abe8242  GDS             +30.5     0         -12.6    0         0               366.1 x 262.4
R9   pbr_top     6894103  ECO of R8       -0.8      -1.1      -1.6     0         0               366.1 x 262.4
R10  pbr_top     5d46d5c  ECO of R8       -66.3     -136.2    pass     0         not run         366.1 x 262.4
R11  pbr_top     6fecf11  ECO of R8       -0.8      -1.1      -1.6     0         0               366.1 x 262.4
R12  pbr_slice   3b7d257  GDS             +23.1     0         +7.9     0         0               113.5 x 113.7
R12  pbr_rebind  3b7d257  GDS             +5.9      0         +8.0     0         0               105.9 x 106.1
R12  pbr_top     3b7d257  GDS             -8.0      -8.0      +1.1     0         0               366.1 x 262.4
R13  pbr_top     f5dfcd3  GDS             +1.5      0         +5.5     0         0               366.1 x 262.4
R14  pbr_top     3e501c3  ECO of R13      +0.8      0         +4.7     0         0               366.1 x 262.4
R15  pbr_slice   7aa0360  GDS             +35.2     0         +5.9     0         0               113.5 x 113.7
R15  pbr_rebind  7aa0360  GDS             +5.6      0         +7.0     0         0               105.9 x 106.1
R15  pbr_top     7aa0360  GDS             +10.0     0         +2.0     0         0               366.1 x 262.4
R16  pbr_slice   a295c43  GDS             +35.2     0         +5.9     0         0               113.5 x 113.7
R16  pbr_rebind  a295c43  GDS             +5.6      0         +7.0     0         0               105.9 x 106.1
R16  pbr_top     a295c43  GDS             +6.0      0         +7.9     0         0               366.1 x 262.4
R17  pbr_slice   rev B    ECO of R16      not run   not run   not run  not run   33 (router)     113.5 x 113.7
R18  pbr_slice   rev B    ECO of R16      not run   not run   not run  not run   33 (router)     113.5 x 113.7
R19  pbr_slice   rev B    ECO of R16      -47.7     -1,089    +5.8     not run   0 (35 router)   113.5 x 113.7
R20  pbr_slice   rev B    ECO of R16      -38.0     -661      +5.8     not run   0 (41 router)   113.5 x 113.7
R21  pbr_slice   rev B    ECO of R16      +36.9     0         pass     not run   0 (52 router)   113.5 x 113.7
R21  pbr_top     rev B    ECO of R16      not run   not run   not run  not run   0 (router)      366.1 x 262.4
R22  pbr_slice   rev B    ECO of R16      pass      0         pass     not run   0 (54 router)   113.5 x 113.7
R22  pbr_top     rev B    ECO of R16      not run   not run   not run  not run   not run         366.1 x 262.4
R23  pbr_slice   rev B    ECO of R16      +36.9     0         +5.6     not run   0 (51 router)   113.5 x 113.7
R23  pbr_top     rev B    ECO of R16      -798.0    -2,817    +7.8     not run   0               366.1 x 262.4
R24  pbr_top     rev B    ECO of R16      -308.8    -1,080    +3.1     not run   0               366.1 x 262.4
R25  pbr_top     rev B    ECO of R16      -126.1    -350.8    -28.2    not run   not run         366.1 x 262.4
R26  pbr_top     rev B    ECO of R16      -3.3      -3.3      +3.0     not run   not run         366.1 x 262.4
R27  pbr_top     rev B    ECO of R16      +0.5      0         +3.0     not run   0               366.1 x 262.4
R28  pbr_slice   6a263d7  GDS             +36.4     0         +5.3     0         0               113.5 x 113.7
R28  pbr_rebind  6a263d7  GDS             +5.6      0         +7.0     0         0               105.9 x 106.1
R28  pbr_top     6a263d7  GDS             +17.9     0         +8.0     0         0               366.1 x 262.4
R28  pbr_slice   rev B    ECO of R28      not run   not run   not run  0         not run         113.5 x 113.7
R29  pbr_slice   ffb20b0  GDS             +35.2     0         +5.9     0         0               113.5 x 113.7
R29  pbr_rebind  ffb20b0  GDS             +5.6      0         +7.0     0         0               105.9 x 106.1
R29  pbr_top     ffb20b0  GDS             +14.4     0         +4.5     0         0               366.1 x 262.4
R29  pbr_slice   rev B    ECO of R29      +36.9     0         +5.6     0         0 (0 router)    113.5 x 113.7
R30  pbr_slice   rev B    ECO of R29      +36.9     0         +5.6     0         0 (0 router)    113.5 x 113.7
R31  pbr_top     rev B    ECO of R29      +14.4     0         +4.5     0         0 (0 router)    366.1 x 262.4
R32  pbr_slice   8c18cfd  GDS             +35.2     0         +5.9     0         0               113.5 x 113.7
R32  pbr_rebind  8c18cfd  GDS             +5.6      0         +7.0     0         0               105.9 x 106.1
R32  pbr_top     8c18cfd  GDS             +7.4      0         +5.0     0         0               366.1 x 262.4
R32  pbr_slice   rev B    ECO of R32      +36.9     0         +5.6     0         0 (0 router)    113.5 x 113.7
R32  pbr_top     rev B    ECO of R32      +6.1      0         +5.0     0         1 short         366.1 x 262.4
R33  pbr_slice   2b98fc8  GDS             +35.2     0         +5.9     0         0               113.5 x 113.7
R33  pbr_rebind  2b98fc8  GDS             +5.6      0         +7.0     0         0               105.9 x 106.1
R33  pbr_top     7dfb958  GDS             +9.7      0         +2.5     0         0               366.1 x 262.4
R33  pbr_slice   rev B    ECO of R33      +36.9     0         +5.6     0         0 (0 router)    113.5 x 113.7
R33  pbr_top     rev B    ECO of R33      +14.8     0         +7.4     0         0 (0 router)    366.1 x 262.4
R34  pbr_slice   02ff728  GDS             +35.2     0         +5.9     0         0               113.5 x 113.7
R34  pbr_rebind  02ff728  GDS             +1.5      0         +5.2     0         0               113.2 x 113.4
R34  pbr_rebind  3ed4acd  clock tree      +10.8     0         +6.1     not run   not run         105.9 x 106.1
R35  pbr_slice   d724fa9  GDS             +35.2     0         +5.9     0         0               113.5 x 113.7
R35  pbr_rebind  d724fa9  GDS             +5.8      0         +8.1     0         0               105.9 x 106.1
R35  pbr_top     d724fa9  GDS             +8.7      0         +5.8     0         0               366.1 x 262.4
R35  pbr_slice   rev B    ECO of R35      +36.9     0         +5.6     0         0 (0 router)    113.5 x 113.7
R35  pbr_top     rev B    ECO of R35      +8.6      0         -2.2     0         0 (0 router)    366.1 x 262.4
R36  pbr_rebind  e1d5fc1  ECO, trial      +5.2      0         +8.0     0         0 (router)      105.9 x 106.1
R37  pbr_rebind  03641b8  GDS             -32.7     -293.8    +8.1     0         0               105.9 x 106.1
===  ==========  =======  ==============  ========  ========  =======  ========  ==============  =============

R1 and R3 ran with the flow of 356a718, and R4 with that of 2c9d202 on
their views. R5 to R11 are the second full pass (record ``second_pass.rst``):
R5 and R6 with the flow of af9f133, R7 with that of 069a947, and R8 with
that of abe8242 on the views of R5 and R7. R9 to R11 are R8's routed
database taken through the ECO stage again: R9 with the constraints read
after the parasitics, R10 with a wider hold margin and a second slew repair
(its sign-off run stopped after the timing checks, as its setup fell), and
R11 with R9's stage again, at R9's thread count. R5 to R9 and R11 end with a
whole ``signoff run --record``. R12 is ``make signoff`` on a clean clone of
3b7d257, every level from the RTL, in 149 minutes; R13 is the top at
f5dfcd3 on the views of R5 and R7 from its power grid on, and R14 R13's
routed database through the ECO stage of 3e501c3, both at four threads
(record ``top_closure.rst``). R12 to R14 end with a whole ``signoff run``. R15 is every level from
the RTL with the flow of 7aa0360 in the development build, at ``make
signoff``'s thread counts, each with a whole ``signoff run`` (record
``closure.rst``). R16 is ``make signoff`` on a clean clone of a295c43 in
230 minutes, then ``signoff run --record`` at every level (record
``clean_signoff.rst``). R17 is the rev B ECO of R16's slice, which routed
with 33 violations left and failed its comparison below V1, so it has no
sign-off figures (record ``revb_eco.rst``). R18 is the same ECO with
branches to the nets that only gain loads, R19 with the route on clones
whose pins are shrunk (comparison below V1 and layer XOR pass, sign-off
fails), and R20 with R19's sign-off faults mended. R21 moves the slot
owner's head-valid terms to its last gate (the slice's sign-off fails only
on the pending row it mends) and is the first run of the top's patch,
which fails its comparison below V1 on one M1 shape; R22 clones the pins
of the nets that keep their wires (the slice's sign-off finds three of
them open, and the top's route stops on DRT-0206); R23 keeps those pins'
V1 landings (slice SIGNOFF PASS, recorded; top SIGNOFF FAIL on setup and
slew), and R24 is R23's top with hosts 4 to 7's event cells beside their
ports (setup and slew still miss). R25 to R27 register each host's UNBOUND
transfer beside its ready net (R25 misses setup, hold and equiv, R26 setup
by 3.3 ps on rev A's own worst path, R27 passes every check but the IR
``tool:`` row). R28 is ``make signoff`` on a clean clone of 6a263d7 in 207 minutes,
which rebuilt rev A as another layout than R16 from the slice's clock-tree
stage on; its rev B stopped in the slice's ECO, whose comparison below V1
found one M1 shape changed, so R28 has no rev B sign-off figures (record
``clean_signoff.rst``). R29 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of
ffb20b0 with its steps overlapped, which rebuilt R16's layout: its
partitions' figures are R16's to the last digit. Its slice rev B held
every untouched wire FIXED for the route and failed its sign-off on one
open net whose kept wire the router laid anew (parasitics, lvs and
routing; the WNS shown is sign-off's on that layout), and its top rev B
was stopped in its route. R30 and R31 are the slice's and the top's rev
B with the flow of 812fb8e, which holds the kept wires too, on R29's rev
A databases in the development build (records ``clean_signoff.rst`` and
``revb_eco.rst``). R32 is ``make signoff SIGNOFF_ARGS=--record`` on a
clean clone of 8c18cfd. Its first target lost the top's detailed route to
the out-of-memory killer, with release runs beside it. A second target on
the built clone stopped on a race between two makes on one stamp (fixed
in cbab4a5), and the top's steps were run by hand with the same targets.
It built both revisions of every level. The partitions and the slice's
rev B repeat R29 and R30, and the top is a third layout (the detailed
placer's mirroring differs by one cell). Its rev B top fails sign-off on
one short that the ECO's route made (record ``clean_signoff.rst``). R33
is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of 2b98fc8,
whose top repairs hold with the partitions' launches read earlier. The
target stopped at the top's first step, because the top's setting reached
the slice's view make (fixed in 7dfb958); the top and the rest of the
target's steps then ran in the clone at 7dfb958 with the target's
commands and order. Its partitions and slice rev B repeat R29 and R30,
and its top is a fourth layout whose flat hold passes; both tops end
with SIGNOFF OPEN on the IR ``tool:`` row alone, and R33 is release 1.0's
layout (record ``clean_signoff.rst``). R34 is a trial of main's RTL after
release 1.0 in the development build: the slice and the controller at
02ff728's inputs (the controller's outline from the 52% rule, which
fails its die goal), and the controller again at its fixed outline with
3ed4acd's settings; the slice's figures are sign-off's, the first
controller's too, and the second's the flow's own at the tree stage
(record ``clean_signoff.rst``, section 22). R35 is ``make signoff
SIGNOFF_ARGS=--record`` on main at d724fa9 in the development build, on
R34's slice and on R34's controller at its fixed outline up to its first
ECO round, both with main's inputs; it was started three times, after a
mend of the top's ready pins (778c2db) and a second ECO round of the
controller (d724fa9), and its slice and controller pass sign-off (record
``clean_signoff.rst``, section 23). R36 is a trial of the controller with
six entries a stream at e1d5fc1 in a clone of its own, with the flow of
that commit: its figures are the flow's own at the end of the second ECO
round (setup as the round estimates it on its rerouted nets, hold after
the first round's repair of 51 buffers) and the router's, and no sign-off
ran, because the fix of design review R26 (e774505) changed the RTL
first. It placed at 76.3%, reached 79.1% after the tree with 0 overflow,
and read -39.5 ps of setup on its first extraction, mended by the ECO
rounds. R37 lays out main's controller at 03641b8 (e774505's RTL) in a
clone of its own with the target ``make LEVEL=pbr_rebind THREADS=6 gds
abstract layout-image``, and its figures are ``signoff run --record``'s;
setup at SS misses on the reset input (record ``clean_signoff.rst``,
section 24). R18
to R27 ran in the development build on R16's routed databases;
R18's flow is that of a8b605c, R20's that of 2cf2183, R23's that of
439ee2c, R24's that of 0c196ea, and R27's that of the commit that records it (record ``revb_eco.rst``); R21, R22, R25 and R26 ran
with intermediate states of it that were not committed. Their
WNS, TNS and hold are sign-off's on the rev B layout. Hold is the worst over the corners. At 2c9d202 the slice's tree stage differs (its SRAM clock
fix), so the slice would not build as R1 did. R2's slack is the flow's own
figure at global route. R2 was stopped in its ECO stage when the rtl check
on its netlist showed the synthesis naming fault of the first full pass
record, and R3 is the same controller synthesized again. DRC counts are the
sign-off deck's judged markers (the deck's 14 rules that stock blocks break
too are left out, as the sign-off notes say) or, where marked, the detailed
router's own count. R4's hold figure is the worst over the corners (SS).

The named paths of the final runs are given in the following table.

====================================  ===  ==========
Path                                  Run  Slack (ps)
====================================  ===  ==========
Decoder to interleave SRAM address    F1   +68.8
Counter loop (add, compare, forward)  F2   +189.5
Commit, controller to every slice     F3   +565.8
====================================  ===  ==========

Runs F1 to F3 are ``make LEVEL=pbr_top place groute images check-floorplan``
with ``THREADS=4``, which rebuilds the partitions' views first. The top alone
takes about 4 minutes and each partition about 3.

2 Records
=========

The runs that decided something have a record each:

* ``decoder_count.rst``: the first cell counts and ``DECODERS_PER_PORT``.
* ``top_congestion.rst``: the top's global-route overflow (P4 to P5).
* ``completion_rate.rst``: the workload run's shortfall and the completion
  path (P3 to P6).
* ``first_full_pass.rst``: the first routed runs and their sign-off (R1 to
  R4), with the synthesis naming fault that R2 showed.
* ``second_pass.rst``: the second routed pass (R5 to R11), with the top's
  own clock balancing and trunk, the ECO stage's route, and the partitions'
  whole passing sign-off runs.
* ``top_closure.rst``: ``make signoff`` from a clean clone (R12), and the
  top's power mesh, copied clock gates for far registers, second ECO round
  and slew sizing (R13 and R14).
* ``closure.rst``: every level rebuilt with trimmed SRAM leaf buffers,
  partition pin limits and spares near the top's logic, and the flat
  session fully annotated (R15).
* ``clean_signoff.rst``: ``make signoff`` from a clean clone of a295c43,
  230 minutes (R16), of 6a263d7 with rev B, 207 minutes (R28), and of
  ffb20b0 with its steps overlapped (R29), with the rev B runs R30 and R31
  and the release runs, and of 8c18cfd with both revisions (R32).
* ``revb_eco.rst``: the rev B ECOs of the slice and the top, from the
  first on R16's slice, whose reroute changes 29 M1 via enclosures (R17),
  to the route that holds every rev A wire (R29 to R31).

``reports/`` holds excerpts of the final runs' placement and congestion
reports and of the R runs' sign-off reports, and ``pictures/`` the placement
pictures, the global-route congestion maps of the top, its channel and the
slice's SRAM row, and the routed layouts of the R runs drawn from their GDS
(``make layout-image``).
