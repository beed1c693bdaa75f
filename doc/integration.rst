==============================
Hatchery-PBR integration notes
==============================

1 Block
=======

Hatchery-PBR is the port-based routing and binding lookup engine of a 16-port
CXL fabric switch, hardened in ASAP7. It is delivered as one hard block
(``pbr_top``) that contains two kinds of hardened partition, the lookup
slice (``pbr_slice``), placed four times, and the rebind controller
(``pbr_rebind``), placed once. The top level holds the AXI4-Lite register
block, the spine between the partitions and the port registers, and has no
macros of its own. The instances are listed in the following table.

=================  ==============  ==================  ================================
Instance           Level           Die (um)            Content
=================  ==============  ==================  ================================
Top level          ``pbr_top``     366.12 x 262.44     Port registers, register block,
                                                       spine and the five partitions
``u_slice0`` to    ``pbr_slice``   113.454 x 113.670   Lookup of host ports 2s and
``u_slice3``                                           2s+1 in slice s, six SRAMs
``u_rebind``       ``pbr_rebind``  105.948 x 106.110   Rebind sequencer and counters,
                                                       one SRAM and eight register files
=================  ==============  ==================  ================================

Slices 0 and 1 stand in the west column and serve host ports 0 to 3, and
slices 2 and 3 stand in the east column and serve host ports 4 to 7.
``u_slice1`` and ``u_slice3`` are placed mirrored about the x axis. The
centre column holds the register block in the north and ``u_rebind`` in the
south, next to the completion pins. The partitions route on M1 to M6. The
top routes signals on M1 to M7, and M8 and M9 carry its power mesh.

In run R33, the layouts of release 1.0, the slice and the controller end
sign-off with SIGNOFF PASS at both revisions. The top ends with SIGNOFF
OPEN at both revisions, on its IR drop alone (section 7). In run R35, the
layouts of main with the four-entry completion queues, the slice and the
controller end with SIGNOFF PASS and the top with SIGNOFF OPEN on its IR
drop alone. The controller's RTL has changed since R35 (six entries a
stream, pressed streams first), and no layout of it has been signed off. Each
figure below names its run.

2 Pins
======

2.1 Edges
---------

Each group of signal pins lies on the edge that faces the units it connects
to, as listed in the following table. Pins on the west and east edges are on
M4, and pins on the north and south edges are on M5.

=====  ==================================================================
Edge   Pins
=====  ==================================================================
West   ``host_*``. Host ports 2 and 3 south of the centre channel, 4 to 7
       level with it, 0 and 1 north of it.
East   ``dec_*``. Host ports 6 and 7 south of the centre channel, 0 to 3
       level with it, 4 and 5 north of it.
South  ``cpl_*``, each pin below the controller pin that its port register
       serves.
North  ``axil_*`` in two groups beside the middle of the edge, with
       ``axil_awready``, ``axil_wready``, ``axil_arready``, ``clk``,
       ``reg_clk``, ``rst_n``, ``reg_rst_n`` and ``scan_en`` at the
       middle and ``scan_in`` and ``scan_out`` east of it.
=====  ==================================================================

Every port but the clocks and ``scan_en`` is registered at the block
boundary. The meaning of each
port is given in section 3 of the Hatchery-PBR interface specification. Bus
signals of several streams are packed with stream h in bits [h*W +: W].

2.2 Host request ports (west)
-----------------------------

The host request streams, one for each host port, use the ports in the
following table.

================  =========  =====
Port              Direction  Width
================  =========  =====
``host_valid``    in         8
``host_addr``     in         8x52
``host_opcode``   in         8x5
``host_tag``      in         8x12
``host_ready``    out        8
================  =========  =====

2.3 Decision ports (east)
-------------------------

The decision streams, one for each host port, use the ports in the following
table.

================  =========  =====
Port              Direction  Width
================  =========  =====
``dec_valid``     out        8
``dec_egress``    out        8x4
``dec_dpid``      out        8x12
``dec_ld``        out        8x4
``dec_binding``   out        8x8
``dec_tag``       out        8x12
``dec_opcode``    out        8x5
``dec_status``    out        8x2
``dec_ready``     in         8
================  =========  =====

