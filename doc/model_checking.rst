==============================
Rebind protocol model checking
==============================

1 Models
========

Two Murphi models check the rebind batch and the pipelines that read and
write its state. Both are run with Rumur. Every rule of both models is one
clock cycle of the whole design, so the latencies of the interface
specification are kept, and the free inputs of a cycle (requests, reports,
the start of the batch) are the parameters of the rule.

``model/rebind_protocol.m`` covers the messages of one batch: stage writes,
hold, the wait, drain polls with retry, the commit and the catch-up writes,
between the controller and two slices. Requests flow through a slice
lookup reduced to cycles 4 to 6 (bank bit, entry and held flag, checks),
decisions raise issue events that reach the counters after a spine delay,
and the switch returns a report for any decision that it holds, in any
order. A rebind operation that a slice does not expect in its state is an
error (a shadow write while bindings are held, a hold before the record is
staged, a hold after the commit).

``model/pipeline.m`` covers one slice and the controller counters cycle by
cycle. The slice has two ports, the grant alternation, request queues kept
until cycle 6, cycles 2 to 6, held flags, squash, rewind and replay, the
bank bit chosen in cycle 4 and checked in cycle 6, and the poll bubble. The
controller has the issue path (slice register, spine, input register), the
issue counter read-modify-write (stage A read, stage B add and write with
forward), two completion streams with queues of six entries, the rank and
check stages against the outstanding count, the merge pipeline (C1 pick, C2
merge and count, then the counter read and the add and write) and the drain
polls through both counters. A report enters the lowest entry that was free
before the edge. ``cpl_ready`` stays high only while two entries will be free
at the next edge, and it rises again once one is free. C1 picks one queued
report for the slice. A stream is pressed when at most one of its entries
was free before the edge, counting the entries that hold reports for other
slices. If a pressed stream holds a report for the slice, the round robin
runs over the pressed streams that hold one, and otherwise over every
stream that holds one. Within the winning stream the entries take turns.
C2 merges the lowest entry of each stream that holds an older report of the
row. Reports for other slices hold entries of both streams for the whole
run, so that a stream runs out of entries.
A read of the row that stage B writes in the same cycle returns a poisoned
value. Any use of it is an error, which covers every value the macro could
return.

2 Properties
============

The checks are listed in the following table.

============  ==========================================================  =====================================
Check         Protocol model                                              Pipeline model
============  ==========================================================  =====================================
Ownership     Every decision uses the entry from before the batch until   Every decision on the batch binding
              the commit and the last record's entry after it. At the     uses the bank in force. No decision on
              commit no decision on a record's binding is outstanding.    a drained binding before the commit.
Data          After catch-up both banks hold the record in force (the     Every counter update starts from the
              last record of the binding, or the old entry).              true count (no loss, no double count).
                                                                          No report for an issued decision is
                                                                          dropped, and none arrives at a full
                                                                          queue.
Order         Decisions of each port leave in request order.              The same, under replay and squash.
Deadlock      From every state the batch can end and every request can    A poll waits at most 10 cycles for a
              be decided (liveness).                                      counter slot. From every state the
                                                                          batch can commit and every port 0
                                                                          request can be decided (liveness).
============  ==========================================================  =====================================

3 Sizes and results
===================

The sizes are the smallest at which requests collide on a binding, on a
counter row and on the rebind bus. They are listed in the following table.

==================  ==================================================================
Model               Size
==================  ==================================================================
Protocol            2 slices of one port, 2 bindings each, 2 records (every placement,
                    same binding twice included), 2 requests a port, rebind path 2
                    cycles, issue path 2 cycles, wait 4 cycles
Pipeline            1 slice, port 0 with 2 requests on the batch binding and one
                    binding of the same counter row, port 1 with unbounded traffic on
                    a third binding, queues of 5, 2 report streams of 6 entries with
                    4 and 5 entries held by reports for other slices, rebind path 3
                    cycles, issue path 3 cycles, decision to report 4 cycles, wait 5
                    cycles, bubble after 2 cycles without an idle slot
Pipeline, liveness  As above with queues of 3, and 3 and 4 entries held for other
                    slices
==================  ==================================================================

``make model`` builds and runs the three configurations and fails on any
error or on a run longer than 300 s. The results of ``make model`` with 4
threads are listed in the following table.

==================  ===========  =============  ========  ========
Run                 States       Rules fired    Time (s)  Result
==================  ===========  =============  ========  ========
Protocol            2,457,276    9,768,188      89        pass
Pipeline            9,640,878    28,830,635     118       pass
Pipeline, liveness  2,547,686    7,039,335      153       pass
==================  ===========  =============  ========  ========

