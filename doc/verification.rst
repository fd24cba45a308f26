==========================
replay_egress verification
==========================

1. Testbench
============

The top-level testbench ``replay_egress_tb`` drives the design at its four functional
clocks (clk_core 677.9 ps, clk_nrx 1000 ps, clk_ltx 888.8 ps, clk_ring 10 ns) and checks
it at its ports and registers only. The test clock stays low and ``test_mode`` is 0 in
every run but ``test_mode`` (section 4). In cycles with ``nrx_valid`` low the native end
keeps changing ``nrx_flit_start`` and ``nrx_data``, which must be ignored. The
core period is taken from the ``+period_ns`` argument when it is given. Inputs change
100 ps after the clock edge and outputs are sampled at the edge, so no result depends on
the order of events inside an edge. Every core and ring reset is held for at least 35 ns,
above the minimum of 30 ns in replay_egress Integration Notes, section 2.1.

The bench is built from four agents around one reference model.

* A native end sends half-flits at full rate or at a set share of cycles, keeps its own
  retry buffer, frees it on native acks, replays from the named sequence plus one on a
  native NAK, and replays everything unacknowledged when its own timer expires. It can
  insert NOP flits, flits with correctable or uncorrectable FEC errors, CRC failures, a
  half without a flit start, a gap and a duplicate.
* A far end parses ``ltx_data`` into blocks and extended flits by the alignment rule,
  checks the RS parity, the header and its CRC-8, delivers flits in order, answers with
  cumulative acks and selective NAKs after 60 ns, and answers every restart flit with
  ``restart_ack``. It can lose a set share of first transmissions, lose chosen flits, hold
  its answers, and delay its restart answer.
* The sibling ports carry the far end's messages to ``sib_ack_data`` in order, and take
  native messages from ``sib_native_data`` with ``sib_native_ready`` held high, toggled
  every cycle, or held low for 40 to 400 cycles at a time.
* A ring master sends frames on ``ring_in_*`` and matches each frame on ``ring_out_*``.

Every flit that the native end sends carries its 64-bit global index in bytes 0 to 7,
and the rest of its content follows from that index and the seed. Every extended flit on
the line therefore names the native flit that it must carry, and the bench compares all
256 bytes.

2. Reference model
==================

The model is written in SystemVerilog from the specification alone and has no part in
common with the RTL. It has the following parts.

* Codes: GF(2^8) with polynomial 0x11D, CRC-64 (ECMA-182, checked against the published
  value 0x6C40DF5F0B497347), the three-interleave FEC encoder and single-symbol decoder,
  the RS(136,130) encoder and syndrome check, and CRC-8 (checked against 0xF4). A self
  test at time zero fails the run when any of them is wrong.
* Native receive: the verdict rules (loading, uncorrectable, CRC failure, NOP, commit,
  crossing full, duplicate, gap), the counters and the drop events. The bench runs it on
  every flit it sends and predicts each native NAK and the native counters.
* Window: acknowledgement processing with the restart rule, the cumulative ack, the NAK
  bitmap, the replay timer and the scheduler order. The bench runs it on every message
  taken at ``sib_ack_*`` and predicts ``NAKS_ACCEPTED`` and ``ACKS_IGNORED``.
* Gearbox and line: packing of 17-block flits into 8-block beats with the padding rule,
  and the far end's parser with the alignment rule.

3. Checks in every run
======================

