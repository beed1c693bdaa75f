=====================================================
Run record: make signoff from a clean clone (R16)
=====================================================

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
