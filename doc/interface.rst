=====================================
Hatchery-PBR interface specification
=====================================

1 Overview
==========

Hatchery-PBR assigns every CXL.mem and CXL.io request from one of eight host
ports an egress port, a DPID and a logical device (LD). Requests enter on the
west edge, decisions leave on the east edge in request order for each host
port, completion reports return on the south edge from the 16 egress ports,
and the fabric manager programs the engine over an AXI4-Lite port on the
north edge.

Every stream is valid/ready. A transfer happens on a rising ``clk`` edge at
which both valid and ready are high. A source keeps valid and its payload
stable until the transfer. Every top-level port is registered at the block
boundary.

All sizes below are for ``DECODERS_PER_PORT`` = 18, the built value, written D.

2 Clocks and resets
===================

The block has two clocks and two resets, listed in the following table.

=============  =========  ================================================
Port           Direction  Description
=============  =========  ================================================
``clk``        in         Core clock, 1.0 GHz
``reg_clk``    in         Register clock, 500 MHz, ``clk`` divided by two,
                          rising edges aligned with ``clk``
``rst_n``      in         Core reset, active low, synchronous to ``clk``
``reg_rst_n``  in         Register reset, active low, synchronous to
                          ``reg_clk``. ``reg_rst_n`` is held low for at
                          least two ``reg_clk`` cycles.
=============  =========  ================================================

The two clocks are timed together. No signal crosses between them
asynchronously, so the block has no synchronizer.

2.1 Core reset alone
--------------------

The core reset enters a pin register. The port registers take it from
there one ``clk`` edge later, and the partitions and the rest of the core
through one more distribution stage, two edges later. So ``host_ready``,
``cpl_ready`` and ``dec_valid`` are low from the second edge after
``rst_n`` is first sampled low, one edge before any logic behind them enters
reset. The core leaves reset two edges after ``rst_n`` rises. From then
until the memories are swept, it behaves as follows.

* ``host_ready`` and ``cpl_ready`` are low, and ``dec_valid`` is low.
* Every slice writes the unbound entry (all 34 bits zero, which is a valid
  SEC-DED code word) into both binding banks of both ports, 256 cycles after
  ``rst_n`` rises. Held flags are cleared and the active bank of every port
  is bank 0.
* The controller writes zero into all eight counter macros, 64 cycles after
  ``rst_n`` rises, and clears the outstanding counts, the batch count and
  the sequencer.
* Decoder registers, error counters, ECC_INJECT and the outstanding limit
  return to their reset values. The interleave SRAM, the DPID table and the staging
  SRAM keep their contents, which are not guaranteed, so software rewrites
  them after a core reset.
* The AXI4-Lite port does not accept an address of a core-side register
  (``axil_awready`` or ``axil_arready`` stays low for it). Register-domain
  addresses are still served, and a read of one may pass a core-side write
  that waits. An address that maps to no register is answered with SLVERR at
  once, except one inside the DEC or INTERLEAVE range (0x1000 to 0x2FFF),
  which waits like a core-side address and is answered with SLVERR by its
  slice.
* A core-side access whose address was accepted and whose done had not been
  sampled when the reset arrived is cancelled and answered with SLVERR, for
  a read and for a write alike. A write answered in this way may or may not
  have been performed.

A core reset therefore unbinds every binding. The switch resets its egress
side with ``rst_n``, so no completion report for a decision made before the
reset arrives after it. ``host_ready`` and ``cpl_ready`` are high again at
most 270 ``clk`` cycles after ``rst_n`` rises (the 256-cycle sweep, the
reset register stages and the registered ready).

