=======================
replay_egress Interface
=======================

replay_egress receives native 256-byte flits as 1024-bit half-flits on its
West side, stores every sequenced flit in a replay buffer and sends it to the
optical line on its East side as a 272-byte extended flit, packed into
128-byte beats. The sibling ingress block delivers the far end's
acknowledgements on the North side and carries the native acknowledgements
back to the native end. A register ring node on the South side gives access
to the control and status registers. This document defines everything that is
seen at the ports and registers.

1. Ports
========

The ports are listed in the table below. A budget is the external delay,
counted from the mean clock arrival at the port registers, in the functional
mode. In the shift and capture modes every data port is timed against tclk
with 40% of its period each way.

=================== ===== ===== ========= ============== =============================================
Port                Dir   Width Clock     Budget         Description
=================== ===== ===== ========= ============== =============================================
clk_core            in    1                              core clock
clk_nrx             in    1                              native receive clock
clk_ltx             in    1                              line transmit clock
clk_ring            in    1                              register ring clock
tclk                in    1                              test clock
rst_core_n          in    1     async                    core reset, active low
rst_nrx_n           in    1     async                    native receive reset, active low
rst_ltx_n           in    1     async                    line transmit reset, active low
rst_ring_n          in    1     async                    ring reset, active low
nrx_data            in    1024  clk_nrx   in 500 ps      half-flit
nrx_flit_start      in    1     clk_nrx   in 500 ps      first half of a flit
nrx_valid           in    1     clk_nrx   in 500 ps      half-flit present
ltx_data            out   1024  clk_ltx   out 400 ps     line beat
ltx_valid           out   1     clk_ltx   out 400 ps     beat present
sib_ack_valid       in    1     clk_core  in 240 ps      acknowledgement message present
sib_ack_ready       out   1     clk_core  out 240 ps     message taken when valid is also high
sib_ack_data        in    64    clk_core  in 240 ps      acknowledgement message (section 3.2)
sib_native_valid    out   1     clk_core  out 240 ps     native message present
sib_native_ready    in    1     clk_core  in 240 ps      native message taken when valid is also high
sib_native_data     out   32    clk_core  out 240 ps     native message (section 3.4)
ring_in_data        in    8     clk_ring  in 4 ns        ring byte in
ring_in_frame       in    1     clk_ring  in 4 ns        frame marker in
ring_out_data       out   8     clk_ring  out 4 ns       ring byte out
ring_out_frame      out   1     clk_ring  out 4 ns       frame marker out
test_mode           in    1     static    none           0 in function, 1 in shift and capture
scan_en             in    1     tclk      see below      scan shift enable, test enable of clock gates
scan_in             in    32    tclk      see below      scan chain inputs
scan_out            out   32    tclk      see below      scan chain outputs
=================== ===== ===== ========= ============== =============================================

The minimum external delay is 0 at every port, so no port gets hold credit.
Every input is taken as driven by a BUFx2_ASAP7_75t_R and every output as
driving 5 fF. In the functional mode scan_in and scan_out are timed with 40%
of the period of the clock of the domain of their chain, and scan_en is held
at 0 (section 7). test_mode is held constant in every mode and is not timed.

Inputs are registered at the port and outputs come from registers. The ready
input sib_native_ready is the exception. It enables its output stage
directly, so that a transfer takes place in every cycle in which valid and
ready are both high. The reset inputs are asserted asynchronously and
released through a two-stage synchronizer in their own domain (section 8.1).

The top-level parameters are WINDOW_FLITS, the window depth in flits
(replay_egress Specification, section 11), and RING_NODE_ID, the ring node
address (8 bits, default 0x10).

2. Native receive (West)
========================

2.1 Half-flits
--------------

A native flit arrives as two half-flits on nrx_data in cycles with nrx_valid
high. Cycles with nrx_valid low carry nothing and may fall anywhere, also
between the two halves of a flit. A valid half-flit with nrx_flit_start high
is the first half of a flit when a first half is expected. The next valid
half-flit is always its second half, whatever its nrx_flit_start. A valid
half-flit with nrx_flit_start low when a first half is expected is discarded
and is a drop (missing flit start). The pairing of half-flits continues while
native receive is loading (section 8.3). A missing flit start raises no drop
and is counted nowhere when native receive is loading as the half-flit
arrives, or when any other case of verdict 1 (section 2.5) holds at its
verdict.

Byte k of the flit (k = 0 to 255) is carried in half k / 128 (integer
division) at nrx_data[8*(k%128)+7 : 8*(k%128)].

2.2 Native flit fields
----------------------

