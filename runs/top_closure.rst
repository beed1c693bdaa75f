==========================================
Run record: clean rebuild and top closure
==========================================

1 Runs
======

Three runs follow the second pass (record ``second_pass.rst``):

* R12 is ``make signoff`` on a clean clone of commit 3b7d257 in a build
  folder of its own: every level from the RTL to GDS, then ``signoff run``
  at every level and the own checks. The slice ran at eight threads, the
  controller at six and the top at ten, as ``make signoff`` pins them.
* R13 is the top at commit f5dfcd3 from its power grid on, on the views of
  R5 and R7, at four threads, with the three changes of section 3.
* R14 is R13's routed database through the ECO stage of commit 3e501c3 at
  four threads, which sizes up the drivers that the slew repair leaves
  (section 3.3).

2 The clean rebuild (R12)
=========================

``make signoff`` ran 149 minutes and ended with status 1, since the top's
sign-off run failed. The partitions were built in 71 minutes side by side
(the controller in 49), the top by minute 110, and the sign-off runs and own
checks took the rest; the partitions' sign-off runs and own checks ran
beside the top's build.

Both partitions end with SIGNOFF PASS, with the lock check not applicable in
a clone outside the project's folder. The slice: setup +23.1 ps, hold
+7.9 ps, IR drop 0.196%, 40.7 mW, clock skew 49.6 ps; the controller:
setup +5.9 ps, hold +8.0 ps, IR drop 0.623%, 75.3 mW, clock skew 23.2 ps.
Their own checks pass (scan shift through every chain, spares, SLVT,
utilization and channels). These are R5's and R7's flows with the ECO stage
that reads its constraints after the parasitics, which R5 and R7 had not
run; the slice's setup moved from +21.5 to +23.1 ps, and the controller's
hold from +7.4 to +8.0 ps.

The top (flow of 3b7d257, as R8 and R11) failed setup by 8.0 ps on one host
input (``host_addr[364]``), the port skew with 59.0 ps at SS against 50 on 4
of 1,946 port registers (``dec_status``), the clock slew with 60.1 ps
against 60 at TT at ``reg_phase_reg``, and the IR drop with 8.76%; 25
checks passed, among them LVS, DRC, equiv, rtl, gatesim, power (244.9 mW)
and hold (+1.1 ps). Flat, the clock skew over all flops was 97.8 ps at SS
and insertion 433.5 to 531.3 ps; the four-state run, scan shift, spares and
physical checks passed.

3 Top closure (R13 and R14)
===========================

3.1 Power mesh
--------------

The solver that sign-off's ir check runs puts a hardened partition's
current on one node of each of its supply pin shapes, at the partition's
centre line. A partition's supply pins are M6 stripes across its whole
width, so its current runs along those stripes to their middles: on R11's
controller stripe at y = 60.27 um the M6 current rises from 0.05 mA at the
stripe's ends to 3.4 mA arriving from each side at x = 183.05 um, the
partition's centre, where the worst node of the run lies. In the partition
itself the current enters along every stripe through the straps and rails
below, and the partition's own run (0.623% for the controller) covers that
drop.

An IR trial on R11's database, with sign-off's instance powers, bumps and
layer resistances, gave 8.76% and 6.86% with the solver's model (equal to
sign-off's figures), and 1.97% and 1.99% with each partition's supply
stripes cut into 5.4 um pieces, each with a node of its own. With the top's
M8 and M9 straps rebuilt every 6.4 um in place of 25 um, the same trial gave
4.41% with the solver's model and 0.87% with the stripes in pieces. M8 and
M9 carry no signals, and at 0.4 ohm a square they set most of the top's own
drop. The flow now builds that mesh (specification, section 9.4), and the
bumps (16 um pads on a 50 um grid, as before) feed every strap of their
rail under the pad, which makes 500 VDD and 450 VSS source points.

``make LEVEL=pbr_top ir-partitions`` (``scripts/ir_partitions.tcl``) is the
own check that stands in for sign-off's ir check at the top: the trial's
model, with the instance powers of the level's sign-off power run and each
partition's power from its own run. It fails on R11's grid (1.97% VDD,
1.99% VSS) and passes on R13 (0.647% VDD, 1.016% VSS, against 1.75%).
Sign-off's ir check read 4.34% and 3.74% on R13, and its row in
``signoff/pending`` starts with ``tool:``.

3.2 Far registers behind a clock gate
--------------------------------------