The core ready flag (``CORE_STATUS.READY``) is a ``clk`` register that
falls on the edge at which the port registers enter reset and stays low
until the sweep ends, at least 256 ``clk`` cycles later. The port registers
raise ``host_ready`` and ``cpl_ready`` only while it is high, so a core reset
of a single ``clk`` cycle keeps them low as long as a longer one. The
register domain learns of a core reset from the same flag. A single-cycle
reset, which can fall between two ``reg_clk`` edges, is therefore seen at
many ``reg_clk`` edges, and an access that is waiting for its done ends with
SLVERR at the first of them.

2.2 Register reset alone
------------------------

The register reset enters a pin register and takes effect from there, so the
AXI4-Lite outputs are low from the second ``reg_clk`` edge after
``reg_rst_n`` is first sampled low. While it is in force, the AXI4-Lite port
is idle (all ready and valid outputs low) and the register-domain registers
return to reset values. An access in flight is abandoned without a response,
because the master is reset with the port. ``reg_rst_n`` is held low for at
least two ``reg_clk`` cycles. The core domain keeps working: lookups,
completions and a running rebind batch are not disturbed. The first AXI
transfer can be accepted within four ``reg_clk`` cycles of the first
``reg_clk`` edge at which ``reg_rst_n`` is sampled high.

A core-side access that had already reached the core is still carried out by
its partition, which cannot be reached by ``reg_rst_n``. The core side of
the handshake stays busy with it until that partition's done arrives, and
then discards the done. A core-side access accepted after the reset waits in
the core side until then and is launched behind it, so its response carries
its own data and no done of an earlier access can complete it.

3 Ports
=======

3.1 Host request ports (west)
-----------------------------

Eight streams, one for each host port h (0 to 7). Bus signals are packed with
stream h in bits [h*W +: W].

==================  =========  =====  ========================================
Port                Direction  Width  Description
==================  =========  =====  ========================================
``host_valid``      in         8      Request valid
``host_addr``       in         8x52   Host physical address
``host_opcode``     in         8x5    Opcode, carried to the decision
``host_tag``        in         8x12   Tag, carried to the decision
``host_ready``      out        8      Request accepted
==================  =========  =====  ========================================

``host_ready`` is low while the core is in reset or sweeping, while the
port's request path is full, and while the port's outstanding count is at or
above the outstanding limit (section 5.3).

3.2 Decision ports (east)
-------------------------

Eight streams, one for each host port, in request order for that port.

==================  =========  =====  ========================================
Port                Direction  Width  Description
==================  =========  =====  ========================================
``dec_valid``       out        8      Decision valid
``dec_egress``      out        8x4    Egress port
``dec_dpid``        out        8x12   DPID
``dec_ld``          out        8x4    Logical device
``dec_binding``     out        8x8    Binding index
``dec_tag``         out        8x12   Tag of the request
``dec_opcode``      out        8x5    Opcode of the request
``dec_status``      out        8x2    Status code (table below)
``dec_ready``       in         8      Decision taken
==================  =========  =====  ========================================

The status codes are listed in the following table. Fields that a status
does not define are zero.

======  ============  ===========================================  ==============
Code    Name          Meaning                                      Fields defined
======  ============  ===========================================  ==============
0       OK            Bound binding found                          all
1       NO_HIT        No enabled decoder of the port holds the     tag, opcode
                      address
2       UNBOUND       The binding entry is not bound               tag, opcode,
                                                                   binding
3       ECC           The binding entry has an uncorrectable       tag, opcode,
                      error                                        binding
======  ============  ===========================================  ==============

Only an OK decision is counted as issued, and only an OK decision gets a
completion report.

3.3 Completion report ports (south)
-----------------------------------

Sixteen streams, one for each egress port e (0 to 15).

==================  =========  =====  ========================================
Port                Direction  Width  Description
==================  =========  =====  ========================================
``cpl_valid``       in         16     Report valid
``cpl_host``        in         16x3   Host port of the decision
``cpl_binding``     in         16x8   Binding index of the decision
``cpl_ready``       out        16     Report accepted
==================  =========  =====  ========================================

Reports may come in any order on any stream. A report for a host port whose
outstanding count is zero is dropped and counted in DROPPED (section 6).