The block reads the fields in the following table. All 256 bytes are
carried to the line as they stand after FEC correction.

============ ========= ====================================================
Bytes        Bits      Field
============ ========= ====================================================
0 to 235               TLP area, carried and not read
236          [7]       SEQUENCED (1 for a payload flit with a sequence, 0 for a NOP)
236          [6:2]     reserved, carried
236          [1:0]     native sequence bits 9:8
237          [7:0]     native sequence bits 7:0
238 to 241             reserved, carried
242 to 249             CRC-64, big-endian (byte 242 holds crc[63:56])
250 to 255             FEC parity
============ ========= ====================================================

2.3 FEC
-------

The FEC works over GF(2^8) with the primitive polynomial 0x11D and
alpha = 0x02. The flit is split into three interleaves. Interleave i holds
the bytes k with k mod 3 = i, at position j = k div 3, so interleave 0 has
positions 0 to 85 and interleaves 1 and 2 have positions 0 to 84. A valid
interleave satisfies both syndromes:

* S0, the XOR of its bytes, is 0.
* S1, the XOR over j of byte_j * alpha^j, is 0.

The sender chooses the parity bytes to satisfy both. Bytes 250 and 253
belong to interleave 1, bytes 251 and 254 to interleave 2, and bytes 252 and
255 to interleave 0.

Each interleave is decoded alone. With S0 = S1 = 0 it is clean. With S0 and
S1 both non-zero and j = (log S1 - log S0) mod 255 a valid position of that
interleave, the byte at position j is corrected by XOR with S0. Every other
case is uncorrectable, and the flit is then uncorrectable.

2.4 CRC
-------

The CRC-64 uses the polynomial 0x42F0E1EBA9EA3693 (ECMA-182) with initial
value 0, no reflection and no final XOR. The message is bytes 0 to 241 in
order, each byte most significant bit first. The CRC is checked on the flit
after FEC correction.

2.5 Verdict
-----------

Native receive keeps the next expected native sequence (expected) and a
recovery flag. Each complete flit gets the first verdict of the following
list that applies:

1. At its write into the ingress crossing or at its verdict, native receive
   is loading after its own reset (section 8.3), the ingress crossing is not
   usable or is in the first cycle after it became usable again, or the drop
   event of a core reset (section 8.2) has not yet been raised. The flit is
   discarded quietly and counted nowhere.
2. The flit is uncorrectable (counted in NRX_FEC_UNCORRECTABLE) or fails the
   CRC (counted in NRX_CRC_ERRORS). It is dropped.
3. SEQUENCED is 0. The flit is a NOP, discarded quietly and counted in
   NRX_NOP_FLITS.
4. The sequence equals expected. If the ingress crossing has room for the
   whole flit, the flit is committed, expected advances by one and recovery
   ends. Otherwise the flit is dropped (crossing full).
5. The sequence is behind expected ((expected - seq) mod 1024 in 1 to 512).
   The flit is a duplicate, discarded quietly and counted in
   NRX_DUPLICATES.
6. The sequence is ahead of expected ((seq - expected) mod 1024 in 1 to
   511). During recovery the flit is discarded quietly. Otherwise it is
   dropped (gap).

A drop enters recovery and raises a drop event that carries expected as the
drop sequence. A drop also raises its event during recovery, so that the
native NAK is repeated. A missing flit start takes its verdict in pin order
with the flits around it.

The nrx counters count as follows:

* NRX_DROPS counts each drop event raised (CRC, FEC, crossing full, gap,
  missing flit start, and the reset cases of section 8). It counts no quiet
  discard, NOP or duplicate.
* An uncorrectable flit counts in NRX_FEC_UNCORRECTABLE alone, and not in
  NRX_CRC_ERRORS or NRX_FEC_CORRECTED, even when another of its interleaves
  was corrected.
* NRX_FEC_CORRECTED counts every checked flit with at least one corrected
  byte and no uncorrectable interleave, whatever its CRC and sequence
  outcome. A double error that the FEC takes for a single one therefore
  counts as corrected and as a CRC error.

Drop events reach the core one at a time. An event raised while another is
unanswered waits in a single queue entry, and a later event replaces the one
waiting there with its newer drop sequence. A waiting event never merges into
the one in flight.

3. Sibling interface (North)
============================

3.1 Handshakes
--------------

Both North channels use valid and ready on clk_core. A message is transferred
in every cycle in which valid and ready are both high. The sender must hold
valid and the data while ready is low. sib_ack_ready is a register and is low
only while the core is in reset, so a message is taken in every cycle in
which sib_ack_valid is high. sib_native_ready enables the output stage
directly.

