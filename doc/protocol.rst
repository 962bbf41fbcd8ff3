Protocol models
===============

The L1 to L2 protocol and the pipelines that read a tag row and write it later are
checked with two Murphi models in ``model/protocol/``. ``l2_messages.m`` covers the
messages on the four credited channels, and ``tag_pipelines.m`` covers the tag and
data bank pipelines of one set, cycle by cycle. The rules that the models had to fix
are listed below as rules for the RTL and for the integration, and they are part of
the specification.

Running the models
------------------

You run both models with ``make model``, which generates each verifier with rumur
(Debian package ``rumur``) for 4 threads, compiles it with ``cc -O2 -mcx16`` and
runs it in ``build/model``. The target fails when a verifier reports an error, a
broken invariant or an unreachable liveness goal. It is not part of CI.

Message model
-------------

The model contains one LSU with two MSHRs, one writeback buffer and an
acknowledgement sender, the four channels as ordered queues bounded by their
credits, the credit pulses on their way back, and an inclusive L2 that also serves
another core. The other core is abstract: it can read, take ownership, write and
evict, and the L2 invalidates or downgrades the LSU on its behalf. Two lines exist,
each with a one-bit value that every store toggles. A message that a state does
not expect fails an assertion.

=============================  ==========================================================
Property                       Check
=============================  ==========================================================
Ownership                      An LSU line in E or M and an owned copy of the other core
                               never exist together
Data                           Every valid copy in the LSU or the other core holds the
                               latest value, and the L2 holds it whenever no M copy and no
                               data message of that line exists
Credits                        Every counter stays between 0 and its reset value, and
                               counter, queue and returning pulses add up to the reset value
Order                          Beats arrive in order, messages on ``l2_wb`` never interleave
Deadlock                       From every state all MSHRs, queues and invalidations can
                               drain (rumur liveness)
=============================  ==========================================================

The model covers an invalidation that meets an outstanding miss of the same line,
one that meets an eviction of the same line in the writeback buffer or on
``l2_wb``, a downgrade that meets an M line, and one reset of the LSU in any state.

Pipeline model
--------------

The model contains one tag row with two ways and their reservation flags, the data
of each way, one followed load, the drain of the store queue head, two MSHRs with
their claims, victim reads, refill beats and installs, and one invalidation. Every
cycle it takes as inputs the arrival of an invalidation and of refill beats, the
victim choice, a new load and a newly retired store, and whether other loads use
the tag bank. Each value in a data bank carries its line and version, so the checks
see foreign and old data directly.

=============================  ==========================================================
Property                       Check
=============================  ==========================================================
No old or foreign data         A load reads its own line at its current version, and
                               every valid way holds its line's current data
No lost store (R3)             A drain writes only a way that still holds its line in E
                               or M, and the L2 holds every line that has no dirty copy
No hit on a claimed way (R4)   Loads, drains and invalidations never hit a reserved way,
                               and a reserved way is always invalid
Progress (R7)                  From every state the load, the drain, both refills and the
                               invalidation can all finish (rumur liveness)
=============================  ==========================================================

Rules for the LSU
-----------------

These rules were needed for the models to pass. The RTL must follow them.

#. An ownership request (GetM) for a line held in S first sets that line's own way
   to I and uses it as the claimed way, so a line is never in two ways. No eviction
   message is sent for it, and the L2 treats a GetM from a sharer as an upgrade.
#. Every eviction sends a message: a dirty eviction (kind 0) from M, a clean
   eviction (kind 1) from S or E.
#. ``l2_wb`` carries one message at a time, in the order in which the messages were
   created. An invalidation is taken from ``l2_inv`` only while no eviction has an
   unsent beat, and it reads its row only with the writeback buffer empty. The
   writeback buffer does not start while an acknowledgement waits.
#. A message sends its first beat only when the ``l2_wb`` credit counter is back at
   its reset value (8), so the L2 has applied the message before it. The writeback
   buffer is released after its last beat and may take the next message while the
   credits return. A miss to a line in the buffer, or to the line of the last
   message sent while credits are out, waits until the counter is back at 8, so the
   L2 has applied the eviction before the request.
#. An invalidation acts on the tag row as it stands and never waits for an MSHR. A
   line that is not in the row, including one in the writeback buffer or with an
   outstanding miss, is answered with kind 3.
#. Acknowledgements: invalidate of M answers kind 2 and leaves I, of E or S kind 3
   and I. Downgrade of M answers kind 2 and leaves S, of E kind 3 and S, of S or of
   an absent line kind 3.
#. The ``l2_fill`` credit of every beat except the last is returned when the beat is
   in the refill buffer. The credit of the last beat is returned only after the
   install's row write.
#. One row read-modify-write is in flight per tag bank. Install, claim,
   invalidation and drain each hold the row from their row read to their row write,
   and no other read-modify-write reads the row in between.
#. A drain's tag read starts its hold, which lasts through its data write and, for
   E to M, its row write.
#. A claim reads the row and writes it in the next cycle, setting the way to I and
   reserved. It never takes a reserved way, nor the way of a line whose install
   woke a load or drain that has not yet made its tag compare.
#. An invalidation compares in the cycle after its row read. For S or E it writes
   the row in that cycle. For M it reads every granule first and writes the row
   after the last read, holding the row throughout.
#. A load retries when the row is written in its LS4 cycle.
#. A dirty victim is read completely before beat 0 is written, and the install
   reads the row after the last beat is written. ``mshr_done`` follows the install's
   row write by one cycle.
#. Tag bank order in a cycle: a row write in flight, a load that has lost its tag
   read or retried 3 times since it issued (a miss does not count), install, claim, a drain that has waited 16 cycles, an
   invalidation, other loads, and a drain in a free cycle.