3.4 AXI4-Lite port (north)
--------------------------

The port is an AXI4-Lite slave on ``reg_clk`` with 16-bit addresses and
32-bit data. AWPROT and ARPROT are not used, and WSTRB must be all ones (a
write with another strobe is answered with SLVERR and not performed). The
port serves one transaction at a time, and a read and a write that are
offered together are taken write first. A read offered while a write address
is offered waits until that write is taken, whether or not its data has come.

====================  =========  =====
Port                  Direction  Width
====================  =========  =====
``axil_awvalid``      in         1
``axil_awready``      out        1
``axil_awaddr``       in         16
``axil_wvalid``       in         1
``axil_wready``       out        1
``axil_wdata``        in         32
``axil_wstrb``        in         4
``axil_bvalid``       out        1
``axil_bready``       in         1
``axil_bresp``        out        2
``axil_arvalid``      in         1
``axil_arready``      out        1
``axil_araddr``       in         16
``axil_rvalid``       out        1
``axil_rready``       in         1
``axil_rdata``        out        32
``axil_rresp``        out        2
====================  =========  =====

Responses are OKAY (0) or SLVERR (2). An address that maps to no register
gives SLVERR, and a read of it returns zero.

3.5 Scan ports
--------------

The scan ports are listed in the following table. In functional mode
``scan_en`` is low.

=================  =========  =====  ===========================================
Port               Direction  Width  Description
=================  =========  =====  ===========================================
``scan_en``        in         1      Shift enable, also the clock gates' test
                                     enable
``scan_in``        in         5      Chain inputs: 0 to 3 on ``clk``, 4 on
                                     ``reg_clk``
``scan_out``       out        5      Chain outputs
=================  =========  =====  ===========================================

4 Lookup
========

4.1 Decoders
------------

Each host port has D HDM range decoders. Decoder d of port h hits when it is
enabled and BASE <= addr[51:28] <= LIMIT. The lowest-numbered hit is used. With
no hit the decision is NO_HIT.

The interleave way is computed from the address with the decoder's
granularity G = 256 bytes x 2^IG (IG 0 to 7) and its way encoding IW, as
listed in the following table. S = 8 + IG.

=====  =====  ==========================================================
IW     Ways   Way
=====  =====  ==========================================================
0      1      0
1      2      addr[S]
2      4      addr[S+1:S]
3      8      addr[S+2:S]
4      16     addr[S+3:S]
8      3      (addr[51:S] mod 3)
9      6      2 x (addr[51:S+1] mod 3) + addr[S]
10     12     4 x (addr[51:S+2] mod 3) + addr[S+1:S]
other  1      0
=====  =====  ==========================================================

4.2 Interleave table and binding
--------------------------------

The interleave table holds one 8-bit binding index for each slot
{decoder, way} of a host port. The binding index selects one of the port's
256 binding entries in its active bank.

4.3 Binding entry
-----------------

A binding entry has 27 data bits, listed in the following table, and is
stored with 7 SEC-DED check bits.

=======  =========  ==================================================
Bits     Field      Description
=======  =========  ==================================================
26       BOUND      The binding is in use
25:14    DPID       DPID of the target
13:10    LD         Logical device
9:0      reserved   Written as zero, not used by the lookup
=======  =========  ==================================================

The code word is {P, C[5:0], E[26:0]}. Data bit i sits at the i-th position,
counting from 1, of the Hamming positions 1 to 33 that are not a power of
two (data bit 0 at position 3, bit 1 at 5, bit 26 at 33). C[k] is the XOR
of the data bits whose position has bit k set, and P is the XOR of all 33
other bits. On a read, a single-bit error is corrected and a double error
gives an ECC decision. Corrected and uncorrectable reads are counted once for
each decision, so a replayed lookup counts once.

4.4 DPID route table
--------------------

