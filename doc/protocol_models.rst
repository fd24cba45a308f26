====================================
replay_egress Replay Protocol Models
====================================

1. Design
=========

The replay protocol of ``window_control`` is checked in two Murphi models with
the rumur model checker. ``model/replay_messages.m`` holds the messages between
the block, the optical line, the far end and the acknowledgement path through
the sibling. ``model/window_pipeline.m`` holds the ``window_control`` pipeline
one core clock edge at a time, with the NAK bitmap, the window pointers, the
scheduler, the replay reads and the writer. Both run at the smallest sizes at
which acknowledgements, NAKs, replays and writes collide on one slot.

Every message and every table entry that carries no information is undefined,
so idle fields do not multiply the states. A verifier fails on any assertion,
invariant, deadlock (a state with no enabled rule) or liveness violation. The
liveness property of both models is that from every reachable state the window
can still drain completely.

The following table gives the sizes of each model.

==========================  ===================  ===================
Size                        replay_messages      window_pipeline
==========================  ===================  ===================
Sequence space              16                   8
Window, slots, NAK bitmap   4                    4
Bank groups                 not held             4 (one slot each)
Flits stored in a run       6                    unbounded
First sequence              14 (wraps at once)   0, rebased each edge
Core resets in a run        up to 2              none
Line depth                  2 flits              not held
Acknowledgement path depth  2 messages           input register
==========================  ===================  ===================

2. Message Model
================

2.1 Block
---------

The block follows the window, timer and scheduler rules and the restart rule
of the specification. The writer stores a flit whenever the window has room.
The scheduler sends, in order of priority, a due restart flit, the oldest flit
with its NAK bit set, the flit at ``replay_ptr`` and the next new flit. The
replay timer is a rule that may fire at any time while flits are in flight,
and while a restart is pending it makes the restart flit due again.

A core reset may happen in any state. It empties the window, declares every
flit in the window lost, sets every pointer to 0 and starts a restart. Flits
already on the line and messages already in the sibling path survive it. The
restart begins with the quiet interval, in which no restart flit is sent.
Every message is ignored while a restart is pending, and a restart_ack ends
the restart only if a restart flit has been sent since the reset. When the
quiet interval ends, the first restart flit becomes due, and the timer repeats
it until a restart_ack is taken. restart_ack carries no restart number.

2.2 Line and Acknowledgement Path
---------------------------------

The line delivers flits in order and may lose or corrupt the flit at its head.
A corrupted flit is dropped by the far end, which then NAKs its expected
sequence. The sibling path delivers messages in order and may lose any of
them. A message sent while the path is full is lost.

At a core reset, every flit on the line and every message in the sibling path
is marked as sent before the reset. The far end marks every answer to a marked
flit in the same way, so the mark follows the round trip of each flit.

2.3 Far End
-----------

The far end model is the one the testbench's far end must follow. Its rules
are listed in the following table.

=====================================  ==========================================================
Event                                  Far end action
=====================================  ==========================================================
Data flit with the expected sequence   Delivered, then any held flits that follow are delivered
Data flit up to 3 ahead                Held or discarded (both are explored)
Data flit behind                       Discarded as a duplicate
After every data flit                  Ack of the last flit delivered in order
Gap below the highest sequence seen    NAK with base = expected and a mask of the missing flits
Restart flit                           Expected = its sequence, held flits dropped, one
                                       restart_ack
=====================================  ==========================================================

2.4 Timing Assumption
---------------------

The quiet interval is one replay timer interval. ``REPLAY_TIMEOUT`` is set to
0x800 by the core reset, so the interval is 2048 core cycles (1.39 us). The
model assumes that this is longer than the round trip of every flit in transit
at the reset. That round trip runs through the framer, the line crossing, the
fiber, the far end and the sibling path back to the ``sib_ack`` input
register. The quiet interval therefore ends, as a rule of the model, only when
no marked flit is on the line and no marked message is in the sibling path.

The window of 256 flits covers about 31 m of fiber (replay_egress
Specification, section 11). The planned 80 m takes about 0.8 us there and
back, which leaves about 0.59 us (870 core cycles) of the quiet interval for
the logic at both ends. The models do not check these latencies.

The quiet interval is 2048 core cycles whatever ``REPLAY_TIMEOUT`` holds, so
a value written after the reset cannot shorten it below the round trip.
Later repeats of the restart flit follow ``REPLAY_TIMEOUT``.

