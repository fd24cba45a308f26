.. ----------------------------------------------------------------------
.. r8_latency.rst
.. Run R8, NAK and replay read latencies
.. ----------------------------------------------------------------------

======================================
R8: NAK and replay read latencies
======================================

R8 measured the two fixed latencies of the specification, section 5, in
the RTL frozen at commit 83c35b0. The testbench
``tests/latency/latency_tb.sv`` runs the RTL in the simulator with the
clocks at their functional periods, through ``make latency`` and
``make latency-cases`` at four threads. The sign-off bench cannot reach
inside the design, so this testbench stands apart from it.

1. Method
=========

After power-up the testbench writes REPLAY_TIMEOUT = 0 through the ring,
so that no timer replay competes. Once the native NAK of 1023 has come,
it sends 24 valid native flits (sequences 0 to 23) on the West port. It
answers the restart flit and waits until every flit has been written
into the line crossing once as new, with extended sequence n carrying
native flit n.
No flit is acknowledged, so all 24 stay outstanding.

Each measurement waits for 32 quiet core cycles (no issue, no bank access,
no crossing read or write, no NAK bit set) and then sends selective NAKs
with an empty mask. The probes are listed in the following table. Enables
and write data are sampled half a cycle ahead of the edge that takes
them, and registers half a cycle after the edge that loads them.

==============================================================  ==========================================
Probe                                                           Event
==============================================================  ==========================================
``sib_ack_valid``, ``sib_ack_ready``, ``sib_ack_data``          NAK message taken at the North pins
``u_window_control.nak_bitmap``                                 NAK bit set
``tx_issue``, ``issue_seq``                                     scheduler choice registered
``u_replay_buffer.g_group[*].g_slice[0].u_ram.u_macro``         macro read of half 0 (ce_in, we_in low,
                                                                addr_in = row, half 0)
``u_replay_buffer.tx_data``                                     read register holds native half 0
``fr_valid``, ``fr_second``, ``fr_data``                        framer chunk with the replay header
``u_line_gearbox.beat_valid``, ``line_wr_data``                 gearbox beat register
``u_line_fifo.g_slice[0..15].u_ram.u_macro``                    line crossing macro write (wen_in,
                                                                wdata_in)
==============================================================  ==========================================

A line crossing write counts only when its beat holds the replayed
header (kind data, replay 1, the NAKed sequence) followed by that flit's
native bytes, at whichever block of the beat the header stands. The NAK
latency counts the edge that takes the message as cycle 1, as the table
of section 5.1 does. The replay read is the number of core edges from the
macro read to the read register. A run fails when a NAK latency exceeds 9,
when a replay read differs from 1, when any event is not seen within 64
core cycles, or when an issue or bank access that belongs to no measured
NAK falls inside a measurement.

Eight NAKs went alone, two in each bank group on different rows. Two
pairs (3 and 4 cycles apart) and a train of eight at the scheduler's full
rate (one message every 2 cycles) placed the later headers behind the
earlier flits in the gearbox, so that the headers landed at blocks 0 to 7
of their beats. In a pair or train, every replay was chosen at the first
edge after its NAK bit was set, so none of them waited on another.

2. Results
==========

Every one of the 20 NAKs gave the same stage edges, which match the table
of the specification, section 5.1, row for row. The following table
gives them, counted from the edge that takes the message.

============================================  ====  =========
Stage                                         Edge  Spec edge
============================================  ====  =========
message taken at the North pins               1     1
NAK bit set                                   3     3
scheduler choice (``tx_issue``)               4     4
macro read of half 0                          5     5
read register holds half 0                    6     6
framer chunk with the header                  7     7
gearbox beat register                         8     8
line crossing macro write                     9     9
============================================  ====  =========

The next table gives the figures that ``make latency`` printed.

==========================================  ==========  ================
Figure                                      Limit       Measured
==========================================  ==========  ================
NAK at the pins to the line crossing write  at most 9   9 (worst of 20)
replay read, macro edge to read register    exactly 1   1 (all 20)
header block in the first replayed beat     any         0 to 7
==========================================  ==========  ================

Some lines of the log follow.

.. code-block:: text

   latency: seq 22 (group 2, row 5, 2 cycles behind seq 20): NAK taken at core edge 2876, line crossing write at block 7
   latency: seq 22: edges bitmap 3, issue 4, macro read 5, read register 6, framer 7, gearbox 8, line crossing 9
   latency: nak_to_line_crossing 9 core cycles
   latency: replay_read 1 core cycles
   latency: pass

No disagreement with the specification was found on these two paths.
``make latency`` took 0.4 s of wall time and ``make latency-cases`` 1.0 s
for both cases. The same testbench, built in Verilator 5.046 as a cross
check, printed the same lines.

3. Bad inputs
=============

Each ``tests/cases/latency_*.sed`` edits a copy of the RTL, and
``make latency-cases`` requires the check to fail on it with its own
verdict. The results are listed in the following table.

=========================  ==============================================  ==========  ===========
Case                       Edit                                            NAK (max)   Replay read
=========================  ==============================================  ==========  ===========
``latency_nak_stage``      one register ahead of the acknowledgement       10          1
                           input registers (valid and data)
``latency_read_stage``     one register between the replay macros and      10          2
                           the read mux, with select and tx_valid delayed
=========================  ==============================================  ==========  ===========

In the first case every stage from the NAK bit on moved one edge later.
In the second the read register moved to edge 7 and every later stage
with it. Both runs ended with ``latency: fail``.

4. Not run
==========

The testbench runs the RTL only, with the macros' simulation models and
without delays, so it gives cycle counts and says nothing about whether
each stage meets its period. The replay read's 417.5 ps for the mux and
the wire rests on the typical-only macro views and stays an estimate.
Only slice 0 of each replay bank group is probed, because the slices of a
group share enable and address in the RTL. NAKs with a mask, NAKs under
native traffic or ack traffic, and a gate-level run were not measured. A
NAK that meets a write or another replay on its bank group is allowed to
take longer and was not tried.