The DPID route table maps each of the 4,096 DPIDs to a 4-bit egress port.
Every slice holds a copy, and a write updates all four.

4.5 Decision
------------

For an OK decision, egress is the route table entry of the entry's DPID, and
the decision carries DPID, LD and the binding index. The latency from the
cycle in which ``host_valid`` and ``host_ready`` are high to the cycle in
which ``dec_valid`` is high is 9 cycles when the other port of its slice has
no request at the grant, and at most 10 at the rated load. Both figures hold
with ``dec_ready`` high and no held binding or configuration access.

5 Rebind
========

5.1 Batch
---------

The fabric manager writes up to 256 records into the staging SRAM, writes
their count into BATCH_COUNT and writes 1 to REBIND_CTRL.COMMIT. The
controller then runs these steps, and REBIND_STATUS.BUSY is high until the
last one ends. BUSY is set before the response of the COMMIT write, so every
later access sees it.

1. Stage. Each record's entry is written, with its check bits, into the
   shadow bank of its host port and binding.
2. Hold. The held flag of each record's binding is set. A request whose
   binding is held is replayed until the commit, in order behind the
   requests of its port that were accepted earlier.
3. Drain. The controller first waits for the depth of the pipeline and
   the spine (PHASE 3, wait), then polls until every held binding has as
   many completion reports as OK decisions (PHASE 4).
4. Commit. Every slice flips the active bank of both its ports and clears
   all held flags in the same cycle.
5. Catch-up. Each record is read from the staging SRAM again and written
   into the new shadow bank. BUSY stays high for two cycles after the last
   record has been read. Its shadow write follows on the rebind bus, ahead
   of every operation of a later batch.

Every decision for a record's binding uses either the entry from before the
batch (decisions made before the commit) or the record's entry (decisions
made after the commit), never a mix. Two records with the same host port and
binding are applied in record order, so the later one is the one in force.

Because catch-up reads the staging SRAM, the records of the next batch can
only be written once BUSY is low. Staging accesses and writes to
BATCH_COUNT and REBIND_CTRL are refused with SLVERR in every phase from 1 to
6 (section 6).

5.2 Counters
------------

The controller keeps an 8-bit issue count and an 8-bit completion count for
each of the 2,048 bindings (8 host ports x 256). An OK decision adds one to
the issue count of its binding, and an accepted completion report adds one
to the completion count. A binding is drained when the two are equal.

A slice sends an issue event only for an OK decision. NO_HIT, UNBOUND and ECC
decisions change neither the binding counts nor the outstanding count, and
the switch sends no completion report for them. A drain therefore never
waits for an error decision, and error decisions never hold a host port at
the outstanding limit.

5.3 Outstanding limit
---------------------

The controller keeps an outstanding count for each host port: OK decisions
minus accepted completion reports. ``host_ready`` of the port is low while
the count is at or above OUTSTANDING_LIMIT (reset value 240, at most 240).

The controller registers ``host_stop`` from the next value of the count, so
it rises on the edge at which the count reaches the limit, and the port
register turns it into a low ``host_ready`` one edge later. Requests that
were accepted before are still counted when they pass their checks, so the
count can exceed the limit. The places where a request of one port can be
accepted but not yet counted are listed in the following table.

=================================================================  ========
Place                                                              Requests
=================================================================  ========
Top host port register (output and skid entry)                     2
Slice request queue, which keeps a request until it passes the     8
checks of cycle 6
Issue register of the slice, spine stage, controller input         3
register
=================================================================  ========

These places never fill together. The queue's ready is registered and
assumes a push in every cycle in which it is high, so the queue and the
three issue registers hold at most 10 requests of a port. The port register
raises ``host_ready`` only while its skid entry is free, so it holds at most
2 requests including one accepted in the next cycle.

