===========================
replay_egress Specification
===========================

1. Design and data flow
=======================

replay_egress is the egress half of one link end of a PCI Express 6.0 x16
optical link extender. It takes native 256-byte flits from the native PHY,
checks and corrects them, and holds every sequenced flit in a replay buffer
until the far end acknowledges it. Each flit goes to the optical line as a
272-byte extended flit with its own 12-bit sequence, header and
Reed-Solomon parity. The native end is acknowledged as soon as a flit is
stored, so it never sees the round trip of the fiber. A sibling block of the
chip receives the far end's acknowledgements and passes them to this block.

The block is built flat in ASAP7, with 48 SRAM macros and about 80,000
cells. Data flows from West to East through the stages in the following
table.

===================== ======================= ========= ==========================================
Stage                 Instance                Clock     Data
===================== ======================= ========= ==========================================
native receive        u_native_receive        clk_nrx   half-flit, 1024 bits a cycle
ingress crossing      u_ingress_fifo          nrx, core 64 entries of 1024 bits, whole flits
window and writer     u_window_control        clk_core  extended sequence, acknowledgements
replay buffer         u_replay_buffer         clk_core  512 flits, one half-flit a cycle each way
extended framer       u_extended_framer       clk_core  header and RS parity on two half-flits
line gearbox          u_line_gearbox          clk_core  16-byte blocks packed into 128-byte beats
line crossing         u_line_fifo             core, ltx 64 beats of 1024 bits
line transmit         u_line_transmit         clk_ltx   one beat a cycle
===================== ======================= ========= ==========================================

Native receive commits a flit to the ingress crossing only after its verdict,
so the crossing never holds a partial or bad flit. The core assigns the
extended sequence, writes the flit into the replay buffer and reads it back
for every transmission, new or replayed. The framer adds the header and
parity, the gearbox packs the extended flits into line beats, and the line
crossing hands the beats to the SerDes clock. A register ring node in its own
clock domain reaches the control registers in the core domain.

2. Clocks and modes
===================

The clocks are listed in the following table. Every clock is asynchronous to
every other in the functional mode. The periods are rounded down to 0.1 ps,
so that no clock runs slower than specified. Setup uncertainty is 3% of the
period and hold uncertainty is 8 ps.

=================== =========== ============ ================== ====================
Clock               Frequency   Period (ps)  Setup uncert. (ps) Source
=================== =========== ============ ================== ====================
clk_core            1.475 GHz   677.9        20.4               chip PLL
clk_nrx             1.0 GHz     1000         30.0               native PHY receive
clk_ltx             1.125 GHz   888.8        26.7               line SerDes transmit
clk_ring            100 MHz     10000        300                register ring
tclk (shift)        200 MHz     5000         150                tester
tclk (capture)      100 MHz     10000        300                tester
=================== =========== ============ ================== ====================

Setup is signed off at the SS corner (0.63 V, 100 C) and hold at SS, TT and
FF, all with 5% OCV. The three modes are defined in the next table.

========== ===================================== ========== ==================
Mode       Clocks                                test_mode  scan_en
========== ===================================== ========== ==================
func       clk_core, clk_nrx, clk_ltx, clk_ring  0          0
shift      tclk (5 ns)                           1          1
capture    tclk (10 ns)                          1          free, timed
========== ===================================== ========== ==================

In shift and capture, tclk reaches every domain through one test clock mux
per domain, so the crossings that are asynchronous in function are timed as
synchronous paths in capture. scan_en and the resets are timed in capture,
so that none of them is constant in every mode.

3. Interfaces
=============

The ports are grouped by side as the following table shows. Every port, field
and register is defined in replay_egress Interface.

======= ================================================= ========= =========================
Side    Ports                                             Clock     Function
======= ================================================= ========= =========================
West    nrx_data, nrx_flit_start, nrx_valid               clk_nrx   native half-flits in
East    ltx_data, ltx_valid                               clk_ltx   line beats out
North   sib_ack_valid, sib_ack_ready, sib_ack_data,       clk_core  acknowledgements in,
        sib_native_valid, sib_native_ready,                         native acks and NAKs out
        sib_native_data
South   ring_in_data, ring_in_frame, ring_out_data,       clk_ring  register ring
        ring_out_frame
South   tclk, test_mode, scan_en, scan_in, scan_out       tclk      test
======= ================================================= ========= =========================

The West side has no ready, because the PHY cannot be stalled. Each clock and
reset enters on the side of its interface, and the core clock and reset on
the North side.

4. Units
========

The RTL holds one module per file. The units are listed below with their
instances and domains.

===================== ============================== ========= ==========================================================
Module                Instance                       Clock     Function
===================== ============================== ========= ==========================================================
window_control        u_window_control               core      extended sequence, window, acknowledgements, NAK bitmap,
                                                               replay timer, restart, native acks and NAKs
transmit_scheduler    u_window_control/              core      choice of the next flit to send
                      u_transmit_scheduler
replay_buffer         u_replay_buffer                core      16 macros in four bank groups, write port, read port with
                                                               bank-group mux and read register
native_receive        u_native_receive               nrx       input registers, FEC correction, CRC check, NOP drop,
                                                               verdict, write side of the ingress crossing
extended_framer       u_extended_framer              core      header with CRC-8, two interleaved RS(136,130) encoders
line_gearbox          u_line_gearbox                 core      block packing into beats, idle fill, realignment after reset
line_transmit         u_line_transmit                ltx       read side of the line crossing, output registers
ring_node             u_ring_node                    ring      frame forwarding and decoding
control_registers     u_control_registers            core      register file and counters
cdc_fifo              u_ingress_fifo, u_line_fifo    both      64-entry crossing on 16 two-clock macros, Gray pointers
clock_mux             u_clock_mux_core, _nrx, _ltx,  own       test clock selection
                      _ring
reset_sync            u_reset_sync_core, _nrx,       own       reset synchronizer, bypassed in test mode
                      _ltx, _ring
===================== ============================== ========= ==========================================================

The wrappers replay_ram, crossing_ram, clock_gate and sync_cell hold the
macros, the integrated clock gate (ICGx1_ASAP7_75t_R with scan_en as its test
enable) and the two-flop synchronizers. Native receive holds fec_syndrome,
fec_corrector, crc64_check and one gray_event_counter for each nrx counter.

Native receive checks each flit with the FEC and the CRC, corrects it, and
keeps the next expected native sequence. It commits only that flit, and after
any drop it discards every flit until the dropped one is sent again. The
correction needs no log tables. It compares S1 with S0 x alpha^j at every byte
position of the interleave in parallel, and a match marks the byte to
correct. The CRC is checked as the remainder of all 256 bytes with the FEC
bytes set to zero, which gives the same verdict as the defined CRC because
the generator has a constant term. Half-flit framing keeps running while
native receive is loading.

window_control assigns the extended sequence when both halves of a flit are
written, keeps the window, processes one acknowledgement message a cycle and
holds the NAK bitmap (WINDOW_FLITS bits, indexed by sequence mod
WINDOW_FLITS). It also runs the replay timer and the restart, and it sends
the native acks and NAKs. The message stage takes one message every core
cycle and never stalls, so no skid entry is placed behind sib_ack_ready. A
skid entry there would never fill, and ready is a register that is low only
in reset.