3.2 Acknowledgement message
---------------------------

Each sib_ack_data message has the following layout.

======== ============ ============================================================
Bits     Field        Meaning
======== ============ ============================================================
[11:0]   ack_seq      cumulative acknowledgement, last extended sequence received in order
[12]     ack_valid    ack_seq is present
[17:13]  reserved     sent as 0, not read
[18]     restart_ack  the far end has taken a restart flit
[19]     nak_valid    nak_base and nak_mask are present
[31:20]  nak_base     first extended sequence NAKed
[63:32]  nak_mask     bit i set NAKs sequence nak_base + 1 + i
======== ============ ============================================================

3.3 Processing of acknowledgements
----------------------------------

The block processes one message per core cycle, independently of the native
side. It keeps the oldest unacknowledged extended sequence (oldest) and one
past the highest sequence sent since the last restart (sent_limit). A
sequence s is outstanding when (s - oldest) mod 4096 is less than
(sent_limit - oldest) mod 4096. A message is processed in three steps, in
this order:

1. While a restart is pending (section 4.4), every field except restart_ack
   is ignored. restart_ack = 1 ends the restart and is counted in RESTARTS,
   but only once a restart flit has been sent since the reset. Before that it
   is ignored too. restart_ack = 1 when no restart is pending is ignored.
2. With ack_valid = 1 and ack_seq outstanding, oldest becomes ack_seq + 1.
   The slots up to ack_seq are freed and their NAK bits cleared. An ack_seq
   that is not outstanding is ignored.
3. With nak_valid = 1, each NAKed sequence (nak_base, and nak_base + 1 + i
   for each set bit i of nak_mask) that is outstanding after step 2 sets its
   NAK bit. A NAKed sequence that is not outstanding is ignored.

ACKS_IGNORED counts each message that meets at least one of the following
conditions:

* A restart is pending and ack_valid or nak_valid is set.
* No restart is pending and restart_ack is set.
* ack_valid is set and ack_seq is not outstanding. A repeat of an earlier
  ack is such a case.
* A NAKed sequence is not outstanding after step 2.

A message with restart_ack alone is not counted while a restart is pending,
whether it ends the restart or comes before the first restart flit.
NAKS_ACCEPTED counts each message that newly set at least one NAK bit. A NAK
for a sequence whose bit is already set changes nothing and is not counted as
ignored.

3.4 Native message
------------------

Each sib_native_data message has the following layout.

======== ============= ==========================================
Bits     Field         Meaning
======== ============= ==========================================
[9:0]    native_seq    native sequence named by the message
[15:10]                0
[16]     nak           1 for a NAK, 0 for an ack
[31:17]                0
======== ============= ==========================================

A native message always names the confirmed native sequence. This is the
last native sequence that the core has stored in the replay buffer and that
native receive has taken over as its own copy. It is read in NATIVE_STATUS.
Because native receive holds every sequence that an ack names, an ack never
covers a flit that is not stored. The messages follow these rules:

* An ack of the confirmed sequence is sent whenever it has advanced beyond
  the sequence named by the last ack or NAK sent. Acks are coalesced, so one
  ack names the latest value.
* For each drop event the core sends exactly one NAK of the confirmed
  sequence, as soon as the confirmed sequence has reached the drop sequence
  minus one or passed it by less than 512, that is, once every flit committed
  before the drop is stored. A native replay that the native end starts by
  its own timer can carry the confirmed sequence past that value.
* A NAK due in the same cycle as an ack is sent first. The ack follows with
  the latest confirmed sequence.

NATIVE_NAKS_SENT counts the NAKs. An ack of n releases the native flits up
to n at the native end. A NAK of n asks the native end to send again from
n + 1.

With sib_native_ready high, the messages leave after the steps in the
following table, counted in edges of each clock. Native receive gives a
flit its verdict at the sixth clk_nrx edge after the edge that takes its
second half at nrx_data. A flit is stored when the writer assigns its
extended sequence (section 4.1).

=========================================== ==================================================
Step                                        Edges
=========================================== ==================================================
verdict of an expected flit to its store    1 clk_nrx, then 6 clk_core, and 2 clk_core more
                                            for each replay read that holds its bank group
store to the ack taken at the pins          1 clk_core, 6 clk_nrx, then 5 clk_core
verdict of a drop to the NAK taken          1 clk_nrx, then 9 clk_core, once the confirmed
                                            sequence has reached the drop sequence minus one
=========================================== ==================================================