Let the last request before ``host_ready`` falls be accepted at edge t.
``host_ready`` was high before t, so ``host_stop`` was low between edges
t-2 and t-1, and the count after edge t-2 was at most limit - 1. The
requests that the count does not yet hold after t-2, together with those
accepted at t-1, are at most 10 + 2, and one more is accepted at t. The
count therefore never exceeds the limit by more than 12. The figure is
reached when a port sends a request in every cycle and its grants stop for a
few cycles just before the count reaches the limit (behind decision
backpressure, for example), and an exhaustive search over the control states
of one port's request path in the reference model gives the same 12. Each
further register stage on the issue path adds one.

With the limit at 240 a port, and so any binding, has at most 252 decisions
outstanding. The 8-bit counts alias only at 256.

6 Registers
===========

Registers are 32 bits wide and word aligned. Register-domain registers are
served on ``reg_clk`` without a crossing. Core-side registers are reached
through the ``reg_clk`` to ``clk`` handshake (section 7), and are not
accepted while the core is in reset or sweeping its memories. Bits that a
table does not list are reserved, read as zero and ignore writes. Access
types are RO (read only), RW (read and write), W1C (write one to clear), WC
(any write clears) and WO (write only, reads return zero). A write to an RO
register is answered with OKAY and changes nothing. An address whose bits 1:0
are not zero maps to no register.

6.1 Register map
----------------

The register map is given in the following table. h is the host port (0 to
7), d the decoder (0 to D-1), r a row, w a word and s a slice.

===================  ======================  ======  ======  ===========================================
Address              Name                    Domain  Access  Fields
===================  ======================  ======  ======  ===========================================
0x0000               ID                      reg     RO      [31:0] 0x50425201
0x0004               CORE_STATUS             reg     RO      [0] READY: core out of reset and swept
0x0040               DEC_ERROR               core    W1C     [7:0] NO_HIT seen for host port h (bit h),
                                                             [15:8] ECC seen for host port h (bit 8+h),
                                                             [19:16] rev B only (section 11.2)
0x0044               OUTSTANDING_LIMIT       core    RW      [7:0] limit, reset 240, writes above 240
                                                             store 240
0x0048               DROPPED                 core    WC      [15:0] dropped completion reports,
                                                             saturating
0x004C               REBIND_CTRL             core    WO      [0] COMMIT: start the batch
0x0050               BATCH_COUNT             core    RW      [8:0] records in the batch, 1 to 256
0x0054               REBIND_STATUS           core    RO      [0] BUSY, [3:1] PHASE (0 idle, 1 stage,
                                                             2 hold, 3 wait, 4 drain, 5 commit,
                                                             6 catch-up), [31:16] batches committed,
                                                             counted at the commit and wrapping after
                                                             65,535
0x0058               OUTSTANDING_LO          core    RO      [8h+7:8h] outstanding count of host port
                                                             h, h = 0 to 3
0x005C               OUTSTANDING_HI          core    RO      the same for h = 4 to 7
0x0060 + 4s          ECC_COUNT               core    WC      [15:0] corrected reads of slice s,
                                                             [31:16] uncorrectable reads, saturating,
                                                             counted once for each decision, so a
                                                             replayed lookup counts once
0x0070               ECC_INJECT              core    RW      [5:0] BIT_A, [6] ENABLE_A, [13:8] BIT_B,
                                                             [14] ENABLE_B: code word bits inverted
                                                             in every shadow-bank write of the next
                                                             batch, cleared when that batch ends. A
                                                             write while BUSY is high is accepted and
                                                             applies from the next shadow-bank write
                                                             of the running batch. A bit selected by
                                                             both is inverted once, and a number
                                                             above 33 selects no bit