Within a message the NAKs are checked against the window before the ack is
applied, and the range that the ack frees is then removed from them. The
outcome is the same as applying the ack first. When several updates reach
one NAK bit on the same edge, the ack's clear wins over a NAK's set, and a
NAK's set wins over the scheduler's clear.

The scheduler chooses a restart, a selective replay, a timer replay or a new
flit in that order, and replay_buffer reads the flit in two consecutive
cycles, half 0 and then half 1. A read has priority over the writer on its
bank group. The writer reads the ingress crossing up to two flits ahead. A
half that loses its bank group to a replay read, or finds no room in the
window, is read again later, and its crossing entry stays until it is
released. The writer state is cleared while the ingress crossing is not
ready or its peer reset is seen. The read register loads in every cycle and
passes only the group that was read at the last macro edge, so tx_data is 0
when nothing was read. This gives the restart flit its zero payload without
a read.

The framer computes the parity of both RS interleaves over the two
half-flits as they pass, and hands the extended flit to the gearbox in three
chunks of up to 8 blocks. The gearbox writes every chunk in the cycle in
which it arrives and keeps no backlog. Its tx_ready to the scheduler is an
exact count of credit against the free beats of the line crossing. After a
flit is issued with 7 blocks already in the partial beat, tx_ready falls for
two cycles. The gearbox therefore takes at most 8 flits in 18 core cycles,
which is 17 beats in 18 cycles and more than the 1.125 / 1.475 = 0.76 beat
per core cycle that the line takes. The gearbox pads a partial beat with idle
blocks only when its own estimate of the crossing fill is below two beats,
so idle blocks never take line cycles while flits wait.

line_transmit reads the line crossing in every cycle in which it is not
empty and releases the entry in the same cycle. Its output registers,
ltx_data included, reset to 0.

The ring node sends a read request to the core as soon as the address byte
is in, and its test for a frame of at least 7 bytes reads ring_in_frame
directly. The register file takes, executes and answers a request over 3
core cycles. It synchronizes the nrx Gray counters bit by bit and converts
them to binary on read.

5. Pipeline and latency
=======================

5.1 NAK path
------------

A selective NAK at the pins reaches the line crossing in 9 core cycles, the
most that the requirement allows. The stages are listed in the following
table.

====== ==================================================================
Edge   Register stage
====== ==================================================================
1      sib_ack_data input register at the North edge
2      NAK mask shifted and indices decoded, message register at the spine
3      NAK checked against the window, bitmap bit set
4      scheduler choice, bank address and enable registers
5      macro captures the address
6      read register holds half 0
7      framer output with header
8      gearbox beat register
9      line crossing macro write
====== ==================================================================

The wire from the North edge to the spine, about 170 um, has a cycle of its
own at edge 2, which is the ninth cycle that the requirement allows. After
the input delay of 240 ps, one cycle is too short for that wire and the mask
shift together. The path takes 9 x 677.9 ps = 6.10 ns.

tx_issue is a registered pulse at edge 4. tx_valid is high with half 0 at
edge 6 and with half 1 at edge 7. The framer's first chunk (the header and
native bytes 0 to 123) leaves at edge 7 and its second chunk (extended flit
bytes 128 to 255) at edge 8. The tail block 16 (native bytes 252 to 255 and
the 12 parity bytes) leaves at edge 9. Because the gearbox keeps no backlog,
the beat with the header enters the line crossing by edge 9 in every case.

5.2 Native receive
------------------

Native receive has five stages: the input register, the half banks with the
FEC syndromes, the correction into the write register, the CRC remainder and
the verdict. wr_commit follows 5 nrx cycles after the second half of a flit
is captured. A missing flit start is reported at the verdict stage, 4 cycles
after it is seen, so that the events stay in pin order.

5.3 Replay read
---------------

The replay read takes one core cycle from the macro clock edge to the read
register, across the 4:1 bank-group mux and the macro field. The macro views
are typical only, so sign-off derates their arcs by 10% and the access
becomes 240 ps. That leaves 677.9 - 20.4 - 240 = 417.5 ps for the mux, the
wire and the setup of the read register, which is an estimate.

6. Memories
===========

The macros are the kit's, and each wrapper has a simulation model of the
project's own with the pins of the macro's LEF. The macros are listed in the
following table.

================ =================== ===== ============== =================================================
Use              Macro               Count Size (um)      Organisation
================ =================== ===== ============== =================================================
replay buffer    fakeram7_256x256    16    33.25 x 84.0   4 bank groups of 4 slices, 256 half-flits a group
ingress crossing fakeregfile_64x64   16    8.36 x 28.0    write clk_nrx, read clk_core, write mask tied high
line crossing    fakeregfile_64x64   16    8.36 x 28.0    write clk_core, read clk_ltx, write mask tied high
================ =================== ===== ============== =================================================

The macros cover 16 x 2,793 + 32 x 234.1 = 52,179 um2, taken as 52,200 um2
below.

The flit with extended sequence s lives in slot s mod 512, in bank group
slot mod 4, at group address 2 x (slot div 4) + half. Each group holds 128
flits in 256 addresses, so the group address is 8 bits wide, and consecutive
flits use different bank groups. Slice S of a group holds bits 256S + 255 to
256S of the half-flit. The macro instances are
u_replay_buffer/g_group[G].g_slice[S].u_ram/u_macro with G and S from 0 to 3.

Each crossing stores 64 entries of 1024 bits in 16 macros of 64 bits, slice S
holding bits 64S + 63 to 64S. The instances are
u_ingress_fifo/g_slice[S].u_ram/u_macro and
u_line_fifo/g_slice[S].u_ram/u_macro with S from 0 to 15. The ingress
crossing advances its pointers by whole flits of two entries, so it holds 32
flits. The line crossing advances by beats. Both are deep against a pointer
loop of about six entries.

Both macro kinds have an access of 218 ps and a setup and hold of 50 ps at
every corner, from a view that is typical only. Every figure in this
document that rests on those arcs is an estimate.

In the project's simulation models a write replaces the whole word, and the
read output holds its value while the macro is not enabled, where the kit's
model gives an unknown value.

7. Crossings and resets
=======================

7.1 Crossings
-------------

Every signal that crosses between domains uses one of the mechanisms in the
following table.

======================= =============== =========================================================
Crossing                Domains         Mechanism
======================= =============== =========================================================
ingress crossing        nrx to core     cdc_fifo, Gray pointers through sync_cell
line crossing           core to ltx     cdc_fifo, Gray pointers through sync_cell
update channel          core to nrx     update_seq held stable, request and answer toggles
drop channel            nrx to core     drop_seq held stable, request and answer toggles
nrx counters            nrx to core     16-bit Gray counts through sync_cell
register access         ring and core   request with write flag, address and data held stable,
                                        answer with read data held stable, toggles
reset views             every pair      each domain's synchronized reset through sync_cell
======================= =============== =========================================================

7.2 Reset rules
---------------

Each reset input is asserted asynchronously and released through reset_sync
in its own domain. Every other register resets synchronously, because ASAP7
scan flops have no asynchronous reset. The handshake outputs sib_ack_ready,
sib_native_valid and ring_out_frame, and ring_out_data with ring_out_frame,
are the exception. An AND with the synchronized reset forces each of them
low as soon as its domain's reset asserts.