On an idle block at the rated clocks an ack is thus taken about 20 ns, and a
NAK about 13 ns, after the second half at nrx_data. Only one confirmation
is on its way at a time, so under traffic one ack names several flits.

4. Transmit order
=================

4.1 Sequences and window
------------------------

Extended sequences are 12 bits wide and wrap at 4096. The block assigns the
next extended sequence (next_seq) to each native flit that it stores, once
both halves are written. The window holds the flits from oldest to
next_seq - 1. Their count is read in WINDOW_COUNT and never exceeds
WINDOW_FLITS. A slot is reused only after the cumulative ack has passed it.

4.2 Scheduler
-------------

The scheduler issues at most one flit per two core cycles, and only when the
line side has room. Each time it takes the first candidate of the following
list.

1. A restart flit, when one is due (section 4.4).
2. A selective replay. This is the outstanding sequence nearest to oldest
   whose NAK bit is set, and the bit is cleared.
3. A timer replay. This is the sequence at the replay pointer while the
   pointer differs from sent_limit. The pointer advances and the sequence's
   NAK bit is cleared.
4. A new flit. This is sent_limit while it differs from next_seq, and
   sent_limit advances.

New flits have replay = 0 in the header, and both kinds of replay have
replay = 1. TX_NEW_FLITS, TX_SELECTIVE_REPLAYS and TX_TIMER_REPLAYS count
the flits issued of each kind. Restart flits are counted in none of them.
From release 1.2 a replay that is cancelled at the issue stage (section 9)
is neither sent nor counted.

4.3 Replay timer
----------------

The replay timer counts core cycles while oldest differs from sent_limit. It
is cleared whenever oldest advances and when it expires. It expires after
REPLAY_TIMEOUT cycles of counting, and a REPLAY_TIMEOUT of 0 disables it. On
expiry the replay pointer is set to oldest, so that the flits from oldest to
sent_limit - 1 are sent again in order, and TIMER_EXPIRIES counts one. An
ack that passes the replay pointer moves the pointer to the new oldest. An
expiry at the core edge at which an ack moves oldest still takes effect:
TIMER_EXPIRIES counts it, and the go-back starts from the new oldest, so
the flits that the ack frees are not sent again.

4.4 Restart
-----------

After power-up and after every core reset a restart is pending. The block
first waits a quiet interval of exactly 2048 core cycles, counted from the
core edge at which the core leaves reset (section 8.1), during which every
acknowledgement message is ignored (section 3.3). The quiet interval does
not depend on REPLAY_TIMEOUT, so a value written during it neither shortens
nor lengthens it. It lasts about 1.39 us, longer than the
acknowledgement round trip of 80 m of fiber (replay_egress Specification,
section 11). A restart acknowledgement of a restart flit sent before the
reset therefore arrives while acknowledgements are still ignored.

A restart flit (kind restart, sequence equal to the next sequence to be
sent, which is 0 because the window is empty, native bytes all 0) is then
sent as soon as the line side has room. With room on the line side, the
first restart flit is chosen at the core edge that ends the interval, 2048
core cycles after the edge at which the core leaves reset. It is sent again
every timer interval, which is REPLAY_TIMEOUT core cycles or 2048 cycles
when REPLAY_TIMEOUT is 0, until a restart acknowledgement ends the restart
(section 3.3).
Until the restart ends no sequenced flit is sent and every other
acknowledgement field is ignored. The block may store native flits while the
restart is pending. WINDOW_COUNT shows the pending restart.

A restart flit always carries replay = 0, also when it is sent again.

5. Line transmit (East)
=======================

5.1 Extended flit
-----------------

An extended flit has 272 bytes, laid out as in the following table.

============ ==============================================
Bytes        Content
============ ==============================================
0 to 3       header
4 to 259     native flit bytes 0 to 255
260 to 271   RS parity
============ ==============================================

The header fields are listed below.

====== ======= ===========================================================
Byte   Bits    Field
====== ======= ===========================================================
0      [7:6]   kind, 01 data, 10 restart (00 is never sent, 11 is reserved)
0      [5]     replay, 1 when the flit is sent again
0      [4]     0
0      [3:0]   extended sequence bits 11:8
1      [7:0]   extended sequence bits 7:0
2      [7:0]   0x00
3      [7:0]   CRC-8 of bytes 0 to 2
====== ======= ===========================================================

The header CRC-8 uses the polynomial 0x07 with initial value 0, most
significant bit first and no final XOR.

5.2 RS code
-----------