Because the line keeps its order, flits sent before the reset reach the far
end ahead of the new restart flit, and their answers reach the block ahead of
its restart_ack.

2.5 Checks
----------

Each flit carries a ghost identity in storage order. The far end must deliver
identities in rising order, each once, and may skip only identities that a
core reset declared lost. A cumulative ack may free only flits that the far
end has delivered. The writer may store only into a free slot, and the slots
held must be exactly those of the window. A data flit that arrives more than
3 ahead of or more than 4 behind the far end's expected sequence is an error,
which at a sequence space of 16 shows that twice the window is enough.

3. Pipeline Model
=================

3.1 Stages
----------

One rule is one core clock edge. Its inputs are chosen freely in every cycle.
These are the message placed in the input register, whether the ingress
crossing offers a flit, ``tx_ready``, the timer expiry and the loss of the
flit that the read completes. The registers and the edge at which each is
loaded are listed in the following table. The model merges the design's
pin register and message register into its edge 1, so its edge n is edge
n + 1 of the NAK latency table of the specification.

======  ==================================================================
Edge    Register and action
======  ==================================================================
1       ``sib_ack_data`` input register
2       Ack applied to ``oldest``, freed slots' NAK bits cleared, NAK bits
        set for sequences in flight after the ack, timer expiry
3       Scheduler choice into the bank address register, NAK bit of the
        chosen flit cleared, ``sent_limit`` and ``replay_ptr`` advanced
4       Half 0 read from the chosen slot
5       Half 1 read, flit passed to the far end
======  ==================================================================

The scheduler chooses at most one flit every two cycles. A read holds the
flit's bank group at edges 4 and 5, and the writer waits while its group is
read. The writer writes half 0 and then half 1, and ``next_seq`` advances only
when half 1 is written. The writer checks the window against the registered
``oldest``.

The acknowledgement source may ack any flit that the far end has delivered and
may NAK any flit in flight that no earlier ack covers. Stale NAKs and delayed
acks are therefore included. The far end accepts flits in order and drops the
rest.

After every edge all sequences are moved down by ``oldest`` and the slot tables
are rotated to match. The pipeline does not change when a constant is added to
every sequence, so this merges equivalent states only.

3.2 Checks
----------

A replay may be chosen only for a flit that is still held after the acks
applied at the same edge. Both halves of every flit read must belong to the
sequence that was chosen. The writer may write only a free slot, never a bank
group that is read at the same edge, and every held slot must contain its own
flit. NAK bits may be set only for flits in flight, ``replay_ptr`` stays within
``oldest`` and ``sent_limit``, and an ack never covers a flit that the far end
has not delivered.

4. Results
==========

Both models were run with ``make -C model`` with 4 threads on the shared
machine. The results are given in the following table. Most of each run time is
the liveness proof, which runs on one thread after the exploration.

================  ==========  ============  ===========  ==========  ======
Model             States      Rules fired   Exploration  Total time  Result
================  ==========  ============  ===========  ==========  ======
replay_messages   4,733,211   33,436,162    32 s         79 s        pass
window_pipeline   73,041      2,923,511     10 s         60 s        pass
================  ==========  ============  ===========  ==========  ======

The whole run took 2 min 25 s. The message model passes with the quiet
interval and an untagged restart_ack. The pipeline model passes only with the
scheduler change of section 4.3.

4.1 Stale restart_ack Ends a Later Restart
-------------------------------------------

The restart_ack bit does not say which restart flit it answers. Without the
quiet interval, a restart_ack for a restart flit sent before a core reset can
end the restart that follows the reset, while an older data flit with the same
sequence is still on the line. The shortest counterexample of the variant
``replay_no_quiet`` (18 rules, found with one thread) runs as follows.

#. A core reset starts a restart, and flit C is stored at sequence 0. The
   timer sends the restart flit twice (R1 and R2).
#. The far end answers R1. The block ends the restart and sends C, so R2 and C
   are on the line.
#. A second core reset declares C lost, and flit D is stored at sequence 0.
#. The far end answers R2. The block sends its new restart flit R3, which
   follows C on the line.
#. The restart_ack of R2 reaches the block and ends the new restart.
#. The far end delivers C and acks 0. The block sends D as sequence 0.
#. The block takes ack 0 and frees D, which the far end has not received. If
   the line loses D, nothing replays it, and D is lost without being counted
   in ``FLITS_LOST_AT_RESET``.