Each domain sees another domain's reset only through a sync_cell on that
domain's reset_sync output, with both assertion and release synchronized. No
register of a running domain is therefore reset asynchronously by another
domain. The synchronizers inside cdc_fifo and the request-toggle
synchronizer in control_registers have no reset, so each side sees the
other's real state during its own reset. On a core or ring reset the core's
toggles of the register access channel are set to the ring's current toggle,
so that a short core reset does not repeat the last ring write.

A reset of one domain alone clears that domain and both sides of every
crossing that it touches. The effects are summarised in the following table, and the
consequences at the ports are given in replay_egress Interface, section 8.

======== =========================================== ===================================================
Domain   Cleared                                     Reaction of the other domains
======== =========================================== ===================================================
core     window, registers and core counters, both   nrx reloads expected from its confirmed copy and
         crossings, update and drop channels,        raises a drop event. ltx sees the line crossing
         register access channel                     empty. The ring node answers accesses with error.
nrx      native receive state and nrx counters,      The core clears the writer's half state and sends
         ingress crossing, update and drop channels  an update with the last native sequence stored.
ltx      line transmit, line crossing                The gearbox discards the cut flit and realigns the
                                                     line. The window keeps the lost flits.
ring     ring node, register access channel          Registers keep their values. An access in flight
                                                     may or may not complete.
======== =========================================== ===================================================

7.3 Crossing reset
------------------

A reset of either side of a cdc_fifo resets both sides. Besides its Gray
pointer, each side sends the other a 2-bit phase through sync_cell. The
phases are coded so that one bit changes at a time, and each side moves
through them in the order of the following table.

======== ====== ============================================== ================
Phase    Code   Entered when                                   Gray pointer
======== ====== ============================================== ================
RUN      00     the other side is in RESUME or RUN             counts
STOP     01     own reset, the other side's reset, or the      held unchanged
                other side in STOP or CLEAR
CLEAR    11     the other side is in STOP or CLEAR             zero
RESUME   10     the other side is in CLEAR or RESUME, its      zero
                Gray pointer reads zero and it is out of reset
======== ====== ============================================== ================

A side is ready only while both sides are in RUN. While it is not ready,
wr_free and rd_count read 0, and wr_commit and rd_release are not counted.
The peer-reset output of each side is the synchronized reset of the other
side, or a sticky flag that falls when ready rises. The flag is also set
when the other side starts a handshake, which catches a reset of the other
side shorter than this side's clock period. Native receive and
window_control take the other domain's reset state from these outputs.

7.4 Native sequence channels
----------------------------

Two handshake channels keep native receive and the core in step. On the
update channel the core sends the last native sequence stored in the replay
buffer. Native receive takes it as its confirmed copy and answers, and the
core's confirmed sequence is the value of the last answered update. The core
names only that value in native acks and NAKs, so an ack never covers a flit
that native receive does not know to be stored. On the drop channel native
receive sends the expected sequence at each drop, and the core answers the
event when the NAK for it enters the native output stage. The registers of
both channels are reset at both ends while either domain is in reset, and
the surviving side restarts the exchange.

Native receive applies an update only after a hold-off of 4 nrx cycles,
because a core that enters reset can drop its toggle before the peer reset
shows in the nrx domain. The channel reset cancels an update that is still
held off.

After a core reset alone, native receive sets expected to its confirmed copy
plus one, enters recovery and raises a drop event. The core leaves reset
waiting for a drop event. It sends no native message and takes no flit from
the ingress crossing until the event arrives, and then sets its stored and
confirmed sequences to the drop sequence minus one and sends a NAK of that
value. Native flits lost in the ingress crossing are therefore sent again by
the native end and stored.

After a native receive reset alone, native receive is loading and discards
every flit until the core sends an update after the reset has ended. The
update always carries the stored sequence, not the confirmed one, and the
core sends it as soon as the peer reset clears, even when it has not
changed. This avoids storing a flit twice when an update was cut by the
reset. On that update native receive sets its confirmed copy, sets expected
to the copy plus one, leaves loading, enters recovery and raises a drop
event. The core answers with a NAK, and the native end sends again from the
next flit.

When both resets overlap, native receive in loading that sees a core reset
keeps its reset values, leaves loading and raises a drop event. A core
waiting for a drop event that sees a native receive reset sends an update of
its reset stored value. Both rules can fire, and they agree.

7.5 Restart and line realignment
--------------------------------

A core reset empties the window, so the flits that it held are lost and
counted. The first extended flit after a core reset is a restart flit, and
the far end takes its sequence as the next expected one, so both ends
resynchronize without a reset of the far end. The restart flit is sent again
until a distinct restart acknowledgement arrives, and every other
acknowledgement is ignored meanwhile. Acknowledgements made before the far
end saw the restart arrive ahead of the restart acknowledgement, because the
acknowledgement path keeps its order, and are ignored.

A restart acknowledgement can still be on its way for a restart flit sent
before the reset. The first restart flit therefore waits a quiet interval
of 2048 core cycles after the reset, which is longer than the
acknowledgement round trip and does not follow later writes of
REPLAY_TIMEOUT, and every acknowledgement that arrives meanwhile is
ignored. A restart
acknowledgement ends the restart only after a restart flit has been sent
since the reset. The rules and the timing are given in replay_egress
Interface, section 4.4.

After a reset of the line crossing the gearbox discards the cut flit and its
partial beat, sends idle beats and starts the next flit in block 0 of a beat.
While the line crossing is down (its peer reset, not ready, or the core
reset), the gearbox drops the flits that arrive, and they stay in the replay
buffer. The idle beats are written once the crossing is ready again and no
issued flit is still in flight. The rules are given in replay_egress
Interface, section 5.4.

8. Test
=======

Scan flops replace every register except the synchronizer stages
(sync_stage1 and sync_stage2 in sync_cell) and the reset synchronizer stages
(reset_stage1 and reset_stage2 in reset_sync). The macros are not scanned.
The flops are stitched into 32 chains. Each chain lies in one clock domain,
the chains are shared out among the domains by flop count, and they are
stitched by placement along the clock-tree leaf clusters, so no lockup latch
is needed. Chains are stitched in the layout, so scan_in is not read in the
RTL and scan_out is tied to 0 there.

Each clock mux is an AO22 cell that gives (tclk and test_mode) or (clk and
not test_mode). In test mode (test_mode = 1) each domain's clock mux selects
tclk, and reset_sync is bypassed so that the tester drives each domain's
reset directly. Every clock gate takes scan_en as its test enable. In
capture the tclk branch into each domain's mux is delayed so that the four
trees arrive together, which keeps cross-domain capture paths within the
hold budget.

9. Floorplan
============

9.1 Outline
-----------

The outline is derived from the starting utilization of 66%:

    area = (cell area + 52,200 um2) / 0.66

At 20,000 um2 of cells that gives 109,400 um2. With an aspect of 1.28 the
outline is sqrt(109,400 x 1.28) = 374 um tall, taken as 375 um, and
109,400 / 375 = 292 um wide. The utilization is then
(20,000 + 52,179) / (292 x 375) = 65.9%, and the aspect of 1.28 is inside
the 1.5 limit. Utilization counts cells, taps and macros over the core area
as sign-off counts them. The outline is fixed at RTL freeze from the
synthesized area with scan, and the side bands take their widths from it.