The extended flit is protected by two interleaved RS(136,130) codes over
GF(2^8) with the primitive polynomial 0x11D and alpha = 0x02. Byte k belongs
to code k mod 2 at symbol index k div 2 (0 to 135). Symbols 0 to 129 are
data and symbols 130 to 135 are parity. A code word is the polynomial
c(x) = sum of c_j x^(135-j). The generator is
g(x) = (x - alpha^0)(x - alpha^1) ... (x - alpha^5). The code is systematic,
with parity equal to (data(x) x^6) mod g(x), and c_130 is the coefficient of
x^5.

5.3 Blocks and beats
--------------------

The line stream is made of 16-byte blocks. An extended flit fills 17 blocks,
byte m of the flit in block m div 16 of that flit at byte m mod 16. An idle
block is 16 bytes of 0x00. Because the kind field of a header is never 00,
an idle block can never be taken for a header.

A line beat holds 8 blocks, 128 bytes, with byte k of the beat on
ltx_data[8k+7 : 8k] and the blocks in stream order. ltx_valid is high for
every beat. When the line crossing is empty, ltx_valid is low and ltx_data
is 0, and such a cycle carries no block.

Flits are packed back to back across beats. A flit can start in any block of
a beat, and 8 flits fill exactly 17 beats. The block completes a partial beat
with idle blocks only when its own estimate of the line crossing's fill,
taken on the write side, is below two beats.
Otherwise the partial beat is kept for the next flit, so idle blocks never
take line cycles while flits wait.

With the line crossing empty, the first beat of a stored flit is on
ltx_data from the 9th or 10th clk_ltx edge after the core edge of its store,
or one edge later when the line crossing's synchronizer meets its resolution
window. Native flits arrive at most at 500 M a second, against 529.4 M on
the line, so between native flits the crossing can run empty, and ltx_valid
is then low for a line cycle. The fill estimate lags the read side, so when native flits
pause, as at the end of a burst, the last partial beat waits for its idle
blocks, and ltx_valid can be low for up to 6 line cycles before it leaves.
Once the crossing holds a beat at its read side, a beat leaves in the next
line cycle, and while the scheduler has flits to issue (after a NAK, a
timer expiry or the end of a restart) a beat leaves in every line cycle.

5.4 Far-end alignment
---------------------

The far end must find headers with the following rule. A header is expected
in the block after the 17th block of the previous flit. An idle block where a
header is expected means that the rest of that beat is idle, and the next
header is expected in block 0 of a later beat.

After every reset of the line crossing (rst_ltx_n or rst_core_n, and
power-up) the flit cut by the reset and its partial beat are discarded.
Flits issued while the crossing is down are not sent either and stay in the
window. Once the crossing is usable and no issued flit is in flight, the
block sends three idle beats (24 idle blocks) before the next header, which
starts in block 0 of a beat. The far end, wherever it stood in the cut
flit, has taken its last block within the first 16 idle blocks, so it finds
an idle block where it expects a header and then follows the rule above.

6. Register ring (South)
========================

6.1 Frame
---------

ring_in_frame is high for each byte of a frame. A register access frame has
the 7 bytes listed below.

====== ===================================================================
Byte   Content
====== ===================================================================
0      destination node
1      command, [0] write, [1] done, [2] error, [7:3] carried
2      register address
3      data bits 7:0
4      data bits 15:8
5      data bits 23:16
6      data bits 31:24
====== ===================================================================

The ring master must separate frames by at least 4 idle ring cycles.

6.2 Forwarding and service
--------------------------

The node forwards every byte with a fixed delay of 6 ring cycles, so that
ring_out_data and ring_out_frame equal ring_in_data and ring_in_frame of 6
cycles earlier. A frame is served when its destination equals RING_NODE_ID,
its done bit is 0 and it is at least 7 bytes long. Bytes after the seventh
pass unchanged. Every other frame passes unchanged.

A served read replaces the data bytes with the register value. A served
write performs the write and forwards the data bytes unchanged. Both set
done. The node sets done and error, sends data bytes of 0 on a read, and
performs no write in the following cases:

* The core domain is in reset.
* A read has not been answered by the time the command byte leaves the node.
* A write finds the register access channel still busy with an earlier
  request.

The command byte leaves the node one ring cycle after the last data byte
arrives, before a write can be answered. For a write, error therefore shows
only that the core domain was in reset or the channel was busy when the
command byte left. A write whose request has left the node is lost without
an error when a core reset starts just after. A served write takes effect
before a frame that follows at the minimum spacing sends its request, so a
read in that frame returns the written value.

6.3 Registers
-------------