The stale restart_ack in this run did not exist at the second reset. R2 was
still on the line, and the far end answered it afterwards. A quiet interval
that covers only the messages already in the sibling path is therefore not
enough. The variant ``replay_quiet_ack_path`` holds such an interval and
fails with the same run, because its interval ends while R2 and C are still on
the line. The quiet interval must cover the whole round trip of section 2.4.

The variant ``replay_ack_before_restart`` takes a restart_ack before the first
restart flit of the restart, so the quiet interval no longer ignores it. The
restart_ack of R2 then ends the new restart during the quiet interval, before
R3 is sent, and the run ends as above.

4.2 Restart Number, Not Adopted
-------------------------------

A restart number in every restart flit, returned in restart_ack, also
prevents the stale restart_ack. The block would advance the number at every
core reset and ignore a restart_ack with another number. A message model with
4 restart numbers passes (5,428,057 states, 86 s). The number was not adopted,
because it needs new fields in the restart flit and in the ``sib_ack``
message, and a far end that returns it. The quiet interval needs no change at
the far end or in the message layouts. It costs the timing assumption of
section 2.4 and about 1.4 us more downtime after a core reset.

4.3 Replay Chosen at the Edge That Frees Its Slot
--------------------------------------------------

The scheduler chooses from the registered ``oldest``, bitmap and ``replay_ptr``
at edge 3, while the ack in the decode stage frees slots at the same edge. A
flit acknowledged at that edge is then chosen for a replay, its freed slot is
read and a duplicate leaves on the line. The data stays correct only because
the read priority keeps the writer off the bank group. Two counterexamples of
seven edges each were found.

* Timer path. Flit 0 is sent and delivered. The timer expires at the edge at
  which ack 0 enters the input register. At the next edge the decode stage
  frees slot 0 and the scheduler chooses a timer replay of sequence 0.
* Selective path. A stale NAK of flit 0 sets its bit. Flit 0 is delivered and
  ack 0 enters the input register while ``tx_ready`` is low. At the next edge
  ``tx_ready`` is high, and the scheduler chooses a selective replay of 0 while
  the decode stage frees it.

The scheduler of ``window_control`` chooses from the registered window, as
the variant ``pipeline_no_bypass`` does, and fails these checks. The fix held
in the model makes the scheduler qualify its candidates with the ack being
applied at the same edge. The selective search starts at the ``oldest`` being
written, and the timer candidate moves to it when the ack passes
``replay_ptr``. The compare runs in parallel with the bitmap search and
adds no latency.

An ack can still land while a read already issued is under way. The pipeline
model shows that this is safe, because the writer cannot use the group until
the half 1 read is done.

4.4 Cancel at the Issue Stage, Release 1.2
------------------------------------------

Release 1.2 keeps the scheduler choosing from the registered window and
cancels the replay one edge later instead, at the issue stage, where the
registered ``oldest`` already holds the ack (replay_egress Specification,
section 13). The model holds it as the constant ``ISSUE_CANCEL`` with
``CHOICE_BYPASS`` false, which ``make -C model`` checks as the variant
``pipeline_issue_cancel``: the macro still reads the chosen flit, and a
replay whose flit lies behind ``oldest`` is not issued. The variant passes
with 76,295 states and 2,992,903 rules fired (92 s with two threads), and
the variant ``pipeline_cancel_off``, which issues every choice, fails with
"replay issued for a slot freed at its choice". The new register of the
choice's kind raised the base model to 73,951 states.

5. Decisions for the Specification
==================================

The models had to fix the following points, which the specification takes
over.

#. ``replay_ptr`` advances with every timer replay and every new flit, so it
   equals ``sent_limit`` whenever no go-back is running. Otherwise every new
   flit would be sent twice.
#. NAK bits at one edge follow (bits and not scheduler clear and not ack clear)
   or NAK set. A NAK that arrives at the edge at which the scheduler clears the
   same bit keeps it set, which costs at most one extra replay.
#. ``replay_ptr`` at one edge is advanced by the scheduler first, then moved to
   the new ``oldest`` if the ack passes it, and a timer expiry overrides both
   with the new ``oldest``.
#. The NAK range check uses ``oldest`` after the ack of the same message and
   the registered ``sent_limit``.