In R11 the two ``dec_status`` registers over the port skew bar hung on a
far-register leaf buffer fed from their gate's last tree buffer, 118 um
away: 69 ps after the gate's other registers. The tree stage now gives such
a cluster a copy of its clock gate beside it, on the gate's clock and enable
nets, so that the cluster is a group of its own for the balancing. In R13
three gates were copied (``u_axil.u_rdata_gate`` and the main gates of
``g_decision[0]`` and ``[1]``). Port skew at SS fell from 56.1 to 30.0 ps,
and the flat skew over all flops from 106.2 to 90.6 ps at SS (51.2 ps at
FF); flat insertion is 429.6 to 520.2 ps.

3.3 ECO rounds and slew
-----------------------

The ECO stage runs twice at the top (``ECO_ROUNDS = 2``): the second round
reads the extraction of the first round's result, on which R11's last setup
(-0.8 ps) and hold (-1.6 ps) misses had shown. In R13 the first round
inserted 19 buffers for slew, resized 26 cells and inserted 63 hold buffers
(207 nets routed again, 26 minutes at four threads); the second round found
4 setup endpoints, which it mended by Vt swaps, and no hold miss (26 nets,
22 minutes). Sign-off on R13: setup +1.5 ps, hold +5.5 ps, port skew 30.0
ps, clock skew 77.1 ps, clock slew 39.2 ps, 245.2 mW; DRC and LVS pass.

Four pins stayed over the slew limit, at up to 327 ps against 320: INVx3
drivers of the spine's long fields, each into four slices over 57 fF of
wire. ``repair_design`` on the extracted database counted 26 nets repaired
and changed none, so the stage now sizes up, within the cell's family, each
driver still within 10 ps of the limit (clock buffers and partitions
aside), and repeats while any is left. On R13's final database this sized
10 inverters (INVx3 to INVx4) in one round. R14 is R13's routed database
through that stage.

In R14's first round the new step sized 10 inverters; the second round
found 4 setup endpoints (Vt swaps) and 1 hold endpoint, sized 1 more
driver, and routed 28 nets again (first round 28 minutes, second 20, at four
threads). ``signoff run --record`` on R14 ends with SIGNOFF OPEN: 28 checks
pass, among them slack (setup +0.8 ps at SS, hold +4.7 ps at SS, +6.5 ps at
FF), clocks (port skew 30.0 ps at SS against 50, clock skew 77.2 ps, clock
slew 39.2 ps against 60 at TT), electrical, LVS, DRC (0 judged markers on
the deck's windows), routing, equiv, rtl, gatesim and power (245.2 mW); the
ir check is open on its ``tool:`` row (4.34% on VDD and 3.74% on VSS with
the solver's model). The own checks of R14 (``runs/reports/
pbr_top_checks_r14.txt``): scan shift through all 5 chains, spares (1,332
of 14,564 instances), SLVT 1.2%, channels and the four-state run pass;
``ir-partitions`` passes with 0.647% on VDD and 1.016% on VSS; flat
insertion is 429.5 to 520.8 ps and flat skew 91.3 ps at SS (51.1 ps at FF),
both within their caps. The SRAM clock pin check and the flat timing
session miss, as section 4 says.

4 Misses and weaknesses
=======================

What stays open after R14:

* The top's ir check, on its ``tool:`` row: the own check stands in for it.
* SRAM clock pins land after their leaf's flops (own clock-tree check; 9 of
  41 within range at SS, the first outside 12.5 ps after the controller's
  latest flop). The SRAMs' leaf buffers are not yet sized to their leaf's
  mean arrival, which needs the partitions built again.
* The flat timing session misses setup by 18.6 ps and hold by 24.9 ps with
  1,611 drivers only partly annotated by the partitions' SPEF; the top on
  its partitions' views passes (setup +5.6 ps, hold +6.3 ps), and the flat
  figures are not trusted until the annotation is complete.
* R13 and R14 are built on R5's and R7's partitions, whose tree and ECO
  stamps were rewritten in the build folder after ``cts.tcl``, ``eco.tcl``
  and ``extract.tcl`` changed (the changes do nothing at the partitions:
  their levels set no ``LEAF_SLEW_PS``, run one ECO round, and the slew
  sizing finds no driver there). R12's partitions, built clean with the
  stage that reads its constraints after the parasitics, pass with almost
  the same figures. ``make signoff`` has not run from a clean clone of the
  commit that holds R13's and R14's flow.
* The partitions' timing views carry no slew limit, so neither sign-off nor
  the ECO stage judges slew at a partition's input pins: at SS the top's
  nets reach them with up to 393 ps (``u_slice1/cfg_wdata[19]`` in R13),
  against the 320 ps that the cells' own pins keep. The views carry the
  input slew into their timing arcs, so the top's timing counts it, but the
  partition's first gate sees a slower edge than its own run assumed.
* The denser mesh made the top's DRC run longer (1,131 to 2,016 s, against
  about 1,000 before).