9.2 Macro field and spine
-------------------------

The replay macros sit in the middle of the die in four rows, one for each
256-bit slice, with slices 0 and 1 above a 20 um horizontal spine and slices
2 and 3 below it. In each row the bank groups run 0 to 3 from West to East.
Groups 1 and 2 face a 20 um slice channel in the middle of the field, which
holds the write drivers and the 4:1 read muxes of all four slices. Groups 0
and 3 face the backs of groups 1 and 2 across a 5 um pin gap, where their
pins are reached on M4. The macros' pins are on one long edge, and their
address, enable and clock pins are at the top of that edge. The
orientations in the following table turn the pins toward the channel and
the control pins toward the spine.

=================== ================ =================
Rows                Groups 0 and 1   Groups 2 and 3
=================== ================ =================
0 and 1 (upper)     R180             MX
2 and 3 (lower)     MY               R0
=================== ================ =================

The field is 4 x 33.25 + 2 x 5 + 20 = 163 um wide and
4 x 84 + 20 + 2 x 2 = 360 um tall, with 2 um between the rows of a half.
The spine holds the scheduler, the bank address registers and
window_control, within about 90 um of every macro's control pins.

9.3 Bands and pins
------------------

Native receive and the ingress macros, in two facing columns of eight
(at a 30 um row pitch, 240 um tall), fill the West band. The framer, the gearbox, the line
macros in the same arrangement and the line output registers fill the East
band. At the outline of section 9.1 each band is (292 - 163) / 2 = 64.5 um
wide, and at the built core width of 272.3 um it is 54.6 um. The North pins sit on the North edge above the centre of the field,
with their registers at the edge and one wire stage down to the spine. The
ring node and the test pins sit on the South edge.

The pins are placed as the following table shows.

====== =========================================================== ====== ===========
Side   Ports                                                       Pins   Layers
====== =========================================================== ====== ===========
West   nrx_data, nrx_flit_start, nrx_valid, clk_nrx, rst_nrx_n     1,028  M4 and M6
East   ltx_data, ltx_valid, clk_ltx, rst_ltx_n                     1,027  M4 and M6
North  sib_* (100 pins), clk_core, rst_core_n                      102    M5 and M7
South  ring_* (18 pins), clk_ring, rst_ring_n, tclk, test_mode,    87     M5 and M7
       scan_en, scan_in, scan_out
====== =========================================================== ====== ===========

Data pins keep bit order along their edge, with bits 0 to 511 in the upper
half. On the West edge 514 pins a layer share 375 um, 0.73 um apart, which is
15 tracks of M4 or 11 tracks of M6. Signals stay on M1 to M7, and the power
grid reaches M9.

10. Budgets
===========

10.1 Rates
----------

The line carries 1.125 G beats a second of 128 bytes, that is 144 GB/s or
144 G / 272 = 529.4 M extended flits a second. The native side delivers at
most one half-flit per clk_nrx cycle, 500 M flits a second. Replays therefore
have 529.4 - 500 = 29.4 M flits a second, 5.6% of the line. The workload's
NAK load is derived from that figure.

Every transmission reads the replay buffer for two core cycles, so the reader
needs 2 x 529.4 / 1,475 = 71.8% of core cycles at full line rate. The writer
needs 2 x 500 / 1,475 = 67.8%. The scheduler can issue one flit per two core
cycles, 737.5 M flits a second. An extended flit is 17 blocks and a beat 8,
so 8 flits fill exactly 17 beats.

10.2 Hold
---------

Cells added for hold may take 7% of the standard-cell area, about 1,400 um2
at the planned 20,000 um2 and 1,132 um2 at the 16,177 um2 that release 1.0
built. The largest cause is the macro input pins. Leaving out clocks
and the tied write masks, there are 16 x 266 + 32 x 78 = 6,752 of them, and
each needs about 60 ps at FF (50 ps macro hold, 8 ps uncertainty and OCV).
Skew is measured over every sink of a domain, macro clock pins included, so
the macro clock pins are advanced only by what the 60 ps skew limit leaves
after the spread of the registers, at most 25 ps at SS and about 13 ps at FF.
The rest of the macro-pin hold is delay cells on each net's shared trunk
ahead of its fan-out, not at each pin. The nets are the 1,024 replay
write-data bits that each feed four macros, the replay addresses and enables
counted once per macro (160), the 2,048 crossing write-data bits and the 28
crossing address and enable nets, about 3,300 in all. The budget by cause is
planned in the following table. The macro-pin share rests on the typical-only
macro views and is an estimate.

================================= ==========
Cause                             Area (um2)
================================= ==========
macro pins                        550
shift                             150
cross-domain capture              50
functional                        150
total planned                     900
reserve within the 7% limit       500
================================= ==========

Shift hold is kept small by stitching the chains along the leaf clusters, and
cross-domain capture hold by the delayed tclk branches of section 8.

10.3 Static IR drop
-------------------

Static IR drop is limited to 2% of the supply on each rail, 14 mV at 0.7 V.
The macro powers added to the analysis are 6 mW for each replay macro and
1.5 mW for each crossing macro, 16 x 6 + 32 x 1.5 = 144 mW in all. The
macros alone give 144 mW / 0.109 mm2 = 1.3 W/mm2 over the die, and the
average with the logic is expected near 2 W/mm2. Over the crossing macro
columns the density reaches 1.5 mW / 234 um2 = 6.4 W/mm2. The M8 and M9
straps are sized for these densities, and the supply is fed at the
footprints of bump pads on the top straps at the bump pitch, not along whole
straps. These figures rest on the stated macro powers and are estimates
until the routed analysis.

10.4 Cells and clock trees
--------------------------

SLVT cells may make up at most 28% of the cells, about 22,400 at 80,000
cells. In each functional domain the skew is limited to 60 ps and the
insertion delay to 380 ps. With the macro clock advance of section 10.2 the
registers' spread keeps 60 - 25 = 35 ps at SS. These figures are measured on
the routed database.

10.5 Margins of the ECO stage
-----------------------------

The ECO stage repairs on the flow's own extraction, while sign-off extracts
the routed block again with another engine and the same rules. Sign-off's
nets carry about 6% less capacitance, so its hold slack reads lower at the
ends whose capture clock runs through long tree wires, and its setup slack
reads higher on the short paths near the limit. The margins below cover the
largest difference seen at each kind of end on the routed block.

=========================  ==================  ==========
Check and end              Largest difference  Margin
=========================  ==================  ==========
hold, SRAM write data      6.0 ps worse        6 ps
hold, test-mode inputs     5.6 ps worse        6 ps
hold, register inputs      5.4 ps worse        6 ps
setup, paths near limit    0.9 ps better       2 ps
=========================  ==================  ==========

The hold margin equals the largest difference, with nothing to spare, so a
changed layout is to be repaired with 7 ps. Sign-off reads the setup ends
near the limit 0.9 to 2.5 ps better than the flow, so 2 ps is kept as a
margin for the flow's own figure. Paths that sign-off reads worse for setup
(long wires and ports) have more than 20 ps of slack.