The checks below run throughout every run. A run passes when none of them fails and the
run drains, that is every native flit sent has been acknowledged, delivered and the
window is empty.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Delivery
     - Every native flit is delivered to the far end exactly once and in order, with all
       256 bytes equal to the flit as sent before any error was added.
   * - Native acknowledgement
     - An ack advances, a NAK never falls behind the last ack, neither names a flit that
       was never sent, and every acknowledged flit is delivered. Reserved bits are zero.
   * - New flits
     - A new flit has the next extended sequence, carries the next native flit, and lies
       within ``WINDOW_FLITS`` of the oldest unacknowledged flit.
   * - Replays
     - A replay carries the same native flit as its first transmission, lies between the
       oldest unacknowledged flit and the next new flit, and follows a NAK of that
       sequence or a possible timer expiry. A NAK taken less than the line latency before
       the ack that freed the flit still allows one replay, because its read may already
       have started.
   * - Restart
     - Restart flits carry no payload and name the next sequence to send, are resent no
       sooner than the replay timeout (section 3.2), and stop after the restart is
       acknowledged. No data flit goes out before ``restart_ack`` is taken, and a
       ``restart_ack`` counts only once a restart flit has been sent since the reset. The
       first restart flit after power-up and after every core reset leaves as section 3.1
       gives.
   * - Line format
     - RS parity and header CRC-8 of every flit are correct, an idle block where a header
       is expected is followed by idle blocks to the end of the beat, and ``ltx_data`` is
       zero while ``ltx_valid`` is low.
   * - Line cut
     - After a reset of the line crossing at most one damaged flit is seen, its tail is
       idle, and the next header starts at block 0 after at least 24 idle blocks.
   * - Resets
     - ``sib_ack_ready`` and ``sib_native_valid`` are low at every edge while
       ``rst_core_n`` is asserted, ``ring_out_*`` are low while ``rst_ring_n`` is
       asserted, and ``ltx_valid`` is low while ``rst_ltx_n`` is asserted.
   * - Unknown values
     - No output is unknown after its domain's reset. This check acts in the four-state
       simulator only.
   * - Ring
     - Every frame comes back seven sampling edges later (six ring cycles of delay) with
       its length, destination, address and carried command bits unchanged. A served
       frame has done set and a write frame keeps its data.
   * - Watchdog
     - A run that has not finished after 40 us (workload, registers) or 60 us of
       simulated time fails.

3.1 First restart flit
----------------------

After power-up and after every core reset the block waits a quiet interval of exactly 2048
core cycles, whatever ``REPLAY_TIMEOUT`` holds or is written during it, and then sends the
restart flit as soon as the line has room. The bench measures from the rise of
``rst_core_n`` to the line cycle that carries the header beat of the first restart flit.
That beat must not leave before the quiet interval has passed, and must leave within the
bound derived in the following table.

=================================================================== =========== ==========
Step after the rise of ``rst_core_n``                               Core cycles Line cycles
=================================================================== =========== ==========
core registers leave reset at the third or fourth edge              4
quiet interval                                                      2048
count convention of the interval and issue slot of the scheduler    3
scheduler choice to the line crossing write of the header beat      5
write pointer into clk_ltx through sync_cell, with the phase                    3
read, line_transmit output register and sampling by the bench                   3
bound after the interval                                            12          6
=================================================================== =========== ==========

At the functional clocks the bound is 1388.3 + 8.1 + 5.3 = 1401.8 ns after the release.

3.2 Repeated restart flit
-------------------------

A restart flit that is not answered is sent again every ``REPLAY_TIMEOUT`` core cycles,
or 2048 cycles when it is 0. Every run requires the repeat to leave no sooner than that
interval less 30 ns. Where a run holds the restart answer on purpose, the header beat of
the second restart flit is also timed from that of the first. Both pass the same pipeline,
so the bound of section 3.1 applies after the interval, and the crossing phase of 6 line
cycles is allowed on the early side as well. An interval of 800 cycles must then give
537.0 to 555.8 ns, and one of 2048 cycles 1383.0 to 1401.8 ns.

4. Runs
=======

Each run is chosen with ``+test=NAME``, and ``+seed=N`` changes the random choices
(default 1). The table below lists the runs, what each adds to the checks above and which
design review finding or reset case it covers.

