====================================
Run record: top-level global route
====================================

1 Symptom
=========

The first placed top (run P4) left 3,884 global-route overflows after ten
rip-up rounds, from the router's own summary:

.. code-block:: text

   M2   1,871    M3   557    M4   760    M5   103    M6   593
   Total overflow 3,884

2 Diagnosis
===========

The overflow markers were binned on a 20 um grid. All 3,402 counted units
lay at the south of the centre column, 2,637 of them inside the outline of
``u_rebind`` and 765 in the 2.16 um core margin under it and in the gaps
beside it. The channel, the column edges, the port register strips and the
pin edges had none, and the power grid was not involved.

``u_rebind`` stood on the core's south edge, while the ``cpl_`` pins were
spread along the whole centre column. The 432 cells of the completion port
registers had no rows below the controller, were placed in the 9 um gaps
beside it, and about 400 of their wires ran sideways through the margin.

3 Fix
=====

The controller's north edge was aligned with the south slice row, so its
spine pins meet the channel, and the 10.53 um by which it is shorter than a
slice became a strip for the completion registers. Each ``cpl_`` pin now
sits below the controller pin of the same name. One net from a channel
buffer to the strip still had to go round the controller, which the router
found only after more than ten rounds, so the top's global route takes 50
rounds, as the partitions do.

The results before and after are given in the following table.

=====  =========================  ========================  =============
Layer  Controller on the edge     Controller raised,        Final, 50
       (P4, 10 rounds)            10 rounds                 rounds (P5)
=====  =========================  ========================  =============
M2     1,871                      0                         0
M3     557                        181                       0
M4     760                        0                         0
M5     103                        0                         0
M6     593                        3                         0
Total  3,884                      184                       0
=====  =========================  ========================  =============

The channel is 30.8 um high and uses 40% of its horizontal tracks at the
middle of the die (M2 412 of 774, M4 245 of 629, M6 101 of 472), against
the 59% that the specification estimated for M4 and M6 at 30 um.

4 Open
======

The router treats every layer up to M7 over a partition as fully used,
although the partition views' obstructions stop at M6, so no top net can
cross a partition. The cause is not found yet. The die is 366.1 x 262.4 um
against the plan's 350 x 265, because the partition outlines from synthesis
are 11.2 um wider in sum and the port register strips are 8 um each
instead of about 5.5.