11. Sizing
==========

The parameter WINDOW_FLITS sets the window and the NAK bitmap. It is a power
of two, 256 or 512, and is set to 256. At the line rate a window of 512
flits lasts 512 / 529.4 M = 967 ns. Light in fiber takes about 5 ns a metre,
so the round trip of 80 m takes about 800 ns, and about 167 ns are left for
both ends' processing. A window of 256 flits lasts 484 ns, which leaves
317 ns of round trip with the same processing allowance, about 31 m of
fiber. The sequence space
of 4096 is eight buffers of 512, so slots and bank groups continue across
the wrap, and every window is well inside half the sequence space, so the
modulo comparisons of acknowledgements are unambiguous.

The replay buffer keeps its 16 macros at either window, and only the bitmap
and the window logic change. WINDOW_FLITS is set after the first synthesis to
the value that comes nearest to 80,000 cells. That synthesis gave 96,658
cells at 512 and 87,138 at 256 (runs S1 and S2), so the window is 256 flits.

12. Compact derivative
======================

12.1 Purpose and outline
------------------------

replay_egress_compact is the same netlist, with the same clocks, modes,
ports and limits, on a die of at most 90,000 um2, 12% below release 1.0's
102,104 um2. It is built from release 1.0's synthesized netlist, and
release 1.0 stays as it is. The die goal replaces the starting utilization
of 66%, which would need 99,900 um2 of core, so the derivative starts at
75.5%.

The limit is geometric first. With release 1.0's field the core is at least
4 x 84 + 20 + 2 x 2 + 2 x 5 = 370 um tall, and an aspect ratio of 1.5 then
needs at least 370 x 370 / 1.5 = 91,300 um2 of core. The derivative keeps
the four rows of the field, because each row is one slice with its read mux
in the slice channel and the replay read is one core cycle, and takes the
height out of the margins and the spine instead.

The cells with scan take 13,813 um2, the taps about 350 um2 and the macros
52,179 um2. At a utilization of 75.5% the core is 87,881 um2. Its height is
set by the field and the North strip of section 12.2,
4 x 84 + 12 + 2 x 2 + 7.9 = 359.9 um, which is 1,333 rows of 0.27 um
(359.91 um). The core is then 244.19 um wide, with an aspect ratio of
1.474, and with the 1.08 um core margin the die is
246.35 x 362.07 um = 89,196 um2.

12.2 Field, spine and North strip
---------------------------------

The field keeps release 1.0's rows, orientations, slice channel and pin
gaps, and stands on the South core edge. The spine is 12 um tall and holds
the bank address registers and the scheduler's last stage, which drive the
macros' control pins. A 7.9 um strip runs along the North edge above the
field, under the North pins, for the North port registers. The strip's
rows hold about 924 um2, less than window_control needs, and placement
puts window_control in the North-East corner of the East band, next to
the framer that takes its header fields, about 100 um from the North pins
and from the spine. The NAK path keeps its stages, and the longer wires
fall in edges 2 and 3 of section 5.1, which the flow closes.

Standard cells stand within 1 um of every macro. Release 1.0's halos of
2 um and the pin gaps took about 13,500 um2, 15% of this core, and left the
placer 22,000 um2 for 13,813 um2 of cells (62.7%). With 1 um halos it has
26,100 um2 (52.8%), and the 5 um pin gaps hold rows, where the macro clock
buffers of groups 0 and 3 stand next to their pins. The power grid's macro
grids keep to the same halo.

12.3 Bands and pins
-------------------

The bands are (244.19 - 163) / 2 = 40.6 um wide. Each crossing keeps its two
facing columns of eight macros, 2 x 8.36 + 12 = 28.7 um wide and centred on
the die's middle, so that bits 0 to 511 stay in the upper half. The ingress
columns stand 5 um off the field, which leaves a 6.9 um strip along the
West edge for the input registers. The line columns stand 9 um off the East
edge for the output registers. The rest of each band, 60 um above and below
the columns, takes native receive in the West and the framer and gearbox in
the East. The pins keep release 1.0's edges, layers and bit order. On the
West and East edges 514 pins a layer share 350 um, 0.68 um apart.

12.4 Clock roots
----------------

The placer puts each clock mux where the test nets pull it, and in a dense
core that was the East band for the core mux, about 100 um from the middle
of its sinks. Each domain's clock mux is therefore fixed by the floorplan.
The core tree's sinks have their middle at 0.73 of the core's width,
because the transmit side and window_control lie in the East, so the core
mux stands in the spine at 0.72 of the width. The nrx and ltx muxes stand
in the channels of their crossing columns, and the ring mux under the
South pins. The clock ports stay where release 1.0 has them.

A macro clock pin hangs on the tree through a buffer of its own beside
the pin, on the input net of the nearest leaf of its domain, as in
release 1.0. The ingress crossing's read clock pins stand about 100 um
from every leaf of the core tree, and on a leaf's input net they come
45 to 68 ps after the registers. A pin farther than 60 um from every leaf
therefore hangs one level up, and the far pins of one net share a buffer
at their middle, so that the net carries one long branch. On such a
branch the core tree missed its limits (390.7 ps and 71.8 ps of skew,
run C25). The ingress read clocks therefore take a branch of their own,
a chain of buffers from the core tree's first buffer to their middle
with as many stages as their wanted arrival needs (five in run C26). The
make variable COMPACT_MACRO_BRANCH names the instance whose macro clock
pins take it.

12.5 Power grid and feed
------------------------

The grid of release 1.0 is laid over the new outline unchanged. The feed
points follow the chip's bump array at a 50 um pitch on the new die. VDD
has 35 bumps against 48 in release 1.0, and VSS 35 as before, with the
same macro powers, so the drop on VDD rises. The top row of VDD bumps
stands 54 um below the North edge. The feed points are written by make
compact-bumps into the derivative's own power sources file.

12.6 Build and closure
----------------------

Every target of the Makefile runs for the derivative as compact-TARGET, in
the build folder build/replay_egress_compact with its own floorplan
settings and sign-off configuration. The netlist is a copy of release
1.0's. The derivative reaches global route 205.8 ps short on native
receive's CRC paths, which sign-off's extraction reads about 35 ps better
than the flow's, and its route guard stands at -250 ps. The ECO stage
repairs hold to a 7 ps margin, one more than release 1.0's because the
extraction difference of section 10.5 equalled the 6 ps margin there.

The ECO stage holds three corners, so each port budget counts from one
reference register for all of them, and at SS that register came 19.2 ps
before sign-off's (run C25). A last round therefore follows the ECO
stage. Sign-off extracts the ECO stage's layout, and the round reads that
SS extraction in a session with the SS views alone, repairs slew to 5%
below the limit and setup to 3 ps, and routes the changed nets again.
Nets that are still over the slew limit on the flow's own extraction are
then routed again within twice their span and 10 um, since a detoured
wire's slew is not mended by a buffer (run C29).

12.7 Status
-----------

The derivative is signed off as release 1.1. The clean-checkout sign-off
run C31 at commit 9355735 passed every check of the sign-off command that
applies to it, and the project's own measurements, scan, four-state,
latency, equivalence and view checks passed on the same databases.
Setup is met at SS by 5.6 ps in func, hold at FF by 2.9 ps, and the core
tree comes out at 321.8 to 367.1 ps with 45.4 ps of skew. The die is
89,195 um2.