.. list-table::
   :header-rows: 1

   * - Run
     - Content and checks
     - Covers
   * - ``workload``
     - Native flits at full rate for 12 us. The far end loses 5.88% of first
       transmissions (29.4 M of 500 M flits a second), so replays take 5.55% of the line
       and the line is just saturated. The extended sequence wraps past 4096 and the
       native sequence past 1024. Counters are checked against the line after draining.
     - R7, R11, sequence wrap
   * - ``native_errors``
     - Single-symbol errors in one, two and three interleaves (one of them in the FEC
       bytes), uncorrectable flits, CRC failures, NOPs, a missing flit start, a gap and a
       duplicate, then the same at 70% rate with NOP fill, and two CRC failures back to
       back. Each native NAK must name at least the flit before the drop, and every nrx
       counter and ``NATIVE_NAKS_SENT`` must match the model.
     - R1
   * - ``selective_naks``
     - With the far end holding its answers: a single NAK, a NAK with a mask, NAKs
       beyond the window and across its end, a stale ack and NAK, an ack beyond the
       window, ``restart_ack`` with no restart pending, an ack and NAK in one message, and
       a duplicate NAK while a 33-flit burst is being replayed. The number of replays and
       both counters are checked after each step. Then one flit at a time is NAKed and
       acknowledged in separate messages, with the ack taken one cycle before the NAK and
       one, two and three cycles after it. A NAK after the ack gives no replay. An ack two
       or more cycles after the NAK lands after the replay was chosen, so the flit goes
       out once more in full. An ack one cycle after the NAK lands at the edge of the
       choice, and the flit may go out once more. Each such replay must be discarded by
       the far end as a duplicate and counted in ``TX_SELECTIVE_REPLAYS``.
     - NAK rules, model case 3
   * - ``timer_replay``
     - Replay timeout 400 cycles, acks held while selective replays are pending, so the
       timer expires during them. Then timeout 0 with acks held past 2048 cycles, which
       must give no expiry. Then timeout 200 with two flits in flight, the ack of the
       first clearing the timer at a known cycle and the ack of the second taken on eight
       consecutive cycles around the expiry, one per attempt. The attempts must span the
       expiry, no replay may come without an expiry, a replay chosen two or more cycles
       before its ack lands must go out, and every replay must be counted in
       ``TX_TIMER_REPLAYS`` and discarded by the far end as a duplicate.
     - timer rules, model case 2
   * - ``window_full``
     - Acks held while the native end sends at full rate. ``WINDOW_COUNT`` must read
       ``WINDOW_FLITS``, the line must carry exactly that many flits, the native side must
       drop, and after the acks resume nothing is lost or duplicated. Then the window is
       held full with timeout 900, and the ack of the oldest flit is taken on eight
       consecutive cycles around its timer replay, so that in one attempt it lands at the
       half 0 read while the writer has the next flit for the same bank group. The
       attempts must span the expiry, and every replayed and new flit must carry its own
       data.
     - R1, model case 4
   * - ``reset_core``
     - Four core resets in mid-traffic, each held for 35 ns: asserted between edges while
       an ack is being offered, with an ack offered in the first cycle after release; with
       a late restart answer so that the restart flit is resent 2048 cycles after the
       first (section 3.2) and old acks arrive during the restart; with the window and the
       ingress crossing full; and just before a clock edge of clk_nrx and of clk_ltx. The
       NAK after each reset must not fall behind the last native ack and must name no flit
       beyond those held at the reset (``FLITS_LOST_AT_RESET``), which must read
       ``WINDOW_FLITS`` when the window was full. ``RESTARTS`` and ``ACKS_IGNORED`` are
       checked. Then two more core resets for
       the stale ``restart_ack``. After the first, a timeout of 400 sends the restart
       flit again before the first answer, that answer ends the restart and one data flit
       follows. The far end holds the second restart flit and the data flit on the line
       while the second reset is made and one new flit is stored, and takes them 300 ns
       after the release. Their ``restart_ack`` and ack must be ignored, so
       ``WINDOW_COUNT`` reads the restart pending with one flit, ``RESTARTS`` reads 0 and
       ``ACKS_IGNORED`` 1 (a message with ``restart_ack`` alone is not counted). The
       restart then ends on the answer to its own restart flit, ``FLITS_LOST_AT_RESET``
       reads 1, and the new flit reaches the far end.
     - R3, R5, S2b, cases 1, 2, 3, 5, model case 1
   * - ``reset_nrx``
     - Four nrx resets under replay traffic, two of them after the design has taken the
       first half of a flit and two just before a clk_core or clk_ltx edge, each with a
       flit start in the first cycle after release. Native traffic must resume from the
       last confirmed flit with nothing lost or duplicated.
     - R2, cases 3, 4
   * - ``reset_ltx``
     - Four line resets, two in mid-flit and two just before a clk_core or clk_nrx edge.
       The far end must realign, and the cut flits must come back by NAK or timer.
     - case 5, case 3
   * - ``reset_ring``
     - A ring reset with a frame in flight just before a clk_core edge, a write frame in
       the first ring cycle after release (served whole and written, or not served and
       not written), then a core reset while the ring works: accesses must return done
       and error, with read data 0. ``REPLAY_TIMEOUT`` is written to 800 within 200 ns of
       that release. The first restart flit must still leave after the quiet interval of
       2048 cycles (section 3.1), and with the restart answer held for 700 ns it must be
       sent again 800 cycles after the first (section 3.2).
     - case 3, ring reset
   * - ``sibling_ready``
     - ``sib_native_ready`` toggled every cycle, then held low for long stretches, with
       CRC failures, gaps and uncorrectable flits and random gaps in ``sib_ack_valid``.
       Each drop must give exactly one NAK.
     - R6
   * - ``registers``
     - Reset values with the restart still pending, writes to every address of 0x00 to
       0x17 and 0xFF (only ``SCRATCH`` and ``REPLAY_TIMEOUT`` change), write and read
       patterns, frames for another node, frames already done, short frames, frames at
       the minimum gap, then traffic and all counters.
     - register map
   * - ``test_mode``
     - ``test_mode`` high and tclk at 5 ns on every domain, the functional clocks stopped
       high, every reset driven directly. ``sib_ack_ready`` must rise at the first tclk edge
       after release, since the reset synchronizers are bypassed. ``REPLAY_TIMEOUT`` is
       written and the repeat of the restart flit is timed from it, and 310 native flits
       pass through all four domains on tclk. A ring read must end in error with data 0,
       because its round trip takes 7 tclk cycles and the command byte leaves after 5.
       Scan shift is not part of the run, since the chains are inserted in the layout.
     - test clock muxes, reset bypass