The registers are listed in the table below. They are 32 bits wide and
addressed by an 8-bit index. Writes to read-only or unmapped addresses are
ignored, and reads of unmapped addresses and of unlisted bits return 0.
Counters wrap. The nrx counters are 16 bits wide in bits 15:0, and reset
with rst_nrx_n. All other registers reset with rst_core_n. The nrx counters
reach the core through Gray-coded synchronizers, so a read shows a count a
few core cycles old.

====== ======================= ====== ============ =====================================================
Addr   Name                    Access Reset        Content
====== ======================= ====== ============ =====================================================
0x00   BLOCK_ID                RO     see below    [31:16] block code 0x5245, [15:8] 0, [7:0] revision
0x01   SCRATCH                 RW     0            [31:0] free for software
0x02   REPLAY_TIMEOUT          RW     0x0000_0800  [15:0] replay timeout in core cycles, 0 disables the replay timer
0x04   WINDOW_STATUS           RO     0            [11:0] next_seq, [27:16] oldest
0x05   WINDOW_COUNT            RO     0x0001_0000  [9:0] flits held in the window, [16] restart pending
0x06   NATIVE_STATUS           RO     0x3FF        [9:0] confirmed native sequence
0x08   TX_NEW_FLITS            RO     0            new flits sent
0x09   TX_SELECTIVE_REPLAYS    RO     0            selective replays sent
0x0A   TX_TIMER_REPLAYS        RO     0            timer replays sent
0x0B   TIMER_EXPIRIES          RO     0            replay timer expiries
0x0C   NAKS_ACCEPTED           RO     0            messages that newly set a NAK bit
0x0D   ACKS_IGNORED            RO     0            messages with an ignored field
0x0E   NATIVE_NAKS_SENT        RO     0            native NAKs sent
0x0F   FLITS_LOST_AT_RESET     RO     not reset    WINDOW_COUNT[9:0] at the first core clock edge of the last core reset, undefined after power-up
0x10   NRX_FEC_CORRECTED       RO     0            flits with a corrected byte
0x11   NRX_FEC_UNCORRECTABLE   RO     0            uncorrectable flits
0x12   NRX_CRC_ERRORS          RO     0            flits failing the CRC
0x13   NRX_DROPS               RO     0            drops
0x14   NRX_NOP_FLITS           RO     0            NOP flits
0x15   NRX_DUPLICATES          RO     0            duplicate flits
0x16   RESTARTS                RO     0            restart handshakes completed
====== ======================= ====== ============ =====================================================

BLOCK_ID is a constant of each release, given in the following table. A
revision of 0x02 or more means that a replay chosen at the edge at which
an ack frees its flit is cancelled (section 9). A part that reads revision
0x01 must be taken to send such a replay once more, as releases 1.0 and
1.1 do. In every release a replay chosen before the ack can still be
sent, so the far end discards duplicates whatever the revision.

======== ============= ====================================================
Release  BLOCK_ID      Replay of a flit freed at the edge of its choice
======== ============= ====================================================
1.0      0x5245_0001   sent once more, discarded by the far end
1.1      0x5245_0001   sent once more, discarded by the far end
1.2      0x5245_0001   cancelled at the issue stage
1.3      0x5245_0002   cancelled at the issue stage
======== ============= ====================================================

A read returns all fields of a register from one core cycle. A core counter
is updated one core cycle after its event. The events of NAKS_ACCEPTED and
ACKS_IGNORED come three core cycles after the message is taken, and every
other core event comes one cycle after its cause.

7. Test pins
============

test_mode is 0 in the functional mode and 1 in the shift and capture modes,
and may change only while every reset is asserted. With test_mode = 1 every
domain runs on tclk and each reset input drives its domain's reset directly,
without the synchronizer. scan_en selects shift and is the test enable of
every clock gate. The chip must hold scan_en at 0 whenever test_mode is 0,
since the functional timing takes it as constant 0 and no path from it is
timed in that mode. scan_in and scan_out connect the 32 scan chains, which
are stitched in the layout. In the RTL scan_in is not read and scan_out is 0.

8. Reset behaviour at the ports
===============================

8.1 Assertion and release
-------------------------

A reset input takes effect inside its domain as soon as it is asserted. The
handshake outputs sib_ack_ready, sib_native_valid and ring_out_frame, and
ring_out_data with ring_out_frame, are forced low at once by the reset of
their domain, before any clock edge. All other registers are reset at the
next edge of their domain clock, which must run during the reset. On release the domain's registers leave reset at the
third rising edge of its clock after the reset input rises, or the fourth
when the rise falls within the resolution window of the synchronizer. No port
accepts a transfer while the logic behind it is in reset.