One item stays open. The flow's own extraction of the final layout reads
native receive's CRC paths 8.5 ps short at SS in func, where sign-off's
extraction reads them met, so the flow's route check lists it. The
static drop on VSS is 1.73%, which leaves the chip 0.27% of the limit on
that rail.

13. Release 1.2: replay cancel
==============================

13.1 Change
-----------

Release 1.2 is release 1.0's layout with one functional change, made on
the routed database, and with spare cells for a later metal-only change.
Its level is replay_egress_eco1. The change removes the copy of finding M1
of the design review. The scheduler chooses at edge 4 of section 5.1 from
the window state of edge 3. An ack taken at the North pins at core edge N
reaches the message register at N + 1 and moves oldest at N + 2, so a
replay chosen at N + 2 can be a flit that the same edge frees. Release 1.0
sends that flit whole, and the far end discards it as a duplicate.

In release 1.2 the issue stage cancels it. In the cycle after the choice,
issued_seq is compared with oldest, which by then holds the ack. A selective
or timer replay whose sequence lies behind oldest is cancelled: tx_issue
stays low, so tx_valid stays low and the gearbox's block count never takes
the flit, and the replay counters do not count it. The read register still
takes the two halves, which nothing uses. The flit lies at most
one window ahead of oldest while it waits, and at most one window behind
oldest once freed, so bit 11 of issued_seq - oldest tells the two apart.
New and restart flits are never cancelled. The choice edge and the bank
claims are unchanged, so the macro still reads the flit, and the data is
dropped. A cancelled replay takes one flit slot of the core side. The
gearbox's issue spacing allows 8 flits in 18 core cycles, 655.6 M flits a
second against the line's 529.4 M, 24% more than the line needs, so the
line loses nothing.

A replay chosen at N + 1 or earlier is not cancelled, because the gearbox
has already counted its blocks and planned the next issue from them. Its
header enters the line crossing five edges after the choice, at N + 6 at
the latest. Every later choice reads a window in which the ack has
cleared the flit's NAK bit and moved the replay pointer. The bound is
therefore k = 6. An ack taken at the North pins at core edge N stops every
replay of a flit that it frees from entering the line crossing after edge
N + 6, where a flit enters the crossing with the beat that holds its
header. A flit is still sent whole or not at all, with both halves from
one bank group. The outcome by timing is given in the following table,
with the ack at N.

=====================================  ======================================
Replay chosen at edge                  Outcome in release 1.2
=====================================  ======================================
N + 3 or later                         Not chosen, the window holds the ack
N + 2                                  Cancelled at the issue stage
N + 1 or earlier                       Sent whole, header in the crossing by
                                       N + 6, discarded by the far end
=====================================  ======================================