A liveness run with queues of 5 and one entry fewer held for other slices
than in the full-size run, with five entries a stream and 4 threads, did
not end within the 300 s limit, so liveness is checked with queues of 3.
At that depth port 1 cannot fill every grant slot, so the bubble is
checked by the bounded-wait invariant of the full-size run instead. With 4
and 5 entries held for other slices, as in the full-size run, a liveness
run with queues of 3 and 4 threads passed after 4,145,626 states in 237 s,
too close to the limit, so ``make model`` holds one entry fewer of each
stream. The second stream's
single free entry, with a ``cpl_ready`` that is never high in two cycles in
a row, is therefore checked by the invariants of the full-size run only.

At the full sizes a stream that holds a report for the slice has at most one
entry free, so C1 picks as a plain round robin over the streams would. The
pressed streams change a pick only in the liveness run, where a report in
stream 0 leaves two of its entries free and a report in stream 1 leaves one.
The report of stream 1 then goes first, and C2 merges the report of stream 0
in the next cycle. With four entries a stream, both pipeline runs reached as
many states as with the plain round robin. With five entries and one more
entry held in each stream, the free entries of each stream are unchanged,
and the pipeline runs reach the same states and rules as with four, and so
they do with six entries and two more held. The controller also takes each
report through a skid register in front of its six entries (specification,
section 4.4), which the model leaves out, so a report there reaches an entry
one cycle later than in the model.

4 Left out
==========

The models leave out the lookup itself (decoders, interleave and DPID
tables), configuration access and grant bubbles for table writes, the
decision queue and ``dec_ready``, NO_HIT, UNBOUND and ECC decisions, bit
errors, resets, reports for host ports without outstanding decisions (the
drop path), the outstanding limit and ``host_stop``, and counter wrap. Only
one counter row is tracked in the pipeline model. The slice leaves a
bubble slot in the cycle after the request arrives, not within 8 cycles,
and the wait-for-idle time is 2 cycles instead of 16. The pipeline model
counts the merged reports in C2 and reads the counter in the next cycle.
The controller counts them in C3 and C4 (one bit a stream for each byte,
then the pick) and reads the counter in C4, so its report path is one cycle
longer than the model's. The model has 2 report streams instead of 16 and
one merge pipeline instead of four. Its reports for other slices hold their
entries for the whole run, so an entry freed by another slice's pipeline,
and a ``cpl_ready`` that rises on that removal, are not covered. The only
reports for the slice are those of port 0, and they all count into one row,
so C2 never meets a report of another row and at most two entries of a
stream hold reports for the slice. C2 therefore merges a report that C1
passed over in the cycle after any pick. In the controller a report in a
stream with two or more entries free waits for as long as some pressed
stream holds a report for the slice in every cycle, unless a pick or a poll
of its row merges it. The model does not reach that case and puts no bound
on that wait. The protocol model runs one batch, the pipeline model one
batch with a bank flip, so a second batch on the same binding is not
covered.

5 Findings and decisions
========================

**Bank bit (R1).** Without the cycle 6 bank check both models find the
commit landing while a replayed request on a held binding sits in cycle 4.
The request reads the old bank and the cleared held flag in cycle 5 and
leaves with the old entry after the commit. The check is kept as planned.

**Wait between hold and drain.** The first poll must read a counter no
earlier than the counter stage A of the issue event of a request that read
the held flag in the last cycle before the flag was set. In the pipeline
model this is 5 cycles after the hold leaves the controller, and 4 cycles
fails. In the controller the first poll can enter stage A no earlier than
2 x ``SPINE_STAGES`` + 8 cycles after the last hold appears on the rebind
bus (6 are needed when the slice sets the flag at the end of its input
register cycle and reads it in cycle 5), which leaves 4 cycles of margin
for the slice.

**Counter forward.** A read collides with the write of the update one cycle
ahead, so two updates of one row on consecutive cycles need the forward.
The whole 64-bit row is forwarded, because the colliding read is undefined
in every byte, not only the byte that was written. A poll is an update
with zero increments, so it sees updates in flight through the same path.

**Merge pipeline.** C1 picks a report without waiting for the row match of
C2, so it can pick a report that C2 merges in the same cycle. That pick is
left out of the count of the next C2. Without that rule the model counts the
report twice, and the completion count passes the number of requests. A
completion poll takes a C1 slot and merges the reports of its row on the
way.