#. After a core reset, no restart flit is sent for one timer interval, and
   every message is ignored while a restart is pending. A restart_ack ends the
   restart only after a restart flit has been sent since the reset. While a
   restart is pending, a timer expiry makes the restart flit due again, and an
   accepted restart_ack cancels a restart flit still due.
#. The decode stage takes one message every cycle, so the skid entry behind the
   input register is never filled in operation and the pipeline model holds
   the input register only.
#. The far end rules of section 2.3 are the reference for the testbench's far
   end.

6. Testbench Cases
==================

Each counterexample becomes a testbench case, described below. Case 1 fails
without the quiet interval, and cases 2 and 3 fail with a scheduler that
chooses from the registered window. Case 4 comes from the variant without read
priority.

#. Stale restart_ack. After ``rst_core_n``, lower ``REPLAY_TIMEOUT`` once the
   first restart flit has left, so that a second one follows. The far end
   answers the first, and the block sends data flit C (sequence 0). Hold the
   second restart flit and C on the line, assert ``rst_core_n`` again and
   store a new flit D at sequence 0. Then let the far end take both within
   the quiet interval. Their restart_ack and ack 0 must be ignored
   (``ACKS_IGNORED`` counts both, ``WINDOW_COUNT`` bit 16 stays set,
   ``RESTARTS`` unchanged). The first restart flit must leave 2048 cycles
   after the reset is released, and D must reach the far end.
#. Timer replay against an ack. Send flit 0 and deliver it. Make the timer
   expire in the cycle in which ack 0 is taken on ``sib_ack``, with
   ``tx_ready`` high. No replay of sequence 0 may be issued, and
   ``TX_TIMER_REPLAYS`` must not count one.
#. Selective replay against an ack. NAK flit 0, hold ``tx_ready`` low, take
   ack 0 on ``sib_ack`` and raise ``tx_ready`` in the cycle in which that ack
   reaches the decode stage. No replay of sequence 0 may be issued, and
   ``TX_SELECTIVE_REPLAYS`` must not count one.
#. Ack during a replay read with a full window. Fill the window, start a timer
   replay of the oldest flit, take its ack so that it is applied at the edge
   of the half 0 read, and offer a new flit from the ingress crossing. The
   writer must not write that bank group in the half 1 read cycle, and the
   replayed flit must carry its own data.

7. Scope
========

The models leave out the following, which the testbench covers.

* Native receive, the native ack and NAK, and both native sequence channels.
* Restart and core reset in the pipeline model, which starts with the link
  running. The message model covers them.
* The framer, gearbox and line crossing, whose latency is abstracted by the
  order-keeping line. The cut flit after a reset of the line crossing is a
  line loss.
* The skid entry and ``sib_ack_ready``, ``REPLAY_TIMEOUT`` as a count, and the
  counters.
* NAK masks in the pipeline model, where each message NAKs one sequence.
* Runs longer than 6 flits or 2 resets in the message model.
* The quiet interval as a cycle count and the latencies of the round trip,
  which the message model takes as the assumption of section 2.4. Power-up is
  held only as a core reset with nothing in transit.
* The sizes of the design (sequence space 4096, window 256 or 512, four bank
  groups of 128 slots).

8. Running
==========

``make -C model`` generates each verifier with rumur, compiles it with
``-O2 -mcx16`` and runs it with a limit of 600 s. Logs and verifiers are
placed in ``build/model``. A model that reports an error, runs past the limit
or cannot be built fails the target.

``make -C model negative`` runs variants that must fail with their own
message, so every class of check is seen to fail once. All nine fail as
expected, in 19 s for the set. The variants are listed in the following table.

===============================  ===========================================  ==========================================
Variant                          Change                                       Failure
===============================  ===========================================  ==========================================
replay_no_quiet                  first restart flit without the quiet         ack frees a flit never delivered
                                 interval
replay_quiet_ack_path            quiet interval covers the sibling path       ack frees a flit never delivered
                                 only
replay_ack_before_restart        restart_ack taken before a restart flit      ack frees a flit never delivered
                                 was sent
replay_overfill                  writer stores into a full window             slot reused before the ack passed it
replay_no_timer                  no replay timer                              deadlock
replay_no_acks                   far end sends no acks                        liveness, window never drains
pipeline_no_bypass               scheduler without the same-edge ack check    replay chosen for a freed slot
pipeline_overfill                writer starts with the window full           held slot loses its flit
pipeline_no_read_priority        writer ignores reads of its bank group       bank group read and written at one edge
===============================  ===========================================  ==========================================
