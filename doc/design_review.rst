===========================
Hatchery-PBR design review
===========================

The plan of Hatchery-PBR was reviewed before design work by reviewers who had
only the requirements and the plan. Every finding was shown with a failing
case, and the plan was fixed as the Hatchery-PBR specification now states.
The findings are listed in the following table.

====  ==============================================  ========  ===============================================  ==============================================
Id    Failing case                                    Severity  Fix                                              Test or run
====  ==============================================  ========  ===============================================  ==============================================
R1    A request on batch binding 0x21 is in cycle 4   Serious   Each request carries the bank bit taken in       Bench run ``rebind`` (requests in cycles 4, 5
      in the cycle before the commit and addresses              cycle 4. A request whose bank bit differs from   and 6 on the commit cycle) and the pipeline
      the old bank. After the flip it reads the old             the active bank in cycle 6 is treated as held    Murphi model
      entry with a cleared held flag and leaves with            and replayed.
      the old DPID after the drain was declared
      complete.
R2    Pipelines that take only queue heads idle when  Serious   A pipeline takes any queued report for its       Bench run ``workload`` (over 10,000 cycles,
      no head is for their slice and retire about               slice and merges all queued reports of the row   completions in random order over 16 streams,
      3.63 reports per cycle against 4 issued. The              that it reads into one write.                    ``FIGURE lookups_per_cycle`` and
      outstanding counts reach the limit in about                                                                ``FIGURE completions_per_cycle``) and the
      5,000 cycles and the engine then runs near 3.6                                                             pipeline model's merge
      lookups per cycle.
R3    With 100 decisions outstanding on binding 5 at  Serious   After every core reset the slices write          Bench run ``core_reset``
      a core reset, the counters survive in SRAM                unbound entries into all banks and the
      while the outstanding counts are cleared, so              controller clears all counters, with host and
      the next rebind of binding 5 never drains. A              completion ports not ready. The egress side is
      reset during catch-up leaves the banks unequal            reset with ``rst_n``.
      and a later commit makes up to 156 stale
      entries live.
R4    With toggle flags, a core reset alone after an  Serious   A request valid for one ``reg_clk`` cycle and a  Bench run ``reg_reset``, and ``core_reset``
      odd number of accesses makes the core repeat              one-cycle done, both cleared by either reset.    for the core side
      the last access (for example a commit), and a             A done with no request pending is ignored.
      register reset alone gives the mirror case.               Core-side addresses are refused while the core
      The AXI port also accepted core-register                  is in reset or sweeping.
      writes while the core was in reset.
R5    A poll bubble of one cycle in 16 on every       Minor     Only slices that hold batch bindings are         Bench run ``workload``
      slice gives 3.75 lookups per cycle during a               polled, idle slots are used first, one poll      (``FIGURE drain_lookups_per_cycle``) against
      drain, and a fixed period of 16 can always                reads a whole counter row and the bubble         the figure stated in the specification
      fall on the same port (0.44 requests per                  alternates between the ports.
      cycle).
R6    At full load the interleave SRAM and the DPID   Minor     Configuration accesses take grant bubbles. A     Bench run ``config_load``
      table are read in every cycle, and the DPID               DPID write reads, merges and writes its row in
      macro has no write mask, so a write of eight              two bubbles in every copy.
      DPID entries finds no cycle.
R7    "Register tree" for the SRAM clock pins can be  Minor     The SRAM clock pins are hung on the ``clk``      Sign-off timing shows every SRAM clocked by
      read as the ``reg_clk`` tree, which clocks                tree after clock tree synthesis.                 ``clk`` (first routed run, not yet run)
      every SRAM at 500 MHz and halves throughput.
R8    A 25 um centre channel puts about 640 wires on  Minor     The channel is planned at 30 um, and the gap at  Global-route congestion maps of the top
      about 910 M4 and M6 tracks (70%), and the DPID            the DPID pin edge is a logic channel.            channel and of the slice's SRAM row (run
      table's 521 pins need about 15 um of escape,                                                               records, placement stage)
      so the SRAM row takes about 104 of the slice's
      111 um.
R9    Each completion stream's two slots stayed busy  Serious   A slot is freed in the cycle its report is       Bench run ``workload`` on seeds 1 to 7 (4.000
      five cycles and the merge took the lowest-                taken, the merge may take a report before its    lookups and 4.000 completions per cycle).
      numbered slot first. Completions ran at 3.77              drop verdict and leaves it out if dropped, and   No top-level run yet fails when a dropped
      per cycle, the outstanding counts reached the             the merge picks round robin over the streams.    report is counted (listed as open)
      limit near cycle 15,000 and the engine fell to            The queues stay two deep.
      3.897 lookups per cycle.
R10   ``host_ready`` was still high in the cycle in   Serious   The port registers take the reset from the pin   Bench run ``core_reset`` (ready and valid
      which the partitions entered a core reset, so             register, one edge ahead of the logic behind     outputs checked on every edge of the reset)
      a request could be accepted into logic under              them, and the register domain from its pin
      reset and lost.                                           register.
====  ==============================================  ========  ===============================================  ==============================================

Faults found later are reviewed in the same way and added to this table.
R9 was found by the testbench's workload run and R10 by its core reset run,
both on the first full build of the RTL.
