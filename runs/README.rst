==================
Hatchery-PBR runs
==================

1 Run table
===========

Every run below stopped at placement with a trial global route. Timing is
at the SS corner (0.63 V, 100 C) with 5% late derates, 10% on the SRAMs'
typical-only views, 30 ps of setup uncertainty, scan flops and clock gates
in, and ideal clocks, so it is an estimate. The top's timing rests on the
partitions' placed views. Hold, routing and DRC have not been run yet, so
those columns read "not run". The runs are listed in the following table.

=====  ============  =========  ==========  ========  ========  ========  =========  =========  ==============
Run    Level         Commit     Stage       WNS (ps)  TNS (ps)  Hold      Overflow   DRC        Die (um)
=====  ============  =========  ==========  ========  ========  ========  =========  =========  ==============
P1     pbr_slice     bbcb549    placement   +51.3     0         not run   0          not run    112.2 x 111.8
P2     pbr_slice     b61e79b    placement   +57.2     0         not run   0          not run    113.6 x 113.7
P3     pbr_rebind    4cb94aa    placement   -7.5      -16.1     not run   0          not run    103.1 x 103.1
P4     pbr_top       bbcb549    placement   +80.3     0         not run   3,884      not run    366.1 x 258.7
P5     pbr_top       3172748    placement   +126.4    0         not run   0          not run    366.1 x 262.4
P6     pbr_rebind    c4b2c4b    placement   +1.0      0         not run   0          not run    105.9 x 106.1
F1     pbr_slice     c4b2c4b    placement   +57.2     0         not run   0          not run    113.6 x 113.7
F2     pbr_rebind    c4b2c4b    placement   +1.0      0         not run   0          not run    105.9 x 106.1
F3     pbr_top       c4b2c4b    placement   +119.0    0         not run   0          not run    366.1 x 262.4
=====  ============  =========  ==========  ========  ========  ========  =========  =========  ==============

The named paths of the final runs are given in the following table.

=========================================  =====  ==========
Path                                       Run    Slack (ps)
=========================================  =====  ==========
Decoder to interleave SRAM address         F1     +68.8
Counter loop (add, compare, forward)       F2     +189.5
Commit, controller to every slice          F3     +565.8
=========================================  =====  ==========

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

``reports/`` holds excerpts of the final runs' placement and congestion
reports, and ``pictures/`` the placement pictures and the global-route
congestion maps of the top, its channel and the slice's SRAM row.