2.4 Completion report ports (south)
-----------------------------------

The completion report streams, one for each egress port, use the ports in
the following table.

================  =========  =====
Port              Direction  Width
================  =========  =====
``cpl_valid``     in         16
``cpl_host``      in         16x3
``cpl_binding``   in         16x8
``cpl_ready``     out        16
================  =========  =====

2.5 AXI4-Lite port (north)
--------------------------

The register port is an AXI4-Lite slave on ``reg_clk`` with the ports in the
following table. AWPROT and ARPROT are not provided.

================  =========  =====
Port              Direction  Width
================  =========  =====
``axil_awvalid``  in         1
``axil_awready``  out        1
``axil_awaddr``   in         16
``axil_wvalid``   in         1
``axil_wready``   out        1
``axil_wdata``    in         32
``axil_wstrb``    in         4
``axil_bvalid``   out        1
``axil_bready``   in         1
``axil_bresp``    out        2
``axil_arvalid``  in         1
``axil_arready``  out        1
``axil_araddr``   in         16
``axil_rvalid``   out        1
``axil_rready``   in         1
``axil_rdata``    out        32
``axil_rresp``    out        2
================  =========  =====

2.6 Clocks, resets and scan (north)
-----------------------------------

The clock, reset and scan ports are listed in the following table.

================  =========  =====  ==============================================
Port              Direction  Width  Description
================  =========  =====  ==============================================
``clk``           in         1      Core clock
``reg_clk``       in         1      Register clock
``rst_n``         in         1      Core reset, active low, synchronous to ``clk``
``reg_rst_n``     in         1      Register reset, active low, synchronous to
                                    ``reg_clk``
``scan_en``       in         1      Shift enable, also the test enable of the
                                    clock gates
``scan_in``       in         5      Chain inputs
``scan_out``      out        5      Chain outputs
================  =========  =====  ==============================================

3 Clocks
========

Both clocks come from the chip's clock unit, at the frequencies given in the
following table.

============  ==========  =========  ===========================================
Clock         Functional  Shift      Source and phase
============  ==========  =========  ===========================================
``clk``       1.0 GHz     100 MHz    Clock unit
``reg_clk``   500 MHz     100 MHz    ``clk`` divided by two in the clock unit,
                                     rising edges aligned with ``clk``
============  ==========  =========  ===========================================

Neither clock is asynchronous to the other. No signal crosses between them
through a synchronizer, and the constraints time them together with no clock
groups. The chip must therefore deliver the two clocks to the block pins
with each rising edge of ``reg_clk`` on a rising edge of ``clk``, in shift
mode as in functional mode. Inside the block the ``reg_clk`` tree is delayed
to the same target as the ``clk`` tree, so paths between the two see no skew
from the block.

The constraints give both clocks 30 ps of setup and 8 ps of hold
uncertainty, and 5% early and late derates on cell and net delays.

4 Resets
========

Both resets leave the chip's reset synchronizer in the clock unit beside the
clock pins and enter a register stage in the block at once. Each reset can
be asserted without the other, with the effects given in section 2 of the
Hatchery-PBR interface specification and summarized below.

4.1 Core reset alone
--------------------

The core reset ``rst_n`` reaches the port registers one ``clk`` edge after
its pin register, and the partitions and the rest of the core one edge
later. ``host_ready``, ``cpl_ready`` and ``dec_valid`` are low from the
second edge after ``rst_n`` is first sampled low. After ``rst_n`` rises, the
slices write the unbound entry into all bindings, and the controller clears
its counters, outstanding counts and sequencer. Decoder registers, error
counters, ``ECC_INJECT`` and ``OUTSTANDING_LIMIT`` return to their reset
values. The interleave SRAM, the DPID table and the staging SRAM keep
contents that are not guaranteed, so software rewrites them after a core
reset.

While the core is in reset or sweeping, ``CORE_STATUS.READY`` is low, the
AXI4-Lite port does not accept an address of a core-side register, and a
core-side access in flight is answered with SLVERR. Register-domain
addresses are still served. ``host_ready`` and ``cpl_ready`` are high again
at most 270 ``clk`` cycles after ``rst_n`` rises. A core reset of a single
``clk`` cycle has the same effect as a longer one.