0x1000 + 0x200h      DEC_BASE                core    RW      [23:0] base, address bits 51:28
+ 0x10d
0x1004 + 0x200h      DEC_LIMIT               core    RW      [23:0] limit, address bits 51:28
+ 0x10d
0x1008 + 0x200h      DEC_CTRL                core    RW      [0] ENABLE, [7:4] IW, [10:8] IG
+ 0x10d
0x2000 + 0x200h      INTERLEAVE              core    RW      byte k: binding index of way 4m + k of
+ 4r                                                         decoder d, where r = 4d + m
0x4000 + 4w          DPID_ROUTE              core    RW      nibble j: egress port of DPID 8w + j,
                                                             w = 0 to 511
0x8000 + 8r          STAGE_ENTRY             core    RW      [26:0] entry of record r, one holding
                                                             register for all records: a STAGE_KEY
                                                             write of record r stores the entry last
                                                             written, and a read returns record r as
                                                             stored
0x8004 + 8r          STAGE_KEY               core    RW      [2:0] host port, [15:8] binding; the write
                                                             stores the whole record r
===================  ======================  ======  ======  ===========================================

All registers reset to zero except ID, CORE_STATUS and OUTSTANDING_LIMIT.
A read or write of the staging registers, and a write to BATCH_COUNT or
REBIND_CTRL, while BUSY is high (PHASE 1 to 6, catch-up included) is
answered with SLVERR and not performed, and so is a COMMIT with a
BATCH_COUNT of zero or above 256.

7 Register to core handshake
============================

A core-side access crosses into the ``clk`` domain as a request valid held
for exactly one ``reg_clk`` cycle, with its address, write data and write
flag. The core takes it once and returns a done with the read data, held so
that the next ``reg_clk`` edge samples it exactly once. One request is in
flight at a time, and a done that arrives with no request pending is
ignored.

The core side is busy from the launch of a request into its partitions until
their done. The effect of each reset on the two sides is given in the
following table.

=============  ==============================================  ==============================================
Reset          Register side                                   Core side
=============  ==============================================  ==============================================
``rst_n``      A pending access ends with SLVERR at the first  Request, busy state and done are cleared.
               ``reg_clk`` edge at which the core ready flag
               is low (section 2.1).
``reg_rst_n``  Request and pending access are cleared, with    The busy state stays until the partition's
               no response.                                    done, which is discarded. A request that
                                                               arrives meanwhile is held and launched after
                                                               it.
=============  ==============================================  ==============================================

8 Requests that meet
====================

The following table gives the outcome wherever two requests meet on one
address or resource. "After the response" means a request accepted at
``host_`` after the cycle in which the AXI response of the write was given.

=========================================  =================================================
Case                                       Outcome
=========================================  =================================================
Decoder register write and lookups         Lookups after the response use the new value.
                                           Lookups in flight may use either value of each
                                           register, so software disables a decoder before
                                           it changes BASE, LIMIT or the mode.
Interleave write and lookups               The write takes one grant bubble in the slice.
                                           Lookups before the bubble read the old row and
                                           lookups after it the new row. Lookups after the
                                           response use the new value.
DPID write and lookups                     The write reads, merges and writes its 256-bit
                                           row in two bubbles in every copy. Each lookup
                                           reads the whole old or the whole new word. Lookups
                                           after the response use the new value in every
                                           slice.
Table reads and lookups                    A read of the interleave or DPID table takes one
                                           bubble and does not disturb lookups.
Rebind and lookups                         Section 5.1: old entry before the commit, new
                                           entry after it, held requests replayed in order.
Request on a binding at the commit         A request that chose its bank before the commit
                                           and is checked after it is replayed and reads the
                                           new bank.
Stage or catch-up write and lookups        Different macros (shadow against active bank),
                                           so neither waits.
Issue and completion of one binding in     Separate counters, both counted. The order is
one cycle                                  free.
Two completions of one binding             Both counted, in either order.
Completion and OK decision of one host     Both counted in the outstanding count.
port in one cycle                          A report is checked against a count that holds
                                           every OK decision of its host that has left the
                                           decision pins. Decisions still in the pipeline
                                           may or may not be counted.