#. Data bank order in a cycle: refill beat, victim read, invalidation read, held
   drain, loads.
#. An invalidation waits before its row read while the load or drain woken by the
   install of that line has not made its tag compare.

Rules for the integration
-------------------------

The L2 and the integration must guarantee the following.

#. The L2 never sends an invalidation or downgrade of a line to this LSU while a
   fill of that line to it is unfinished, which is until the L2 has received the
   credit of the fill's last beat. Together with rule 7 above this means the line
   is installed before the invalidation arrives.
#. The L2 takes a request for a line only when no invalidation of that line to
   this LSU waits for its acknowledgement.
#. The L2 returns an ``l2_wb`` credit only after it has applied the beat. A
   writeback of a line that arrives while the L2 waits for that line's
   acknowledgement is applied, and the acknowledgement that follows has no data.
#. The L2 resets its end of all four channels with ``rst_n``. Its ``l2_fill`` and
   ``l2_inv`` counters return to 8 and 2, messages and credit pulses in flight are
   dropped, its record of this LSU's lines is cleared, and an invalidation that
   waits for this LSU completes as acknowledged without data. Its storage need not
   be reset. Data that only the LSU held in M is lost in a reset.

Results
-------

Both models pass with the rules above, on 4 threads.

===================  ==========  ===========  ==========================================
Model                States      Time         Size
===================  ==========  ===========  ==========================================
``l2_messages``      4,853,508   142 s        2 lines, 2 MSHRs, 2 beats, credits 1, 2,
                                              2 and 1 (request, fill, writeback,
                                              invalidation), one reset
``tag_pipelines``    2,961,502   141 s        1 set, 2 ways, 2 lines, 1 granule,
                                              2 MSHRs, drain boost after 2 cycles
===================  ==========  ===========  ==========================================

The pipeline model's count includes one intermediate state per cycle, in which the
fabric and L2 inputs have been chosen but the core inputs have not.

The following counterexamples were found while the models were written. Each led
to a rule above and becomes a testbench test.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Counterexample
     - Fix
     - Testbench test
   * - A downgrade of an M line queues an acknowledgement with data, the LSU then
       evicts the line (now S), and the clean eviction leaves first. The L2 sees an
       acknowledgement with data for a line it no longer records.
     - LSU rule 3
     - ``l2_downgrade_then_evict_order``
   * - A stream of invalidations, each taking the tag bank for its read, together
       with a claim and an install, keeps the drain head from its tag read.
     - Old drain ahead of invalidations (rule 14)
     - ``drain_under_invalidation_stream``
   * - A replayed load loses the tag bank every cycle to a chain of invalidation
       reads, old drains, claims and installs.
     - Old load ahead of new read-modify-writes (rule 14)
     - ``replay_under_row_rmw_stream``

Each model was also run once with a deliberate error, which is not in the
repository.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Seeded error
     - Failure
     - Testbench test
   * - An acknowledgement may leave while the writeback buffer still has unsent
       beats.
     - The other core reads a stale value after a downgrade acknowledged ahead of
       the dirty eviction (17,481 states).
     - ``l2_downgrade_meets_eviction``
   * - The L2 may invalidate a line whose fill is unfinished (integration rule 1
       removed).
     - The LSU answers a downgrade before its fill installs, then installs E while
       the other core holds S (22,852 states).
     - ``l2_inv_after_fill_credit``
   * - A reset of the LSU alone, with the L2 end untouched (integration rule 4
       removed).
     - After the tag clear the request counter is full while a request from before
       the reset still sits in the L2 queue (85 states).
     - ``l2_reset_mid_traffic``
   * - The drain releases its row after the tag check (LSU rule 9 removed).
     - An invalidation writes the line back and sets it to I, and the drain then
       writes into the invalid way (45,804 states).
     - ``drain_hold_vs_invalidation``
   * - A request may leave for the line of the last message sent while its
       ``l2_wb`` credits are out (LSU rule 4 cut to the buffer).
     - The L2 takes a GetS from an LSU that it still records as holding the line,
       because the eviction waits in its queue (19,008 states).
     - ``test=miss_refill``

A run without LSU rule 16 also passes, because the liveness check accepts a state
from which a completion can be reached, and the repeated invalidation of a freshly
installed line is only one of the possible futures. The rule stays, because an L2
that invalidates every install at once would otherwise keep a load or drain missing
indefinitely.

Left out
--------

The message model has two MSHRs instead of four, two beats per fill and data
writeback instead of four, credits of 1 to 2 instead of 2 to 8, and one reset per
run. A request credit of 2 gave 8.4 million states and 4.5 minutes, too close to
the time limit. The other core is a single abstract agent, and the L2 applies each
message in the cycle it takes it. The message model takes an invalidation only
while no message, acknowledgements included, has an unsent beat.

The pipeline model has one granule per line, so a refill is one beat and a victim
read one read. A version with two granules passed 19 million states without
finishing in 5 minutes. It follows one load, which always replays into pipe 0, and
models other loads only as a tag bank user that can delay an unboosted drain.
LS0 to LS2 and LS5 and LS6 are left out, so a replay enters LS3 in the next cycle.
Downgrades, the writeback buffer's capacity, the granule tags, the line searches of
invalidations and claims into the load queue (R1, R5), and writes by the other core
are also left out. The drain boost is 2 cycles instead of 16.

Progress is checked as rumur liveness, which requires that a completion is
reachable from every state. It finds deadlocks and livelocks that no schedule
escapes, but not starvation under a hostile schedule. Starvation counters found
the second and third counterexamples above, but with them the state space grew
past 120 million states, so the bounds of rules 14 and 16 are left to the
testbench tests.