4.2 Register reset alone
------------------------

The register reset ``reg_rst_n`` is used at the top level only. The
AXI4-Lite outputs are low from the second ``reg_clk`` edge after
``reg_rst_n`` is first sampled low, and the register-domain registers return
to their reset values. An access in flight is abandoned without a response.
``reg_rst_n`` is held low for at least two ``reg_clk`` cycles. Lookups,
completions and a running rebind batch continue undisturbed. A core-side
access that had already reached a partition is finished there and its result
is discarded, and the next core-side access waits for it. The first AXI
transfer can be accepted within four ``reg_clk`` cycles of the first
``reg_clk`` edge at which ``reg_rst_n`` is sampled high.

5 Port budgets
==============

A port budget is an input or output delay on the named clock. It counts from
the mean clock arrival at the top level's registers at the corner being
timed, not from the clock pin, as defined in section 9 of the Hatchery-PBR
interface specification. The constraints take as reference the register
whose clock arrival lies nearest that mean at each corner (the
``at_mean_arrival`` procedure of the sign-off tool). The partitions' flops
are not counted in the mean. Every port has a minimum delay of 0. The budgets
are given in the following table.

===================================  ===============  ==========  ===========
Ports                                Clock            Input (ps)  Output (ps)
===================================  ===============  ==========  ===========
``host_*``                           ``clk``          400         400
``dec_*``                            ``clk``          450         450
``cpl_*``                            ``clk``          550         550
``rst_n``                            ``clk``          600
``axil_*``                           ``reg_clk``      800         800
``reg_rst_n``                        ``reg_clk``      800
``scan_in[3:0]``, ``scan_out[3:0]``  ``clk``          400         400
``scan_in[4]``, ``scan_out[4]``      ``reg_clk``      800         800
``scan_in``, ``scan_out``, shift     Chain's clock    2000        2000
===================================  ===============  ==========  ===========

In shift mode the other ports keep their functional budgets. ``scan_en`` is
held by case analysis in both modes and is not timed. The block is timed
with a ``BUFx4_ASAP7_75t_L`` driving each input and 10 fF on each output.

6 Clock insertion delay
=======================

The chip balances its clock tree against the block's clock pins with the
figures of this section. The block balances the top level's registers and
the partitions' flops to one target, without useful skew, within the budget
given in the following table.

============================================  ==============  =========
Segment                                       Insertion (ps)  Skew (ps)
============================================  ==============  =========
Top trunk, block pin to partition clock pin   245
Partition tree, clock pin to flop             350             80
Block pin to any flop                         595             100
============================================  ==============  =========

The measured insertion delays, from the earliest to the latest flop, are
given in the following table. The partitions' figures are those of each
partition alone, from its clock pin. No later run records figures of the
partitions alone, so their rows give those of R15; the partitions' sign-off
figures in R33 are R16's to the last digit. The block's rows are R33's.

===================  ======  ===============  ===============  =======  =======  ====
Tree                 Flops   SS (ps)          FF (ps)          Skew at  Skew at  Run
                                                               SS (ps)  FF (ps)
===================  ======  ===============  ===============  =======  =======  ====
``pbr_slice``        4,934   199.4 to 247.6   118.5 to 153.0   48.2     34.5     R15
``pbr_rebind``       2,916   228.3 to 252.1   135.2 to 155.1   23.9     19.9     R15
Block, ``clk``       25,332  505.3 to 594.9   321.5 to 371.3   89.6     49.9     R33
Block, ``reg_clk``   98      534.9 to 557.7   314.7 to 325.9   22.8     11.2     R33
Block, ``clk``       25,995  415.8 to 482.1   256.8 to 312.3   66.4     55.5     R35
Block, ``reg_clk``   100     460.7 to 490.4   271.9 to 288.2   29.7     16.3     R35
===================  ======  ===============  ===============  =======  =======  ====