Several completions of one host port in    Taken in ascending stream order, each checked
one cycle                                  against the count left by the earlier ones.
Staging access, or a BATCH_COUNT or        SLVERR and not performed, up to the end of
REBIND_CTRL write, during a batch          catch-up (section 5.1).
Core reset and a core-side access in       SLVERR (section 2.1).
flight
Register reset and a core-side access in   No response. The next core-side access waits
flight                                     for the partition's done of the cancelled one
                                           and returns its own data (section 2.2).
AXI read and write offered together        Write first.
DEC_ERROR clearing write and a new event   The bit stays set. The event wins over the
of the same bit in one cycle               clear.
ECC_COUNT or DROPPED clearing write and a  The clear wins, and that count is lost.
new count in one cycle
=========================================  =================================================

9 Port budgets
==============

Port budgets are input or output delays on the named clock, counted from
the mean clock arrival at the port registers. The figures for the data
streams come from the specification of the switch. The backward ready
signals travel the same distance as their streams in the other direction, so
they get the same figure. The resets leave the chip's reset synchronizer in
the clock unit beside the clock pins and enter a register stage at once.

===================  =====  ==========  =========
Ports                Clock  Input (ps)  Output (ps)
===================  =====  ==========  =========
``host_*``           clk    400         400
``dec_*``            clk    450         450
``cpl_*``            clk    550         550
``axil_*``           reg    800         800
``rst_n``            clk    600
``reg_rst_n``        reg    800
``scan_*`` (shift)   clk    2000        2000
===================  =====  ==========  =========

10 Partition boundaries
=======================

This section is for integration. Every partition output is driven by a
register, and every partition input is registered inside the partition
before it reaches other logic, except the ready inputs, which only gate the
pop of an output register. The top inserts ``SPINE_STAGES`` (1) register
stages on every signal between the controller and a slice, the same number
to every slice, so the commit reaches all four slices in one cycle.

10.1 Lookup slice
-----------------

Slice s serves host ports 2s (local port 0) and 2s+1 (local port 1). Its
port list is in the following table.

=====================  =====  ==========================================================
Port                   Width  Description
=====================  =====  ==========================================================
``req_*``              2x     Requests of the two local ports, as ``host_*``. ``req_ready``
                              is a register output and a transfer happens when valid and
                              ready are high.
``dec_*``              2x     Decisions of the two local ports, as ``dec_*`` at the top.
                              ``dec_valid`` and the payload are register outputs.
``cfg_valid``          1      One-cycle configuration request for this slice
``cfg_write``          1      Write (1) or read (0)
``cfg_addr``           16     Register address as in section 6. Bit 9 gives the local port
                              in the DEC and INTERLEAVE ranges.
``cfg_wdata``          32     Write data
``cfg_done``           1      One-cycle end of the request, with ``cfg_rdata`` and
                              ``cfg_error`` (an address that the slice does not hold)
``rb_valid``           1      Rebind operation for this slice
``rb_op``              2      0 write ``rb_codeword`` to the shadow bank, 1 set the held flag
``rb_port``            1      Local port
``rb_binding``         8      Binding index
``rb_codeword``        34     Entry with check bits
``commit``             1      Flip the active bank of both ports and clear all held flags
``poll_bubble``        1      Leave one grant slot idle within 8 cycles, alternating between
                              the ports, so that no issue event is sent for it
``iss_valid``          1      Issue event of an OK decision
``iss_port``           1      Its local port
``iss_binding``        8      Its binding index
``init_done``          1      The binding banks are swept after reset
=====================  =====  ==========================================================

The slice holds the DEC, INTERLEAVE, DPID_ROUTE and ECC_COUNT registers of
its ports. The top sends a DPID_ROUTE write to all four slices and a
DPID_ROUTE read to slice 0.

10.2 Rebind controller
----------------------

The controller's port list is in the following table.

