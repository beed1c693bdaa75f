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
      no head is for their slice and retire about               slice and merges queued reports of the row that  completions in random order over 16 streams,
      3.63 reports per cycle against 4 issued. The              it reads into one write.                         ``FIGURE lookups_per_cycle`` and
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
      read as the ``reg_clk`` tree, which clocks                tree after clock tree synthesis, each on a leaf  ``clk`` at 1 ns (runs R5 and R7, SIGNOFF
      every SRAM at 500 MHz and halves throughput.              buffer of its own.                               PASS), and the own clock-tree check finds
                                                                                                                 every SRAM pin on a ``clk`` leaf
R8    A 25 um centre channel puts about 640 wires on  Minor     The channel is planned at 30 um, and the gap at  Global-route congestion maps of the top
      about 910 M4 and M6 tracks (70%), and the DPID            the DPID pin edge is a logic channel.            channel and of the slice's SRAM row (run
      table's 521 pins need about 15 um of escape,                                                               records, placement stage)
      so the SRAM row takes about 104 of the slice's
      111 um.
R9    Each completion stream's two slots stayed busy  Serious   A slot is freed in the cycle its report is       Bench run ``workload`` on seeds 1 to 7 (4.000
      five cycles and the merge took the lowest-                taken, the merge may take a report before its    lookups and 4.000 completions per cycle).
      numbered slot first. Completions ran at 3.77              drop verdict and leaves it out if dropped, and   No top-level run yet fails when a dropped
      per cycle, the outstanding counts reached the             the merge picks round robin over the streams.    report is counted (listed as open)
      limit near cycle 15,000 and the engine fell to            Each queue has four entries (R22).
      3.897 lookups per cycle.
R10   ``host_ready`` was still high in the cycle in   Serious   The port registers take the reset from the pin   Bench run ``core_reset`` (ready and valid
      which the partitions entered a core reset, so             register, one edge ahead of the logic behind     outputs checked on every edge of the reset)
      a request could be accepted into logic under              them, and the register domain from its pin
      reset and lost.                                           register.
R11   Batch 1 moves binding X from device A to B.     Serious   BUSY stays high through catch-up. Staging        Bench run ``errors`` (staging, count and
      After the commit the fabric manager writes                accesses and BATCH_COUNT and REBIND_CTRL writes  commit writes during the catch-up of a full
      batch 2 into staging row 0 while catch-up                 are refused with SLVERR in phases 1 to 6, and    batch, then a second batch), model case
      still reads it, so catch-up writes binding Y              BUSY is set before the COMMIT response.          ``test_catch_up_refuses_next_batch``
      and the shadow bank keeps X on A. The commit
      of batch 2 routes X to A again.
R12   An UNBOUND decision counted as issued is never  Serious   A slice sends an issue event only for an OK      Bench run ``outstanding`` (a flood of each
      reported by an egress port, so a later batch              decision. NO_HIT, UNBOUND and ECC decisions are  error status at a limit of two, then a batch
      on that binding never drains, and 240 such                neither counted nor reported.                    on the binding), model case
      errors stop the host port for good.                                                                        ``test_error_decisions_leave_counts_alone``
R13   A full 16-entry queue toward one stalled        Serious   The overshoot is derived from the request path:  Bench run ``outstanding`` (every queue of a
      binding issues after the count has reached                the count exceeds the limit by at most 12, so a  port filled toward one binding at the limit)
      240, so 256 decisions are outstanding, the                binding has at most 252 outstanding with the     and a check in every run that no port passes
      8-bit counts match and the batch commits                  cap of 240.                                      255, model case ``test_outstanding_overshoot``
      early.
R14   A core reset cancels a core-side access whose   Serious   A pending access ends with SLVERR when the core  Bench run ``core_reset`` (read and write cut
      address was already accepted. No done comes               ready flag is low. The flag stays low through    by ``rst_n`` pulses of one and four cycles,
      back, so the AXI master waits for R or B for              the 256-cycle sweep, so ``reg_clk`` always       between ``reg_clk`` edges), model case
      ever, and a reset of one ``clk`` cycle can                samples it. It now falls with the port           ``test_core_reset_cuts_access_in_flight``
      pass between two ``reg_clk`` edges unseen.                registers' reset, because after a one-cycle
                                                                reset they were ready for one cycle with the
                                                                logic behind them in reset.
R15   A register reset cuts a DPID read that waits    Serious   The core side stays busy with the cut access     Bench run ``reg_reset`` (one-cycle register
      in a slice. Read B is accepted at once and is             until its partition answers and discards that    reset with a DPID read in slice 0, then two
      pending when the old done arrives, so B                   done. B waits in the core side and is launched   reads of other registers), model case
      returns the old data and its own done                     after it.                                        ``test_register_reset_abandons_access``
      completes the next access.