The other domains see a reset through two-flop synchronizers in both
assertion and release. Each clock crossing that a reset touches is cleared on
both sides, and both sides of a crossing report not ready until each sees the
other out of reset and its pointer at zero.

8.2 Core reset alone
--------------------

While rst_core_n is asserted, sib_ack_ready and sib_native_valid are low and
sib_ack_data is not read. The window is emptied, so the flits that it held
are lost. Their number is kept in FLITS_LOST_AT_RESET. Every other core
register returns to its reset value.

The ingress crossing is cleared, so the native flits in it are lost. They
were never acknowledged to the native end. Native receive keeps its copy of
the confirmed sequence and sets expected to that copy plus one, enters
recovery and counts one drop in NRX_DROPS. Its drop event reaches the core
after the core leaves reset. Until that event arrives the core sends no
native message and takes no flit from the ingress crossing. It then takes the
drop sequence minus one as its confirmed sequence and sends a NAK of it, and
the native end sends again from the first flit not stored. Flits that arrive
while the ingress crossing is still in its reset handshake, or before the
drop event is raised, are discarded quietly (section 2.5).

The line crossing is cleared, and the beats in it are discarded. ltx_valid
and ltx_data are 0 from the fourth clk_ltx edge after rst_core_n falls, or
the fifth when the fall meets the resolution window of the line side's
synchronizer. After the core leaves reset the line side sends three idle
beats (section 5.4), and the restart flit follows after the quiet interval
of section 4.4.

Ring accesses while the core is in reset are answered with error (section
6.2).

8.3 Native receive reset alone
------------------------------

While rst_nrx_n is asserted, nrx_valid is ignored and the nrx counters are
0. The ingress crossing is cleared, so the native flits in it are lost before
they were acknowledged. A flit of which only the first half has reached the
replay buffer gets no extended sequence, and its slot is written again.

Native receive leaves reset in loading, with expected = 0 and a confirmed
sequence of 1023, and discards every flit. After the reset ends, the core
sends it the last native sequence stored in the replay buffer. Native
receive takes that value as its confirmed sequence, sets expected to it plus
one, leaves loading, enters recovery and counts one drop. The core then sends
a NAK of that sequence, and the native end sends again from the next flit.

The window, the line and the ring are not affected.

8.4 Line transmit reset alone
-----------------------------

While rst_ltx_n is asserted, ltx_valid and ltx_data are 0 from the first
clk_ltx edge. The line crossing is cleared, and the core pauses the
scheduler until the crossing is usable again. The line then restarts as
section 5.4 describes. The flits lost in the crossing and the cut flit stay
in the window and are sent again after a NAK from the far end or a timer
expiry. The native side and the acknowledgement path are not affected.

8.5 Ring reset alone
--------------------

While rst_ring_n is asserted, ring_out_frame and ring_out_data are 0 and the
ring input is ignored. Frames that pass the node during the reset are lost
or cut. The registers keep their values. After release the output stays idle
for 6 ring cycles. A frame whose first byte is taken at the edge at which the
node leaves reset (section 8.1) or later is served. A frame already in
progress at that edge is forwarded undecoded, without the bytes taken before
it, up to the next idle ring cycle.

8.6 Power-up
------------

With every reset asserted together and released, native receive starts with
expected = 0, and both native receive and the core start with a confirmed
sequence of 1023. After the
drop event the native end receives a NAK of 1023, which asks it to start
from sequence 0. When the core and native receive resets end within a few
cycles of each other, the drop event can be raised twice and the NAK of 1023
then comes twice. The line sends three idle beats, and the restart flit
follows after the quiet interval of section 4.4.

9. Requests that meet
=====================

The table below gives the outcome wherever two requests can meet on one
sequence, slot, register or channel.

=============================================================== ================================================================
Case                                                            Outcome
=============================================================== ================================================================
ack and NAK in one message                                      The outcome is that of applying the ack first and checking the
                                                                NAK against the new window.
NAK for a sequence already acknowledged                         The NAK of that sequence is ignored, whether the ack came in the
                                                                same or an earlier message, and the message counts in
                                                                ACKS_IGNORED.
NAK for a sequence whose NAK bit is already set                 No change.
NAK for a flit whose replay has been chosen                     A NAK taken at the North pins at the edge before the choice or
                                                                later sets the bit again, and the flit is sent once more. One
                                                                taken earlier finds the bit set and changes nothing.
NAK bit set for a flit that the timer replay reaches            The timer replay sends it and clears the bit. If the selective
                                                                replay sent it first, it is sent twice.
ack that frees a flit whose read has started                    The flit is sent in full with its stored data. The read holds
                                                                its bank group for both halves, and the writer cannot reach the
                                                                slot before the read ends.