Three runs carry phases aimed at counters and rare paths. ``registers`` sends a short frame
right after a served read, which must pass unchanged. ``native_errors`` sends 70 more
duplicates and checks ``NRX_DUPLICATES`` after them. ``selective_naks`` drives
``NAKS_ACCEPTED`` to exactly 65,601, so that the carry into its upper half is checked.

``FLITS_LOST_AT_RESET`` is undefined until the first core reset, so the register run
reads it only in the reset runs.

The counterexamples of replay_egress Replay Protocol Models, section 6, are phases of
these runs. Where that document and replay_egress Interface differ, the bench follows the
Interface. ``ACKS_IGNORED`` counts only the ack of the stale pair, and a flit acknowledged
at the edge at which its replay is chosen may go out once more, as a flit whose read has
started does (Interface, section 9).

4.1 Release 1.2
---------------

Release 1.2's bench is this bench with the patch of its sources
(replay_egress Specification, section 13.3), and it keeps every check
above. It adds one check to every run and changes the expectation of the
race in which an ack lands at the edge of the replay choice, which
releases 1.0 and 1.1 may send once more and release 1.2 cancels
(replay_egress Interface, section 9).

Every replay that leaves the line after the bench's ack of its flit was
taken at core edge N is checked against the bound of section 13.1: its
header may leave ltx_data at most 6 clk_ltx cycles after core edge N + 6,
plus one cycle for each beat ahead of it. The crossing cannot be seen, so
the run of valid beats just before the header, at most 64, stands in for
the beats ahead. That run holds every beat read between the header's
write and its exit, so the check never fails a correct design, but it is
loose whenever the line is busy.

``selective_naks`` takes the ack at -1, 0, 1, 2, 3 and 4 cycles from the
NAK, at 0 in the NAK's own message. At 1 the ack moves oldest at the edge
of the choice, so the flit must not reach the line, must not be counted
in ``TX_SELECTIVE_REPLAYS`` and must not reach the far end. At -1 and 0
no replay may come, and at 2 to 4 exactly one. In the timer sweep of
``timer_replay`` and the replay read race of ``window_full``, the first
two attempts with an expiry must show no replay of the freed flit, and
every later one must show one. The second attempt rests on the rule that
an expiry at the edge at which the ack moves oldest still counts and
starts the go-back from the new oldest (replay_egress Interface, section
4.3).