R16   At full load a commit flips the banks with one  Serious   A port yields its slot only to a port that is    Rev B bench run ``revb``, phases ``both_bank``
      request of each port of a slice in cycles 4               not blocked. When both are blocked, each         (a commit at full load on bindings of both
      and 5. Both fail the bank bit check, and if a             replays in its own slots as in rev A.            ports) and ``both_held`` (both heads on held
      blocked port yields to any port with a                                                                     bindings). Every request must leave, in order
      request, each yields to the other and the
      slice stops. Two heads on held bindings end
      the same way.
R17   Port 0 waits on held binding 5 while host 1     Serious   The yield flag is set by a held-flag failure     Rev B bench run ``revb``, phases ``release``
      sends every cycle. The commit clears the held             only, not by a bank bit failure, and is cleared  (port 0's head leaves within 96 cycles of the
      flag, but a port that yields until a replay               by the commit.                                   last completion of its one-record batch while
      passes gets no slot again while port 1 is                                                                  port 1 is at full load) and ``bank_no_yield``
      loaded. A bank bit replay on a slice with no                                                               (after a bank bit replay port 0 keeps its
      batch binding would block a port in the same                                                               share)
      way.
R18   Hosts 2 and 5 each send an UNBOUND request in   Serious   The interface specification defines              Rev B bench run ``revb``, phases ``flag_two``
      one cycle. No rule says which host the flag               ``DEC_ERROR[19:16]`` (bits, access, reset),      and ``flag_eight`` (two and eight hosts in one
      captures, nor whether it takes the decision at            sets the flag on the transfer at the pins and    cycle, with and without ``dec_ready``
      the pins, and under ``dec_ready`` backpressure            captures the lowest-numbered host, with rows in  backpressure)
      the two choices differ. The interface                     its table of outcomes.
      specification still calls the field reserved.
R19   The flag holds host 2, and a clearing write     Serious   The host field loads when the flag is clear or   Rev B bench run ``revb``, phase ``flag_clear``
      meets host 5's UNBOUND decision in one cycle.             is being cleared in that cycle. Rev A's rule     (clearing writes while host 5 sends UNBOUND
      The event wins and the host field loads only              that an event beats a clear is stated in the     requests in every cycle)
      while the flag is clear, so host 5's error is             table of outcomes.
      reported as host 2's.
R20   Rev B connects spare flops and gates to logic,  Serious   The ECO writes the list of spares that it used.  Spare check on rev B with the list, and once
      and the spare check still requires their                  The spare check treats those as logic, judges    with a used spare left off it, which must fail
      inputs to be tied and counts them toward share            share and reach on the rest, and fails on an
      and reach.                                                unlisted spare with an untied input.
R21   Host 6 sends an UNBOUND decision with           Serious   Each host's transfer is registered in a spare    Rev B sign-off of the top, setup at SS, TT and
      ``dec_ready`` arriving at its budget. The path            flop beside its ready net, so ``dec_ready``      FF (run R25), and the rev B bench run ``revb``
      to the host field passes the port's hold                  passes one gate to a register. The fields read   (phases ``flag_two``, ``flag_eight``,
      buffer, three event gates, a 100 um wire and              through the registered transfers, and an open    ``flag_clear``), whose outcomes at the pins
      six encoder gates, 0.73 ns at SS against the              register, set when the flag is clear or being    are unchanged
      0.42 ns left of the cycle, so rev B's top                 cleared, says whether they load the host field,
      misses setup by 309 ps (run R24).                         so what a read returns is unchanged.
R22   Each report returns on its decision's egress    Serious   Each stream has four queue entries, and a        Bench run ``workload``, last phase (reports on
      port and the route table spreads the DPIDs                pipeline merges one report of each stream into   egress ports 0 to 7, 4.000 lookups per cycle on
      over egress ports 0 to 7. A stream whose two              the row that it writes. A stream keeps taking    seeds 1 to 4), which fails on the two-entry
      slots hold reports for other slices drops                 reports while some wait for their slice's turn   queues with 3.34 to 3.65
      ``cpl_ready``, and a report for an idle slice             (specification, sections 4.4 and 7.5).
      waits behind them. The engine falls to 3.59 to
      3.68 lookups per cycle.
R23   A read of OUTSTANDING_LIMIT is offered one      Serious   A ``clk`` copy of the core ready flag, which     Bench run ``core_reset``, last phase (reads
      ``clk`` cycle before ``rst_n`` falls. The port            falls on the edge after the pin register takes   and writes offered before a reset of one to
      chooses it at the ``reg_clk`` edge at E0 or               the reset, gates the ready outputs of a          four cycles or with it, both ``reg_clk``
      E0+1, raises ``axil_arready`` for the next                core-side address, and the transaction is        phases), which fails on the ungated ready
      ``reg_clk`` cycle and takes the address at                chosen again once the core is ready              outputs in 24 of its 32 cases
      E0+2 or E0+3, when the core is already in                 (specification, section 5.2).
      reset.