In R33 the block meets the limit from the block pin with 0.1 ps to spare
(R16: 5.6 ps, with the latest ``clk`` flop at SS in ``u_slice3``). Because the port
budgets count from the mean arrival at the top level's registers
(section 5), the chip's flops that drive and take the block's ports must be
balanced with that arrival rather than with the clock pins.

7 Supplies and IR drop
======================

The block has one supply net and one ground net. Its supply pins are the
straps of the top level's M9 mesh, as given in the following table.

=======  =====  =========================================================
Net      Layer  Pins
=======  =====  =========================================================
``VDD``  M9     Straps 1.6 um wide, a strap of each rail every 6.4 um
``VSS``  M9     Straps interleaved with those of ``VDD``
=======  =====  =========================================================

The static IR drop is at most 2.5% per rail from bump to cell. The drops of
the top mesh and of a partition grid add, so the limit is shared as given in
the following table (sections 7.11 and 9.4 of the Hatchery-PBR
specification).

==============  =====  ============================================
Level           Limit  SRAM power counted
==============  =====  ============================================
``pbr_top``     1.75%  91 mW of all 33 macros, through the mesh
``pbr_slice``   0.75%  3 mW for each of its six SRAMs
``pbr_rebind``  0.75%  3 mW for the SRAM and 2 mW for each register
                       file
==============  =====  ============================================

The partitions' supply pins are their M6 stripes, which the top level's M7
straps cross and feed. The drop was analysed at the typical corner from
supply bumps of 16 um on a 50 um grid for each rail, the two rails offset by
half a pitch in both directions, each pad feeding the straps of its rail
beneath it. The figures hold for the chip only with bumps placed in the same
way. The results are given in the following table.