Run against release 1.0's RTL, release 1.2's bench fails
``selective_naks`` (one replay, counted, one duplicate at the far end at
delay 1), ``timer_replay`` (the freed flit replayed at offset 0) and
``window_full`` (the same at offset -1, and once the per-flit check: the
header left 7 line cycles after its bound with no beat ahead). The
per-flit check fired only there, because release 1.0's copy enters the
crossing one core cycle late, and the check sees that only when a line
edge falls in that cycle and the crossing is nearly empty. The directed
cases are the ones that reliably catch release 1.0. On release 1.2 the
worst replay left exactly 6 line cycles after its bound with no beat
ahead, so the check stands at its limit. All 12 runs pass on release 1.2
in 11.8 s, against 11.1 s for release 1.0's bench.

4.2 Release 1.3
---------------

Release 1.3's bench is release 1.2's with the patch of release 1.3's
sources on top (replay_egress Specification, section 14.1), and it keeps
every check of release 1.2. The bench names the release it tests in one
place, with a table of the BLOCK_ID of each release (0x5245_0001 for
1.0, 1.1 and 1.2, 0x5245_0002 for 1.3), and every run reads BLOCK_ID over
the ring and compares it with that table. The test-mode run does so at
its end, after it has returned to the functional clocks.

Two runs add resets of two domains in mid-traffic, each with eight pairs
of assertions at different offsets and orders (together, one inside the
other, one released before the other, and released together), and an
access in the first cycle after each release. ``reset_core_ltx`` pairs
the core reset with the line transmit reset while flits are on the line,
and ``reset_nrx_core`` the native receive reset with the core reset while
native flits arrive. Each pair is checked against the interface's reset
rules (section 8): the restart after the core reset, the line's
realignment, the native NAK of the last confirmed sequence, the counters
and status registers after the resets, and no transfer accepted while in
reset. The interface gives no figure for the line crossing's handshake
when the line is released well after the core, so the bench allows 40
core and 40 line cycles for the first restart flit after such a release.
A design file takes twelve runs, so these two stand in the sign-off
configuration as a second bench of the same top and files, which the
coverage and mutant checks run too. Both pass on release 1.3's RTL, and
on release 1.2's they fail at the BLOCK_ID read alone, so no reset fix
joined the change.

Run against release 1.2's RTL (run E17), release 1.3's bench fails every
run on BLOCK_ID, for example ``registers``: "BLOCK_ID reads 0x52450001
with the restart pending, release 1.3 reads 0x52450002". All runs pass on
release 1.3's RTL.

5. Figures
==========

The workload prints two figures, which are measured from 1.5 us after native traffic
starts until it stops.

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
     - Goal
   * - ``line_busy_pct``
     - Share of line cycles, among those in which at least four flits wait to be sent,
       that carry a beat with no idle block. Waiting flits are those the native acks show
       as stored and not yet seen on the line, plus NAKed flits not yet resent.
     - 100
   * - ``native_accept_pct``
     - Share of good native flits, offered for the first time while the window holds
       fewer than ``WINDOW_FLITS`` minus 64 flits and no drop is being recovered, that are
       covered by a native ack with no NAK below them.
     - 100

6. Limits
=========

The bench checks what the ports show, so some rules are checked as bounds rather than
exactly.

* Replays that follow a timer expiry are accepted whenever the oldest flit has not
  advanced for the replay timeout, so a replay that comes too early by less than the line
  latency (250 ns) is not caught.
* After a line reset the counters of NAKs and replays are checked as lower bounds,
  because a cut replay is counted by the design and never seen.
* A native NAK may name any flit from the one before the drop to the last one committed,
  because flits committed after the drop may reach the core first.
* After a core reset, flits that the far end had delivered and the design had not yet
  confirmed to the native end may be delivered twice. The bench counts them and does not
  fail.
* Unknown values are checked only where the simulator has four states.
* The bench cannot see the edge at which the replay timer expires, so the races of an ack
  with a timer replay are swept over consecutive core cycles, and only the attempts two
  or more cycles past the first expiry must show the replay. The selective race is timed
  exactly, because a NAK and an ack pass the same pipeline.
* A ring write lands at an unknown core cycle, so the bench only requires that the write of
  ``REPLAY_TIMEOUT`` in the quiet interval has completed before the first restart flit.
* The spacing of repeated restart flits is timed only in the runs that hold the restart
  answer (``reset_core`` and ``reset_ring``). Elsewhere it is checked as a lower bound.
* Resets of two domains meet in mid-traffic only in release 1.3's two runs, core with line
  transmit and native receive with core. Other pairs, and the ring reset with any other,
  meet only at power-up.
