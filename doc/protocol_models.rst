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
Restart numbers             4                    not held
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
and while a restart is pending it makes the restart flit due again. A core
reset may happen in any state. It empties the window, declares every flit in
the window lost, sets every pointer to 0 and starts a restart. Flits already on
the line and messages already in the sibling path survive it.

2.2 Line and Acknowledgement Path
---------------------------------

The line delivers flits in order and may lose or corrupt the flit at its head.
A corrupted flit is dropped by the far end, which then NAKs its expected
sequence. The sibling path delivers messages in order and may lose any of
them. A message sent while the path is full is lost.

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
Restart flit                           Expected = its sequence, held flits dropped, restart_ack
                                       with the restart number of that flit
=====================================  ==========================================================

2.4 Checks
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
loaded are listed in the following table (edge numbers follow the NAK latency
table).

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
replay_messages   5,428,057   38,328,211    37 s         90 s        pass
window_pipeline   73,041      2,923,511     13 s         62 s        pass
================  ==========  ============  ===========  ==========  ======

Both pass only with the two changes below, which the models found.

4.1 Stale restart_ack Ends a Later Restart
-------------------------------------------

Without a restart number, restart_ack does not say which restart flit it
answers. A restart_ack for a restart flit sent before a core reset can end the
restart that follows the reset, while an older data flit with the same
sequence is still on the line. The message model's counterexample runs as
follows.

#. A core reset starts a restart. The timer resends the restart flit, so two
   restart flits (R1 and R2) are on the line.
#. The far end answers R1. The block ends the restart, stores flit C at
   sequence 0 and sends it.
#. The far end answers R2, and that restart_ack waits in the sibling path.
#. A second core reset declares C lost. The writer stores flit D at sequence 0.
#. The restart_ack of R2 reaches the block, which ends the new restart before
   its own restart flit was sent (losing that restart flit on the line has the
   same effect).
#. The block sends D as sequence 0. The far end delivers C, which was still on
   the line, and acks 0.
#. The block takes ack 0 and frees D, which the far end never received. The far
   end later drops D as a duplicate. D is lost without being counted in
   ``FLITS_LOST_AT_RESET``.

The fix held in the model is a restart number in every restart flit, returned
in restart_ack. The block advances the number at every core reset and ignores
a restart_ack whose number is not its own. The number must not be cleared by
the core reset, and it must not repeat while a message of an earlier restart
can still be on the line or in the sibling path. The model gives each of its
two resets its own number. The field widths and positions are set in the
specification.

4.2 Replay Chosen at the Edge That Frees Its Slot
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

The fix held in the model makes the scheduler qualify its candidates with the
ack being applied at the same edge. The selective search starts at the
``oldest`` being written, and the timer candidate moves to it when the ack
passes ``replay_ptr``. The compare runs in parallel with the bitmap search and
adds no latency.

An ack can still land while a read already issued is under way. The pipeline
model shows that this is safe, because the writer cannot use the group until
the half 1 read is done.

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
#. While a restart is pending, a timer expiry makes the restart flit due
   again, and an accepted restart_ack cancels a restart flit still due.
#. The decode stage takes one message every cycle, so the skid entry behind the
   input register is never filled in operation and the pipeline model holds
   the input register only.
#. The far end rules of section 2.3 are the reference for the testbench's far
   end.

6. Testbench Cases
==================

Each counterexample becomes a testbench case, described below. Cases 1 to 3
fail without the fixes of section 4. Case 4 comes from the variant without read
priority.

#. Stale restart_ack. Set ``REPLAY_TIMEOUT`` short so that the restart flit is
   sent twice after ``rst_core_n``. The far end answers both, and the second
   restart_ack is held in the sibling path. Send one data flit (sequence 0),
   assert ``rst_core_n`` again, store a new flit at sequence 0, and release
   the held restart_ack before the new restart flit reaches the far end. The
   block must stay in restart (``WINDOW_COUNT`` bit 16 set, ``RESTARTS``
   unchanged, ``ACKS_IGNORED`` counts the message), and the new flit must
   reach the far end.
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
* Runs longer than 6 flits or 2 resets in the message model, and restart
  numbers that repeat. The model does not give the smallest safe width of the
  restart number.
* The sizes of the design (sequence space 4096, window 256 or 512, four bank
  groups of 128 slots).

8. Running
==========

``make -C model`` generates each verifier with rumur, compiles it with
``-O2 -mcx16`` and runs it with a limit of 600 s. Logs and verifiers are
placed in ``build/model``. A model that reports an error, runs past the limit
or cannot be built fails the target.

``make -C model negative`` runs variants that must fail with their own
message, so every class of check is seen to fail once. All seven fail as
expected, in 14 s for the set. The variants are listed in the following table.

===============================  ===========================================  ==========================================
Variant                          Change                                       Failure
===============================  ===========================================  ==========================================
replay_untagged                  restart flits without a number               ack frees a flit never delivered
replay_overfill                  writer stores into a full window             slot reused before the ack passed it
replay_no_timer                  no replay timer                              deadlock
replay_no_acks                   far end sends no acks                        liveness, window never drains
pipeline_no_bypass               scheduler without the same-edge ack check    replay chosen for a freed slot
pipeline_overfill                writer starts with the window full           held slot loses its flit
pipeline_no_read_priority        writer ignores reads of its bank group       bank group read and written at one edge
===============================  ===========================================  ==========================================