**Report check.** An issue event reaches the outstanding count at the end
of cycle 9 of its request, and its report can be checked in cycle 13 at
the earliest (decision at the pins in cycle 9, report back in cycle 10, top
port register, queue entry, rank). No report for an issued decision is
dropped in the model.

**Order under replay.** Without the squash of younger requests of the
blocked port, a request behind a held one leaves first. Both models find
it with two requests of one port, the first on the batch binding.

**Drain under load.** With one port issuing in every grant slot, the issue
counter has no idle slot, and without the bubble a poll waits for ever.
With the bubble a poll waits at most 10 cycles in the model (2 cycles of
patience and an 8-cycle round trip). In the design the bound is 16 cycles
plus the round trip (controller register, spine, slice input register, up
to 8 cycles in the slice, cycles 2 to 6, slice issue register, spine and
controller input register).

6 Failure runs
==============

Each check was seen to fail once with a rule broken by the ``FAULT``
constant. ``make -C model faults`` repeats the runs and passes only when
every one gives a counterexample. With 4 threads the states explored before
the counterexample differ from run to run. The pipeline faults are run at the
full sizes, where the pressed streams never change a pick. Fault 6 sets
``cpl_ready`` from one free entry and does not depend on the entry count.
The results of one ``make -C model faults`` run with 4 threads are listed in
the following table.

=====  ==============================  ===================================================  ===========  ========
Model  Broken rule                     Failure                                              States       Time (s)
=====  ==============================  ===================================================  ===========  ========
Prot.  1 no bank-bit check             old entry used after the commit                      2,231,381    17
Prot.  2 no wait before drain          commit with decisions outstanding                    1,911,351    15
Prot.  3 no catch-up                   banks equal and the record in force after catch-up   2,094,463    16
Prot.  4 replay without squash         decision out of request order                        1,484,770    11
Prot.  5 commit keeps held flags       liveness: batch ends and every request is decided    2,361,380    189
Pipe.  1 no bank-bit check             entry of the wrong bank used                         5,457,060    52
Pipe.  2 no counter forward            undefined counter data used                          13,541       0
Pipe.  3 wait of 1 cycle               drained binding has a decision outstanding           4,801        0
Pipe.  4 replay without squash         decision out of request order                        815          0
Pipe.  5 no poll bubble                a poll waits for a counter slot at most the bound    3,675,379    35
Pipe.  6 ready with one entry free     no free entry behind ready                           132,273      1
=====  ==============================  ===================================================  ===========  ========

7 Counterexamples for the testbench
===================================

Each counterexample is written below as a bench scenario. Cycle numbers
are those of the lookup pipeline (cycle 0 is the acceptance at ``host_``).
B is a binding of host port h in a one-record batch unless stated.

1. **Commit against a replayed request.** Hold B with a request on B
   replaying. Time the batch so that the commit reaches the slice while the
   replayed request is in cycle 4, then in cycle 5, then in cycle 6 (three
   runs). The request must be replayed and decided with the record's entry.
   No decision on B after the commit may carry the old DPID.
2. **Request meeting the hold.** Send a request on B so that its cycle 5 is
   the last cycle before the held flag is set in the slice, with no other
   traffic. It is decided with the old entry. Withhold its report for 200
   cycles: REBIND_STATUS must stay in drain, and the commit must follow the
   report.
3. **Banks after catch-up.** Run a batch on B, then a second batch on
   another binding of the same port only. After the second commit,
   decisions on B must still carry the entry of the first batch.
4. **Two records of one binding.** One batch with records (h, B, E1) and
   (h, B, E2). After the commit B must decode to E2, and to E2 again after
   a second batch on another binding.
5. **Order behind a held request.** On port h, send a request on B (held)
   and, in the next cycle, a request on an unheld binding C, with the other
   port of the slice busy. Decisions must leave in request order after the
   commit.
6. **Back-to-back counter updates.** On one slice with the other port idle,
   send OK requests on B, B, B^1, B (binding[7:3] equal) in consecutive
   cycles, return every report in one cycle over several streams, then
   commit a batch on B: it must drain and commit. Repeat with one report
   withheld: it must not commit until that report is returned.
7. **Drain under full load.** Keep both ports of the slice that holds B
   issuing OK decisions on other bindings in every slot, with every report
   of B returned. Every poll must get its slot through ``poll_bubble``
   within 16 cycles plus the round trip, so the drain ends.
8. **Earliest report.** Return each report in the first cycle after its
   decision at ``dec_``. DROPPED must stay zero.
