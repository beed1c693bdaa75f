=====================================
Run record: slice size and decoders
=====================================

1 Purpose
=========

The slice was estimated at 22,000 cells with 16 decoders per host port. The
first synthesis gave 20,840 cells, so ``DECODERS_PER_PORT`` was set within
its range of 8 to 32 to come nearest the estimate.

2 Run
=====

``make decoder-study`` synthesized the slice from build copies of the
package at each value, with the committed flow (inputs at commit bbcb549).
Each point is one Yosys run of about 15 s. The counts are standard cells
after mapping, scan flops not yet swapped in, macros excluded.

The counts are given in the following table.

==================  =======  ==========
DECODERS_PER_PORT   Cells    Against
                             22,000
==================  =======  ==========
8                   15,862   -27.9%
12                  18,506   -15.9%
16                  20,840   -5.3%
17                  21,669   -1.5%
18                  22,131   +0.6%
19                  22,768   +3.5%
20                  23,331   +6.0%
24                  25,658   +16.6%
32                  30,239   +37.5%
==================  =======  ==========

Each decoder adds about 600 cells (two 24-bit range registers, the control
register, two comparators for each port and the first-hit select).

3 Decision
==========

``DECODERS_PER_PORT`` is 18 from commit b61e79b. The interleave slot index
then takes 5 decoder bits, and {port, decoder, way[3:2]} still fits the
interleave SRAM's 8-bit row address. The slice placed at +57.2 ps at SS with
it (run P2 in the run table), against +51.3 ps with 16.

The first counts of the other levels were 21,584 cells for the controller
(+19.9% against 18,000, most of it in the completion merge and the report
ranking) and 7,450 for the top's own logic (-25.5% against 10,000). Neither
was padded or trimmed.