At the ports, a replayed flit whose ack was taken at N leaves ltx_data
no later than the line crossing allows for a beat written at N + 6. With
the crossing otherwise empty, a beat written at core edge W is on
ltx_data within 6 clk_ltx cycles after W (the write pointer's register and
two synchronizer stages, the read request, the macro read and the output
register, with one cycle for the synchronizer's resolution). Each beat
ahead of it in the crossing adds one clk_ltx cycle.

The NAK path keeps its 9 core cycles, and the replay read its one core
cycle. Line busy and native accept stay at 100%.

13.2 Timing of the change
-------------------------

The cancel starts from registers, issued_seq and oldest, and ends on the
tx_issue net, whose loads are the read register's issue stage and the
gearbox's block count and ready. The scheduler's loop through issued_valid
and line_free keeps its own net, so its path, the longest of the block,
is not touched. In release 1.0's final database the paths from
issued_valid to the tx_issue loads have 157.3 ps of slack at SS in func
(the gearbox's pending_flits), and those to the replay counters' event
registers 194.8 ps. The cancel puts a 9-bit compare and a gate, about
150 ps at SS, and a wire of about 100 um across the upper macro field
ahead of them, since issued_seq and oldest stand at x = 132 to 143 um and
the loads at x = 221 to 266 um. issued_seq and oldest each take one more
load, and their tightest paths, into the NAK outcome reductions, have
16.4 ps and 10.8 ps. These figures are the flow's own extraction of run
R15's final database.

After the ECO stages (run E9) the flow's extraction reads the cancel's
worst path, from oldest_q[1] to the issue stage's issue_kind_q[0], at
+13.4 ps at SS, and sign-off's extraction of the same layout reads its
worst, from issued_seq[0] to the gearbox's owed_change[4], at +24.8 ps.
The flow's worst path of the block, +2.0 ps, runs from issued_seq[1]
into the NAK outcome reductions. On sign-off's extraction the block's
worst setup path stays release 1.0's, from
u_window_control.nak_bitmap[26] to u_replay_buffer.fetch_pos[0], at
+3.6 ps against +3.64 ps in release 1.0.

13.3 Sources of each release
----------------------------

Releases 1.0 and 1.1 are built from rtl/ and tb/ through design.json, and
release 1.0's sources are not edited. Release 1.2 is the patch
eco/replay_egress_eco1.patch, which make applies to a copy of rtl/ and tb/
under the level's build folder, with a copy of design.json that names the
copied files. Each sign-off configuration names its own design file, so
signoff/replay_egress.toml and signoff/replay_egress_compact.toml judge
release 1.0's RTL and bench, and signoff/replay_egress_eco1.toml judges
release 1.2's. The patch changes window_control and the testbench, and
nothing else.

13.4 ECO flow
-------------

The flow starts from release 1.0's final database, as make builds it, and
keeps every cell of it in place. Each stage writes a database, and make
starts again from the stage whose inputs changed.

===== ================ ===========================================================
Step  Stage            Work
===== ================ ===========================================================
1     sources          patch applied to the copy of the sources
2     synthesis        the changed RTL synthesized as release 1.0 was, which
                       the project's equivalence proof shows equal to it
2a    reference        release 1.0's synthesized netlist with the change of step
                       3 made on it, the reference of sign-off's equiv check
3     netlist          the cancel logic, synthesized from its own small module
                       (eco/replay_cancel.sv), added to the start database with
                       the two issue gates, input buffers and repeaters, and the
                       tx_issue and event branches moved to it (netlist.odb)
4     cells            spare clusters added, and every new cell legalized into
                       free sites with every start cell locked (cells.odb)
5     wires            the nets whose pins changed lose their wires and are
                       routed again within the standing routes (wires.odb)
6     repair           setup and hold repair with a hold margin of 7 ps, start
                       cells locked and untouchable (final.odb)
7     last round       repair on sign-off's own extraction, if it is needed
8     views            GDS, LEF, Liberty, netlist, SPEF, SDC and pin order
===== ================ ===========================================================

Each branch of the change has one gate beside its loads: tx_issue comes
from a NOR2 of issued_valid's complement and the cancel, and its
complement from an OR2 of the same two, so that neither waits for the
other. The compare stands beside the registers it reads, and each
register feeds it through a buffer of its own, so that the patch's wires
stay off the scheduler's paths from issued_seq and oldest (10.8 and
16.4 ps of slack in release 1.0). The cancel crosses the macro field to
the issue gates, about 100 um, through repeaters placed every 30 um.
The repair may give a start or patch cell on a failing path a faster
flavour of the same cell (RVT to LVT to SLVT), which keeps its footprint,
place and wires; it may not move or resize a start cell.

Sign-off's equiv check compares the final netlist register by register
with its reference. Against the synthesis of the changed RTL it left 25
registers of the FEC syndrome, CRC share and parity XOR trees undecided
(runs E10 and E11), because the resynthesis mapped those trees in
another form than the one that release 1.0's layout carries. Its
reference is therefore release 1.0's synthesized netlist with the same
netlist change, which the netlist stage's script makes on it as on the
layout. The project's equivalence proof shows that reference, the
synthesis of the changed RTL and the final netlist each equal to the
changed RTL.

The loads to move are found by tracing the buffer tree of issued_valid.
Every branch whose gates reach only the issue stage's and the gearbox's
registers takes the new tx_issue at its first buffer, in the polarity it
had, and the branches that reach the selective and timer event registers
take the gated events. Scan inputs and enables stay on their nets. A gate
that reaches both kinds of register stops the stage.

13.5 Spare cells
----------------

The spares take about 1% of release 1.0's 16,177 um2 of standard cells.
They come in clusters of 13 cells, 1.458 um2 each, so 1% asks for 111
clusters. The mix of one cluster is given in the following table. The kit
has no two-input multiplexer, so AO22x1 with an inverter of the cluster
serves as one.

============== ===== ===================================
Cell           Count Use
============== ===== ===================================
TIELOx1        1     holds every input of the cluster
NAND2x1        2     logic
NOR2x1         2     logic
INVx1          2     logic, multiplexer select
BUFx2          1     buffer
AOI21x1        1     logic
OAI21x1        1     logic
XOR2x1         1     compare and parity
AO22x1         1     multiplexer
SDFHx1         1     register, scan flop
============== ===== ===================================

Every spare is an RVT cell, and none is SLVT or a delay cell, so none
counts as a hold cell. Every input, the flop's clock included, is tied to
the cluster's tie cell, and every output is left open, so the spare flops
stay off the clock trees and out of the scan chains. A unit's region is
where its registers stand. Half of the clusters go to the control units
(window_control, the replay buffer's control registers, and the ring node
with the register file) and half to the datapath units (native receive,
framer, gearbox and line transmit), each half shared by the units'
register area, with a floor of 6 clusters for a control unit and 3 for a
datapath unit. The floors raise the count to 114 clusters, 1,482 cells
and 166.2 um2, 1.03% of the other standard cells. Each cluster stands at a
register of its unit, taken evenly along a serpentine over 10 um bands of
the region, and the legalizer puts its cells into the nearest free sites.
The spares are named spare_UNIT_N_KIND_I, and make eco1-spares reports
them by cell type and by unit region and checks these rules.

13.6 Frozen items
-----------------

The sign-off configuration of release 1.2 names release 1.0's final
database as the start and keeps its placement (no start cell moved or
removed), pins, pin order, outline and clock tree. The change adds no
register. The spare flops are registers, but their clock pins are tied
low, so no sink joins a clock tree. The exceptions, each with its
reason, stand in the configuration.

13.7 Status
-----------

The change is signed off as release 1.2. Run E12, make -k eco1-signoff
with --record at commit 694037d, passed every check of the sign-off
command that applies to it, and the project's own measurements, scan,
four-state, latency, equivalence, view and spare checks passed on the
same databases. Setup is met at SS by 3.6 ps in func, on release 1.0's
worst path, hold at FF by 4.3 ps in every mode, and the frozen check
found no start cell moved or removed, with 1,557 cells added, 23 resized
and 442 nets rerouted. The clock trees, pins, pin order and outline are
release 1.0's.

14. Release 1.3: revision field
===============================

14.1 Change
-----------

Release 1.3 is release 1.2's layout with a revision field in BLOCK_ID,
made by a change of wires and vias alone from the spare cells that release
1.2 placed. Its level is replay_egress_eco2. Releases 1.0, 1.1 and 1.2 all
read 0x5245_0001, so software cannot tell whether a part sends the copy of
finding M1. Release 1.3 reads a value that no earlier release reads. The
fields of BLOCK_ID are given in the following table.

====== ============== ===================================================
Bits   Field          Content
====== ============== ===================================================
31:16  block code     0x5245 in every release
15:8   reserved       0
7:0    revision       0x01 in releases 1.0, 1.1 and 1.2, 0x02 in release
                      1.3
====== ============== ===================================================

A revision of 0x02 or more tells software that a replay chosen at the
edge at which an ack frees its flit is cancelled (section 13.1). An ack
taken later than one core cycle after a NAK can still meet a replay that
is already chosen, so the far end must keep discarding duplicates in
every release. A part that reads 0x01 may be release 1.0, 1.1 or 1.2, and
software must assume that it sends the copy of M1. Every other register
and port behaves as in release 1.2. Release 1.3 is built from release
1.2's sources with eco/replay_egress_eco2.patch applied on top, and
signoff/replay_egress_eco2.toml judges it against that RTL and bench.

14.2 Logic
----------

The read multiplexer keeps release 1.2's value, 0x5245_0001, and the
answer stage puts in the revision. When access_addr selects BLOCK_ID,
ack_rdata takes bits 7:0 from the revision in place of result_value[7:0].
The Gray conversion of the nrx counters keeps reading result_value, and
no Gray-coded register lives at address 0x00. access_addr still holds the
access's address at the answer stage: a request enters the core through
a toggle and a two-flop synchronizer, served requests on the ring are at
least 7 clk_ring cycles apart, and the answer stage comes two core cycles
after the access.

The answer stage is taken rather than result_value's input because of
timing. The paths into result_value[7:0] had 30.3 to 41.6 ps of slack at
SS in release 1.2, many of them through the core reset's late enable, and
a select built from that enable missed by 222.8 ps in run E14. The direct
path from result_value into ack_rdata had 88.2 ps, and access_addr's
decode arrives early enough for it.

In the netlist, result_value[k] enters ack_rdata[k] through two pins of
the last gate of the bit, an AO32, AO332 or OA332 whose first input is
the direct load enable. Bits 0, 2, 3 and 4 take the value there, and bits
1, 5, 6 and 7 its complement. The change puts an AO22 multiplexer ahead
of those two pins. Its select is access_addr = 0, from the NAND2 that
decodes access_addr != 0 for the read multiplexer, through an inverter and
a buffer, and its other select is the same decode through a buffer of its
own, so that the decode takes two new loads. The gates and the spares
that they take are given in the following table. eco/block_revision.v
holds the gates and eco/block_revision.ports the nets and pins, and
build/replay_egress_eco2/spare_map.txt is the mapping's own record.

============ ======== ========================== ============================= ========
Gate         Cell     Inputs                     Spare                         Distance
============ ======== ========================== ============================= ========
u_nonzero    BUFx2    addr_nonzero               spare_ring_node_3_buf_0        2.2 um
u_select_in  INVx1    addr_nonzero               spare_ring_node_3_inv_1        4.5 um
u_select     BUFx2    u_select_in                spare_ring_node_11_buf_0       1.1 um
u_bit_0      AO22x1   select, tie, nonzero, b0   spare_ring_node_10_ao22_0     24.4 um
u_bit_1      AO22x1   select, tie, nonzero, b1   spare_ring_node_7_ao22_0       5.3 um
u_bit_2      AO22x1   select, tie, nonzero, b2   spare_ring_node_11_ao22_0      6.0 um
u_bit_3      AO22x1   select, tie, nonzero, b3   spare_ring_node_12_ao22_0     10.0 um
u_bit_4      AO22x1   select, tie, nonzero, b4   spare_ring_node_6_ao22_0       7.8 um
u_bit_5      AO22x1   select, one, nonzero, b5   spare_ring_node_4_ao22_0      14.2 um
u_bit_6      AO22x1   select, one, nonzero, b6   spare_ring_node_3_ao22_0       2.9 um
u_bit_7      AO22x1   select, one, nonzero, b7   spare_ring_node_15_ao22_0      9.9 um
u_one_5      INVx1    tie                        spare_ring_node_4_inv_0        1.1 um
u_one_6      INVx1    tie                        spare_ring_node_3_inv_0        1.6 um
u_one_7      INVx1    tie                        spare_ring_node_15_inv_1       0.9 um
============ ======== ========================== ============================= ========

The distance is from the spare to the place that the mapping aimed at.
The change takes 14 spares in 8 clusters of the ring node's region, and
the other 106 clusters keep every spare on its tie.

14.3 Revision bits
------------------

Input A2 of each bit's AO22 sets that bit of the revision. It stays on its
cluster's tie net (TIELOx1) for a 0 at the gate, or takes an inverter of
the same cluster whose input stays on the tie for a 1. A bit of the value
kind (0, 2, 3, 4) reads as A2, and a bit of the complement kind (1, 5, 6,
7) reads as its inverse, so revision 0x02 takes A2 = 0 on bits 0 to 4 and
A2 = 1 on bits 5, 6 and 7. A later metal change sets any bit by moving one
A2 between the tie net and an inverter output of the same cluster. Each
bit whose A2 is on the tie has a free inverter in its cluster, and a bit
whose A2 is on an inverter needs none. Cluster 3 keeps no free inverter,
which blocks nothing, since bit 6 would only return to the tie. Made with
this flow, such a change rewires the tie net and the A2 net within the
cluster, on M1 to M3, but section 14.4 applies to it as well.

14.4 Layers and masks
---------------------

Every signal net that the change does not touch is held with its wires.
A touched net keeps its wires except those that led only to the pins it
lost, which flow/eco2/cut_wires.py takes off on M1 to M5, and the router
adds the branches to its new pins. New wires are drawn on M2 to M5 with
pin access on M1, and a spare is taken only if its tie net runs no higher
than M5. The router also redrew two parts of touched nets on higher
layers: the M6 stub that had led result_value[1]'s complement to the
pins it lost, and an M6 and M7 jog of result_value[6]'s complement near
its register (run E16, 9 shapes on M6, 3 on M7). The change therefore
uses the masks M1 to M7 and V1 to V6, with M6, M7, V5 and V6 taking away
shapes only, and leaves V7 to V9, M8, M9, Pad and every base layer as in
release 1.2. A router that kept a touched net's wires on the held layers
would bring the change down to M1 to M5 and V1 to V4, and this is listed
as a limit of the release's flow.

14.5 ECO flow
-------------

The flow starts from release 1.2's final database, as make builds it, and
stops unless its DEF carries the checksum that release 1.2 was signed off
with (270217d1...). Each stage writes a database, and make starts again
from the stage whose inputs changed.

===== ================ ===========================================================
Step  Stage            Work
===== ================ ===========================================================
1     sources          release 1.2's patch and then release 1.3's applied to a
                       copy of the sources
2     synthesis        the changed RTL synthesized as release 1.0 was (85,777
                       cells), which the project's equivalence proof shows equal
                       to it
2a    reference        release 1.2's reference with the gates of step 3 added as
                       new cells, the reference of sign-off's equiv check, which
                       the project's proof shows equal to the changed RTL
3     spare mapping    each gate onto the nearest free spare of its cell in the
                       unit region of the logic it joins, within 40 um; inputs
                       moved from the tie to the logic, outputs connected, the
                       moved pins taken off their nets (map.odb, spare_map.txt)
4     wires            the touched nets' wires on lost pins cut, then the touched
                       nets routed on M2 to M5 while every other signal net is
                       held as a special net with its own wires, which are
                       checked unchanged afterwards (wires.odb)
5     timing           every mode at SS, TT and FF on the flow's extraction,
                       with 2 ps of setup and 7 ps of hold as the margins of
                       section 10.5 (final.odb)
6     last round       none is possible without new cells: a miss on sign-off's
                       extraction goes back to step 3 with another mapping
7     views            GDS, LEF, Liberty, netlist, SPEF, SDC and pin order
===== ================ ===========================================================

The mapping places a gate whose output takes start pins at the middle of
those pins, and the other gates at the middle of the drivers and mapped
gates on their nets. Among the gates of one kind, the one nearest to a
free spare is mapped first. A spare is free while every input is on its
cluster's tie net and its output is open. The stage stops with the gate,
its cell, its region and its place when no free spare lies within reach,
and a later metal fix reuses it with another gate netlist and port table.
The project's equivalence proof shows the final netlist equal to release
1.3's RTL, and make eco2-compare-netlists shows that release 1.2's and
release 1.3's final netlists differ only in the pins of the 14 used
spares and the 16 moved pins.

14.6 Timing of the change
-------------------------

On the flow's extraction of release 1.2's final database, the paths into
ack_rdata[7:0] had 88.2 ps of setup at SS in func, and the block's worst
path had 2.0 ps. In release 1.3 (run E16) the change's worst path, from
access_addr through addr_nonzero, the select buffer and an AO22 into
ack_rdata, has 28.6 ps, its hold at FF has 87.4 ps, and the block's worst
setup path is release 1.2's own at 2.0 ps. Release 1.0's worst path, from
u_window_control.nak_bitmap[26] to u_replay_buffer.fetch_pos[0], reads
3.1 ps on the flow's extraction in both releases. The sign-off figures
stand in section 14.8.

14.7 Frozen items
-----------------

The sign-off configuration of release 1.3 names release 1.2's final
database as the start and keeps its base layers (the same cells in the
same places, fill too), pins, pin order, outline and clock tree, and the
layers V7 to V9, M8, M9 and Pad. No cell is added, removed, moved or
resized, and no spare flop joins a clock tree, so the configuration lists
no exception. The frozen check of run E16's layout found 0 cells added,
removed, resized or moved and 31 nets rerouted.

14.8 Status
-----------

The change is signed off as release 1.3. Run E18, make -k eco2-signoff
with --record from a clean checkout of commit 89f0654, passed every check
of the sign-off command that applies to it, with setup met at SS by
3.6 ps in func on release 1.2's worst path and hold at FF by 4.3 ps in
every mode. On sign-off's extraction of that layout, the change's worst
path has 44.7 ps of setup, and release 1.0's worst path 3.5 ps. The
frozen check found no cell added, removed, resized or moved, 31 nets
rerouted, and every kept layer unchanged.