===================================================  =============================  ====
Figure                                               Value                          Run
===================================================  =============================  ====
IR drop of each partition, sign-off                  Passes                         R35
IR drop at the top, current of each partition        0.650% on VDD, 0.687% on VSS   R35
spread over its supply pins (project's check)
IR drop at the top, sign-off's solver                4.47% on VDD, 3.85% on VSS     R35
Power at TT, workload activity                       Slice 40.6 mW, controller      R35
                                                     77.6 mW, block 246.4 mW
===================================================  =============================  ====

Sign-off's solver puts the current of a partition on one node of each of its
supply pin shapes, at the partition's centre line, so the current runs along
the partition's stripes to their middles. The top is therefore not signed
off on IR drop, and the project's check stands in for sign-off's.

8 Scan
======

All flops are scan flops, and each chain stays within one clock. Chains 0 to
3 run on ``clk`` from ``scan_in[k]`` through a segment of the top level's
flops, then through ``u_slice0`` to ``u_slice3`` in order and ``u_rebind``,
to ``scan_out[k]``. Chain 4 runs on ``reg_clk`` through the register block
only. The chains of run R35 are listed in the following table.

=====  ===========  =====  =========  ====
Chain  Clock        Flops  Inverting  Run
=====  ===========  =====  =========  ====
0      ``clk``      6,502  no         R35
1      ``clk``      6,501  yes        R35
2      ``clk``      6,496  no         R35
3      ``clk``      6,496  no         R35
4      ``reg_clk``  100    no         R35
=====  ===========  =====  =========  ====

The scan flops have only an inverted output, so a chain with an odd number
of flops returns its data inverted. The flow stitches the chains by
location after global placement, so their lengths and polarity belong to one
build (R33's had 6,335, 6,335, 6,331, 6,331 and 98 flops, the first four
inverting). In R35 the shift simulation passes through all five chains,
which hold 26,095 flops in all.

A chain is shifted in these steps:

1. ``scan_en`` is driven high, so that each flop takes its scan input and
   each clock gate is opened through its test enable.
2. ``clk`` and ``reg_clk`` run at the shift frequency of section 3.
3. ``scan_in`` is driven and ``scan_out`` sampled within the shift budgets
   of section 5, for as many cycles as the longest chain has flops.

9 Hand-off views
================

``make handoff`` writes the views of all levels of both revisions, rev A
from ``build`` and rev B from ``build/revb``, in which the controller is
rev A's. A revision whose check fails gets no views, and the target then
fails. The check fails when a view is missing, is older than the final
database of its level, or is not the one that a level was finished with.
For each level it writes the files in the following table into
``build/handoff/REVISION/LEVEL`` (``revA`` or ``revB``).

=========================  ===================================================
File                       Content
=========================  ===================================================
``LEVEL.gds``              Final layout, at the top level merged with the
                           partitions' layouts
``LEVEL.lef``              Abstract with signal and supply pins, and with each
                           layer that the level uses blocked over its whole
                           area
``LEVEL_slow.lib``         Timing model at SS (0.63 V, 100 C)
``LEVEL_typical.lib``      Timing model at TT (0.70 V, 0 C)
``LEVEL_fast.lib``         Timing model at FF (0.77 V, 25 C)
``LEVEL.v``                Netlist of the final database
``LEVEL_slow.spef``        Parasitics of the final database at SS
``LEVEL_typical.spef``     Parasitics of the final database at TT
``LEVEL_fast.spef``        Parasitics of the final database at FF
``LEVEL.func.sdc``         Constraints of the functional mode
``LEVEL.shift.sdc``        Constraints of the shift mode
=========================  ===================================================

``MANIFEST.txt`` in the folder of the revision lists each file with its size
and SHA-256. It is written last, so a folder without it is incomplete.

The timing models are written in functional mode, one corner in each
session, since with several corners loaded the fast model would take the
slow delays. They carry no driving cell on any input, the kit's transition
limit on each input and the remaining load limit on each output. The fast
models read hold at a partition's outputs better than flat timing across
the hierarchy does: in run R32 a path from a slice's register to a port
register of the top read +5.0 ps on the models and -1.9 ps flat. The top's
hold repairs therefore read each partition's launches at an early derate
of 0.90 in place of the constraints' 0.95 (``PARTITION_HOLD_DERATE``), and
a chip that times the block on its own models should keep a similar margin
at the block's outputs, or time hold flat. Shift-mode
timing at the chip is to be run on the netlists and parasitics with the
shift constraints. The kit has one set of extraction rules, so the three
SPEF files of a level hold the same extraction. No chip net can cross the
block, since its abstract blocks the layers it uses. Both constraint files
source ``sdc.tcl`` of the sign-off tool for ``at_mean_arrival``, which must
be present where they are read.

10 SRAM views
=============

The SRAM and register file macros (``fakeram7_*``, ``fakeram_256x64`` and
``fakeregfile_64x64``) have only a typical Liberty view. Each corner reads
it, and the partitions' constraints derate the macros' own delays by 10%
early and late, twice the derates of the other cells (section 3). The
following figures therefore rest on those views and are estimates:

* setup and hold of the paths that start or end at an SRAM, at SS and FF,
  and the partitions' timing models that contain them,
* the SRAM clock pins' arrival against their flops at SS and FF,
* the power figures of section 7, whose SRAM share comes from the typical
  view.

The IR analysis does not take SRAM power from the views but counts the fixed
figures of section 7. The kit gives the macros as abstracts with no layout,
so their cells are empty in the GDS files.

11 Rev B
========

Rev B carries two changes (section 11 of the Hatchery-PBR specification). In
the slice, a port whose head request waits on a held binding gives its grant
slot to the other port, through a small term in the grant logic. At the top
level, a sticky UNBOUND flag, which captures the host port of the decision,
is added to ``DEC_ERROR[31:16]``, a field that is reserved in rev A. No
port, clock, reset or budget changes, and the controller is not changed.

Rev B is made from the routed databases of rev A with rev A's spare cells
only, and changes layers from V1 upwards, so the placement, pins, outline
and clock tree stay those of rev A (specification, section 11). The slice's
rev B is signed off (run R33), and its views keep rev A's pins. The top's
rev B passes every sign-off check but the IR drop, as rev A's top does
(run R33). Its setup margin at SS is +14.8 ps, from the input
``cpl_binding[36]`` (+9.7 ps in rev A), and its hold margin +7.4 ps. Each
host's UNBOUND transfer is registered beside its ready net, so
``dec_ready`` takes one more gate input in rev B and the port budgets of
section 5 are unchanged. ``make handoff`` writes rev B's views in the same
form as rev A's, under ``build/handoff/revB``.