=====================  =====  ==========================================================
Port                   Width  Description
=====================  =====  ==========================================================
``iss_*``              4x     Issue events of the four slices, after the spine stages
``cpl_*``              16x    Completion reports from the top's port registers
``host_stop``          8      Outstanding count of host port h at or above the limit
``cfg_*``              1      Configuration requests for OUTSTANDING_LIMIT, DROPPED,
                              REBIND_CTRL, BATCH_COUNT, REBIND_STATUS, OUTSTANDING_LO/HI,
                              ECC_INJECT and the staging records, as at the slice
``rb_valid``           4      Rebind operation for slice s
``rb_op``              2      Operation, shared by the four slices
``rb_port``            1      Local port, shared
``rb_binding``         8      Binding index, shared
``rb_codeword``        34     Entry with check bits, shared
``commit``             1      Commit strobe to all slices
``poll_bubble``        4      Bubble request to slice s
``init_done``          1      The counter macros are cleared after reset
=====================  =====  ==========================================================

11 Rev B
========

Rev B changes one rule of the lookup slice and adds one field to
``DEC_ERROR``. Every other port, register and rule of this specification
holds for both revisions.

11.1 Grant
----------

In rev B a port whose head request waits on a held binding gives its grant
slot to the other port of its slice, as long as that port is not blocked
itself (section 11.1 of the Hatchery-PBR specification). Decisions of each
host port still leave in request order, and the outcome of every lookup is
the same as in rev A. What changes is the share of the slots. While one
port of a slice waits on a held binding, the other port can take every
cycle. After the commit that releases the binding, the waiting port's head
request leaves at the decision pins within 96 + 40 x (N - 1) ``clk`` cycles
of the last completion report of any binding of the batch, N being its
number of records, with ``dec_ready`` high, in both revisions. The
controller drains the records one at a time, in record order. A replay
caused only by the bank bit check gives no slot away.

11.2 Unbound flag
-----------------

Rev B defines bits 19:16 of ``DEC_ERROR``, as given in the following table.
Bits 31:20 stay reserved.

==========  ============  ======  =====  ===============================================
Bits        Field         Access  Reset  Description
==========  ============  ======  =====  ===============================================
[16]        UNBOUND_SEEN  W1C     0      A decision with status UNBOUND has left since
                                         the flag was last cleared
[19:17]     UNBOUND_HOST  RO      0      Host port of the decision that last loaded the
                                         field
==========  ============  ======  =====  ===============================================

Both fields are core-side registers and are reset by ``rst_n`` alone. A
register reset leaves them unchanged. A decision sets UNBOUND_SEEN in the
cycle of its transfer at the decision pins (``dec_valid`` and ``dec_ready``
both high), so a decision held back by a low ``dec_ready`` sets nothing
until it is taken. UNBOUND_HOST loads the host port of such a transfer in a
cycle in which UNBOUND_SEEN is clear, or is being cleared by a write. A
write with bit 16 set clears UNBOUND_SEEN, and a write with bit 16 clear
leaves UNBOUND_SEEN alone. A write never changes UNBOUND_HOST, so after a
clear alone the field still reads the last host captured.

The outcomes where an UNBOUND decision meets another event are given in
the following table.

=========================================  =================================================
Case                                       Outcome
=========================================  =================================================
UNBOUND transfers of several host ports    UNBOUND_HOST takes the lowest-numbered host
in one cycle, flag clear                   port among them.
UNBOUND transfer while the flag is set     Both fields keep their values.
Clearing write and an UNBOUND transfer in  UNBOUND_SEEN stays set, and UNBOUND_HOST takes
one cycle                                  the host port of the new transfer (the lowest-
                                           numbered of several).
UNBOUND decision waiting on a low          Nothing is set until the decision is taken.
``dec_ready``                              Decisions taken in one cycle compete as above,
                                           whatever their order of arrival.
UNBOUND transfer and a core reset          The reset wins and both fields read zero.
=========================================  =================================================

