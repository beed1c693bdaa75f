===================================
Run record: completion report rate
===================================

1 Symptom
=========

The first full build of the RTL failed the testbench's workload run
(``signoff run signoff/pbr_top.toml --only bench``, RTL at commit 4cb94aa):

.. code-block:: text

   BENCH FAIL 39903 decisions in the 10240-cycle window, the offered load is 40960
   FIGURE drain_lookups_per_cycle 3.348

2 Diagnosis
===========

A lookup slice alone, with port registers on both sides, decided exactly
1.000 lookups per cycle, and one poll request in 16 cycles gave exactly
0.9375. The loss came from the controller: decisions left at 4.0 per cycle
but completion reports were accepted at 3.77, so the outstanding counts rose
by about 0.2 per cycle until they reached the limit of 240 near cycle
15,000, and ``host_stop`` then held the host ports off.

Each egress stream has two report slots. A slot stayed busy for at least
five cycles (arrived, ranked, accepted, removed, ready), so two slots carried
at most 0.4 reports per cycle, and the merge took the lowest-numbered slot
first, so streams 14 and 15 stalled in about 80% of the cycles:

.. code-block:: text

   MERGE slice 0 any 4341 c2 4342 removed 4821      (of 5000 cycles)
   STREAM 14 taken 947 stall 4053 slots_full 4054
   STREAM 15 taken 975 stall 4025 slots_full 4025

This is the failing case of review finding R2 in another form, and it is
entered in the review table as R9.

3 Fix
=====

A slot is freed in the cycle its report is taken, and ``cpl_ready`` follows
the free slots through one register. The merge may take a report before the
drop check has decided on it, and leaves it out if it is dropped. The merge
picks round robin over the streams, and a stream's two slots alternate. The
queues stay two deep as planned. Commit c4b2c4b.

The figures before and after are given in the following table.

============================  ================  ================
Figure                        Before (4cb94aa)  After (c4b2c4b)
============================  ================  ================
lookups_per_cycle, seed 1     3.897             4.000
completions_per_cycle         3.771             4.001
lookups_per_cycle, seeds 2-3  3.839, 3.871      4.000, 4.000
drain_lookups_per_cycle       3.348             3.966
Controller cells, placed      21,551            24,314
Controller WNS at SS          -7.5 ps           +1.0 ps
============================  ================  ================

4 Open
======

A build with the drop masks removed still passes every top-level run, so
the testbench does not yet see a dropped report counted in a completion
counter. A private unit run of the report and merge modules catches it; the
top-level bench needs a rebind that must drain on a binding that received
reports that should be dropped.