ack that frees a flit at the edge at which its replay is        Releases 1.0 and 1.1: the flit is sent in full once more and
chosen                                                          counted. From release 1.2: the replay is cancelled in the next
                                                                cycle, and the flit is neither sent nor counted. The macro still
                                                                reads it, and the data is dropped.
ack taken one core cycle after the NAK of the same flit         Releases 1.0 and 1.1: the flit can be sent once more. From
                                                                release 1.2: it is never sent again.
ack taken two or more core cycles after the NAK of the same     The scheduler can choose the flit before the ack reaches the
flit                                                            window, and it is then sent in full. From release 1.2 its header
                                                                enters the line crossing no later than 6 core cycles after the
                                                                edge at which the ack is taken.
ack of a sequence not yet sent                                  Ignored and counted in ACKS_IGNORED.
timer expiry during a timer replay                              The replay pointer returns to oldest.
timer expiry on the edge at which a new flit is issued          The new flit is part of the go-back.
ack that passes the replay pointer                              The pointer moves to the new oldest.
timer expiry at the edge at which an ack moves oldest           The expiry counts, and the go-back starts from the new oldest.
read and write on one bank group in one cycle                   The read goes first and keeps the group for both halves. The
                                                                writer waits, and the ingress crossing takes up the delay.
                                                                Replays that keep one bank group busy at the line rate, such as
                                                                back-to-back replays of one flit, hold the writer below the
                                                                native rate, so the ingress crossing can fill and drop the next
                                                                expected flit (crossing full) while the window has room.
window full                                                     The writer stops. Once the ingress crossing is full, the next
                                                                expected flit is dropped (crossing full), as it can be with
                                                                room in the window (read and write on one bank group, above).
restart flit due while other flits wait                         The restart flit goes first. No sequenced flit is sent until the
                                                                restart ends.
acknowledgement in the quiet interval after a reset             Ignored (section 4.4). The message counts in ACKS_IGNORED when
                                                                ack_valid or nak_valid is set.
restart_ack before the first restart flit after a reset         Ignored, and the restart goes on.
restart_ack when no restart is pending                          Ignored and counted in ACKS_IGNORED.
restart_ack with ack or NAK fields in one message               The restart ends if a restart flit has been sent since the
                                                                reset. The other fields are ignored and counted in ACKS_IGNORED.
drop while another drop event is unanswered                     The new event waits in the single queue entry, replacing any
                                                                event already waiting there.
flit completed during a reset handshake of the ingress crossing Discarded quietly (section 2.5).
native NAK and ack due in one cycle                             The NAK is sent first.
sib_native_ready low while messages are due                     The message in the output stage is held. Later acks are
                                                                coalesced, and each NAK is sent.
flit start high where a second half is expected                 The half-flit is taken as the second half.
register write and counter event in one cycle                   The write is ignored (read-only), and the event is counted.
register read and counter event in one cycle                    The order is free, and the read returns either value.
write of REPLAY_TIMEOUT while the timer runs                    The new value applies one core cycle later. A value at or
                                                                below the running count expires the timer one cycle later.
read of an nrx counter during an nrx reset                      For a few core cycles the read can return a value that is
                                                                neither the old count nor 0.
ring access while the core is in reset                          done and error are set, read data is 0, and no write is made.
ring write while the register access channel is busy            done and error are set, and no write is made.
core reset just after a ring write request has left the node    The write is lost, and no error is set.
ring reset during an access                                     The frame is lost or cut. A write may or may not take effect.
frame in progress when rst_ring_n is released                   Forwarded undecoded from the edge at which the node leaves
                                                                reset up to the next idle ring cycle (section 8.5).
frame for this node with done set                               Passed unchanged.
frames separated by fewer than 4 idle ring cycles               Not allowed. The outcome is undefined.
reset of the line crossing in mid-flit                          The cut flit and its partial beat are discarded, and flits
                                                                issued while the crossing is down stay in the window (section
                                                                5.4).
rst_core_n and rst_nrx_n asserted together or overlapping       The native side restarts as at power-up (section 8.6). The
                                                                native end receives a NAK of 1023, once or twice, and the
                                                                order of release is free.
rst_core_n and rst_ltx_n asserted together or overlapping       As a core reset alone (section 8.2). The line restarts once both
                                                                are released and the line crossing's reset handshake has
                                                                ended, and the order of release is free.
any other two resets together                                   Each domain behaves as after its own reset alone (sections
                                                                8.3 to 8.5), and the order of release is free.
=============================================================== ================================================================