R24   Flat timing across the hierarchy reported       Serious   Every session of ``make LEVEL=pbr_top            ``make LEVEL=pbr_top flat-timing``, and
      setup only at SS and hold only at FF, in the              flat-timing`` runs in the functional and the     ``flat-timing-fault``, which plants 300 ps of
      functional mode alone, so hold across the                 shift mode, and reports and judges setup and     hold uncertainty in the shift mode at SS and
      partitions' edges at SS and every shift path              hold at SS and hold at FF.                       must fail
      rested on the partitions' views.
R25   With one egress stream offered 0.797 reports    Serious   A stream with at most one free entry goes first  Bench run ``steady`` (``make bench-steady``,
      per cycle and seven 0.45 to 0.47, each slice's            in each slice's pick, and each stream has six    ten route tables, seeds 1 to 4), which fails
      round robin gives the busy stream no more                 entries, so that it also holds the reports of a  on four entries and the plain round robin in
      picks than any other. Its four entries fill,              slice that falls behind (specification,          cases 1 to 4 on every seed, with pressed
      its reports pile up in the switch and the                 sections 4.4 and 7.5).                           streams first but four entries in cases 1 and
      outstanding counts fill. The engine then runs                                                              4, and with five entries in cases 7 to 9 (two
      at 3.823 to 3.848 lookups per cycle (run                                                                   to four streams at 0.953)
      ``steady``, case 2, seeds 1 to 4). The
      workload run's window ends before the counts
      fill.
R26   Each stream's reports for one slice sit in      Minor     After a pick, the entries above the picked one   Bench run ``outstanding``, last phase, whose
      entries 0 and 4, and entry 0 is picked. The               go first in the stream's next pick, and entry 0  mirror of the completion path predicts
      entry mask that C1 keeps after the pick holds             follows the last entry (specification, section   ``cpl_ready`` of every stream in every cycle
      the entries below entry 0 instead of those                4.4).                                            from the pick rules and compares it with the
      above it, so entry 0 goes first again once it                                                              pins; it failed on the RTL before the fix
      holds a new report for the slice, and entry 4
      waits. The lowest entry always wins, against
      the round robin over a stream's entries.
R27   A host port's count of decisions without a      Serious   host_stop follows a second count of the port,    Bench run ``drain_backlog``, which holds a
      report falls when a report arrives, but the               which falls only when a completion counter's     drain's reports behind another port's backlog
      binding's completion count rises only when its            write adds the port's reports, so a binding's    of reports for the same slice and fails on the
      slice's pipeline counts it, and a report can              counts never differ by more than 252             count that falls on arrival
      wait in its queue for as long as a pressed                (specification, sections 4.5 and 7.4).
      stream holds a report for the same slice. The
      port issues again while its reports wait, the
      binding's counts pass 255 apart, and a drain
      reads equal counts and commits with 248
      decisions outstanding.
R28   With one stream offered 0.984 reports per       Serious   Each stream takes its reports through a skid     Bench run ``steady``, cases 11 and 12 (``make
      cycle beside one at 0.953 and three at 0.688,             register in front of its six entries, so it      bench-steady``, seeds 1 to 4), which fail with
      the busiest stream carries 0.980 to 0.982 with            holds one more report while it is ready. Seven   six entries alone in case 12 on seeds 1, 2 and
      six entries a stream, and the reports due and             entries did the same but did not fit the         4 and in case 11 on seed 1
      not taken grow by 66 to 188 over 20,000 cycles            controller's outline (specification, sections
      until the outstanding counts fill.                        4.4 and 7.5).
====  ==============================================  ========  ===============================================  ==============================================

Faults found later are reviewed in the same way and added to this table.
R9 was found by the testbench's workload run and R10 by its core reset run,
both on the first full build of the RTL. R11 to R15 were found by a second
review of the plan. The RTL already behaved as the fix column states in
R11, R12, R13 and R15, and the interface specification now states each
rule, with the derivation of R13's overshoot in its section 5.3. The core
reset run with a one-cycle pulse found the fault in the port ready of R14,
and the core ready flag now also takes its reset from the pin register.
R16 to R20 were found by a review of the rev B plan (section 11 of the
Hatchery-PBR specification), which also noted that the flag's reset and
load terms need spare gates beyond the 20 of the grant term, and that the
frozen-layout comparison must keep placement and base layers rather than
logic, since spare flops take over functions under their own names.
R21 was found by the rev B top's sign-off runs, R23 and R24, and changes the
flag's registers without changing its outcomes at the pins. R22, R23 and R25
were found by cases run against the testbench's reference at the pins, and R24 by
reading the flat timing script against the requirements. R26 was found by the
outstanding run's mirror of the completion path, written after the queues
grew to six entries. R27 and R28 were found by cases run against the
testbench's reference at the pins.
