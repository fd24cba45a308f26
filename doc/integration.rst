===============================
replay_egress Integration Notes
===============================

replay_egress sits between the native PHY on its West side and the line
SerDes on its East side. The sibling ingress block abuts its North side, and
the register ring and the test pins reach it on the South side. It is
delivered as a hard block with five clocks and four asynchronous resets. Its
function, clocks and floorplan are given in replay_egress Specification, and
every port, field and register in replay_egress Interface.

1. Clocks
=========

The clocks, their sources and the conditions on them are listed in the
following table. Frequencies and uncertainties are given in replay_egress
Specification, section 2.

=========== ===================== ==============================================================
Clock       Source                Conditions
=========== ===================== ==============================================================
clk_core    chip PLL              must run while rst_core_n is asserted
clk_nrx     native PHY receive    must run while rst_nrx_n is asserted
clk_ltx     line SerDes transmit  must run while rst_ltx_n is asserted
clk_ring    register ring         must run while rst_ring_n is asserted
tclk        tester                drives every domain when test_mode is 1
=========== ===================== ==============================================================

The functional clocks are asynchronous to each other, and no phase relation
is needed between them. Every register resets synchronously, so a domain
resets only while its clock runs. A reset that touches a crossing also needs
the clock of the other side to run, because that side takes the reset
through a synchronizer. The port budgets count from the clock arrival at the
port registers, so the chip's timing of those ports must include the block's
clock insertion delay, which the Liberty views carry.

2. Resets
=========

2.1 Sequencing
--------------

At power-up all four resets are asserted with the clocks running and are
released in any order. test_mode may change only while every reset is
asserted. The registers can be reached over the ring once both rst_ring_n
and rst_core_n are released. REPLAY_TIMEOUT and SCRATCH return to their
reset values at every core reset, so software that changed them must write
them again after one. The quiet interval of the restart after a core reset
is 2048 core cycles whatever REPLAY_TIMEOUT holds (replay_egress Interface,
section 4.4), so REPLAY_TIMEOUT may be written at any time after the reset.
A smaller value sets how often the restart flit is repeated once the quiet
interval has passed.

Each domain samples the other domains' resets through two-flop
synchronizers, in assertion and in release. A reset must therefore stay
asserted for at least three periods of the slowest clock among its own
domain and the domains that it touches, so that every synchronizer samples
it. The minimum for each reset is derived in the following table.

=========== ============================== ==================
Reset       Domains touched                Minimum assertion
=========== ============================== ==================
rst_core_n  nrx, ltx, ring                 3 x 10 ns = 30 ns
rst_nrx_n   core                           3 x 1 ns = 3 ns
rst_ltx_n   core                           3 x 0.89 ns = 2.7 ns
rst_ring_n  core                           3 x 10 ns = 30 ns
=========== ============================== ==================

2.2 Each reset alone
--------------------

Each reset may be asserted alone at any time, also in mid-traffic. The
block recovers without help from the chip beyond the obligations of section
3, as the following table summarises. The port behaviour is given in
replay_egress Interface, section 8.

=========== ========================================================================
Reset       Effect seen by the neighbours
=========== ========================================================================
rst_core_n  The window is lost and counted in FLITS_LOST_AT_RESET. Those of its
            flits already acknowledged to the native end are not sent again. The
            native end receives a NAK and sends again from the first flit not
            stored. The far end receives idle beats and, one replay-timer
            interval after the reset, a restart flit that it must answer.
rst_nrx_n   The native end receives a NAK and sends again from the first flit not
            stored. The line continues.
rst_ltx_n   The far end receives a cut flit, idle beats and then a flit in block 0
            of a beat. The lost flits are sent again after its NAK or a timer
            expiry.
rst_ring_n  A frame passing the node is lost or cut. The registers keep their
            values.
=========== ========================================================================

2.3 Resets together
-------------------

Resets may also be asserted together or overlap, in any order of release.
The effects of the pairs that share state are listed in the following
table, and every other pair acts as each reset alone. The outcomes are
given in replay_egress Interface, section 9. The testbench asserts all four
resets together at power-up, and from release 1.3 it asserts two pairs in
mid-traffic, the core reset with the line transmit reset and the native
receive reset with the core reset, each at eight offsets and orders. Every
other pair in mid-traffic rests on the single-domain rules and was not
simulated.

======================== ==============================================================
Resets                   Effect seen by the neighbours
======================== ==============================================================
all four                 Power-up. The native end receives a NAK of 1023, once or
                         twice, and starts from native sequence 0. The far end receives
                         idle beats and then a restart flit.
rst_core_n, rst_nrx_n    As at power-up on the native side. The block expects native
                         sequence 0 next, so the native link must restart its
                         sequence numbering as at power-up. The line acts as for
                         rst_core_n alone.
rst_core_n, rst_ltx_n    As rst_core_n alone. The restart flit follows once both are
                         released.
======================== ==============================================================

3. Obligations of the neighbours
================================

3.1 Native end
--------------

The native PHY sends each flit as two half-flits, the first with
nrx_flit_start high. The West side has no ready, and a flit that finds no
room is dropped and answered with a NAK. The native link layer must keep
each flit until an ack names it or a later sequence, and on a NAK of n it
must send again from n + 1. After power-up the NAK of 1023 can arrive twice.

3.2 Sibling ingress block
-------------------------

The sibling delivers the far end's acknowledgement messages in the order in
which the far end made them, holds valid and data while sib_ack_ready is low,
and sends the reserved bits as 0. It carries the native acks and NAKs to the
native end in the order in which the block sends them. The 240 ps budgets of
the North ports assume that the sibling abuts the North edge.

3.3 Far end
-----------

The far end must meet the following rules:

* On a restart flit it takes the flit's sequence as the next expected one,
  drops any partial state, and answers with one restart acknowledgement for
  each restart flit that it takes.
* It sends its acknowledgements in order, so that every acknowledgement made
  before it saw a restart flit reaches the block ahead of the restart
  acknowledgement.
* Its acknowledgement round trip, from a flit at ltx_data to the
  acknowledgement at sib_ack_data, is shorter than the quiet interval of the
  restart, 2048 core cycles.
* It finds headers with the alignment rule of replay_egress Interface,
  section 5.4, and counts no block in a cycle with ltx_valid low.
* It discards a flit that it has already received, because a flit can be
  sent more than once.
* It does not depend on the replay bit of a restart flit.

3.4 Ring master
---------------

The ring master separates frames by at least 4 idle ring cycles and checks
the done and error bits of each returned frame. A frame that comes back with
error set, or without done, was not served and can be sent again. The node
address is the parameter RING_NODE_ID.

4. Pins
=======

The pins are placed by side and layer as replay_egress Specification,
section 9.3, gives. The native PHY connects on the West edge, the line SerDes
on the East edge, the sibling on the North edge above the centre of the
block, and the ring and tester on the South edge. Data pins keep bit order,
with bits 0 to 511 in the upper half of their edge. The exact order is
delivered as the pin order view. Signals use M1 to M7, and the block's power
grid reaches M9, where the chip feeds it at its bump pads.

5. Timing budgets at the ports
==============================

The budget of every port is given in replay_egress Interface, section 1.
Each budget is the external delay that the chip may use, counted from the
clock arrival at the port registers inside the block. The minimum external
delay is 0, so the block meets hold at its inputs with no help from the chip,
and the chip must meet hold at its own registers for outputs that can change
at once after the edge. Each input is assumed to be driven by a
BUFx2_ASAP7_75t_R of its own, and each output to drive no more than 5 fF, so
a longer chip wire needs a buffer next to the pin.

6. Hand-off views
=================

The views in the following table are built by the Makefile from one sign-off
run.

================ ================================================================
View             Content
================ ================================================================
GDS              layout of the block with its macros
LEF              abstract with pins, obstructions and the power grid pins
Liberty          timing model of the ports, one file each for SS, TT and FF, each
                 written with that corner alone loaded
netlist          routed netlist with the scan chains
SPEF             parasitics of the routed block as sign-off extracts them, one file
                 each for SS, TT and FF
SDC              constraints for the func, shift and capture modes
pin order        edge, order, layer, position and clock of every pin
================ ================================================================

Sign-off extracts the routed layout once and uses the same parasitics at
every corner, so the three SPEF files are equal. Each Liberty model is
timed with that SPEF, its own corner's cell views alone and the func
constraints without set_driving_cell, because a driving cell would be
counted into every arc and give the chip too much hold. In the pin order
the clock column names the clock that each port is timed against in the
func mode, and tclk for the test pins. Supply pins are listed as the top
face, since their straps cover the block.

The views are written into one folder with a manifest that holds the commit
and the checksum of each file (``make manifest``). Before hand-off the LEF,
each Liberty model and the pin table are read back against the netlist's
ports (``make check-views``), which requires the same port bits with the same
directions and the VDD and VSS pins in every view.

7. Test mode
============

The tester sets test_mode to 1 under reset and then drives every domain from
tclk, at up to 200 MHz in shift and 100 MHz in capture. In test mode the reset
synchronizers are bypassed, so each reset input drives its domain's reset
directly and is timed like a data input. scan_en is 1 during shift and is
free in capture. The chip must hold scan_en at 0 whenever test_mode is 0,
because the functional constraints and the hand-off func SDC take it as
constant 0, so that scan flops and clock gates never see it in function.
The 32 chains run from scan_in[i] to scan_out[i], and each chain lies in one
clock domain, as the following table gives for the routed block of the
release run R12.

========  ==========  ==========================
Domain    Chains      Registers in each chain
========  ==========  ==========================
core      0 to 15     465 or 466
nrx       16 to 28    443 or 444
ltx       29 and 30   524 or 525
ring      31          148
========  ==========  ==========================

The macros are not scanned, and their outputs are unknown to the tester until
they have been written.

8. Supplies and IR drop
=======================

The block has one supply pair, VDD and VSS, on M8 and M9 straps of 1.6 um at
a 5.6 um pitch. The chip feeds them at the footprints of its bump pads on M9,
16 um pads on a 50 um array with VSS offset by 25 um, which give 408 VDD and
315 VSS feed points over the block. The static drop inside the block, from
those points to the cells, is 1.23% of 0.7 V on the worst rail (8.6 mV on
VDD, 8.2 mV on VSS) with 251 mW at TT, of which 144 mW is the stated SRAM
power, in the release run R12. The drop limit of 2% is shared between the levels, because their drops
add, so the chip's grid from the supply to the block's feed points must stay
within the remaining 0.77% (5.4 mV) on each rail.

9. Sibling abutment
===================

The North pins face the sibling ingress block. Its ports must abut the
North edge above the centre of the block with the same order and layers
(M5 and M7), and its registers must meet the 240 ps budget of each way, so
both blocks register their ports next to the edge. The two blocks share
clk_core and rst_core_n. Port budgets count from the clock arrival at the
port registers, so any difference between the two blocks' clock arrivals
comes out of the 240 ps.

10. Estimates
=============

The kit's SRAM views are typical only and serve every corner. Every figure
that rests on them is an estimate: slack at the macro pins and on the replay
read, hold at the macro inputs, the macros' power and the IR drop.


11. Compact derivative
======================

replay_egress_compact is the same block on a smaller die, built from the
same netlist (replay_egress Specification, section 12). Its ports, their
budgets, the resets, the test mode and the obligations of the neighbours
are those of the sections above. It is signed off as release 1.1 (run
C31 at commit 9355735), and its views come from that run. What differs
is given in the following table.

=================== ================================ ==================================
Item                Release 1.0                      Compact derivative
=================== ================================ ==================================
die                 274.43 x 372.06 um, 102,104 um2  246.35 x 362.07 um, 89,196 um2
core                272.27 x 369.90 um               244.19 x 359.91 um
field               centred, 20 um spine             on the South core edge, 12 um spine
North pins          above the field's middle         above the field's middle and the
                                                     7.9 um North strip
bumps on M9         48 VDD, 35 VSS                   35 VDD, 35 VSS
views               build/replay_egress/views        build/replay_egress_compact/views
=================== ================================ ==================================

The pin order keeps release 1.0's edges, layers and bit order, with the
positions of the new edges. The exact order is delivered as the pin order
view of the derivative. Its core tree is later than release 1.0's (321.8
to 367.1 ps at SS), which the Liberty views carry. The static drop inside
the derivative is 1.21% on VDD (8.5 mV) and 1.73% on VSS (12.1 mV) with
265 mW at TT in run C31, so the chip's grid must stay within the
remaining 0.79% (5.5 mV) on VDD and 0.27% (1.9 mV) on VSS. These drop
figures rest on the typical-only SRAM views and are estimates.

12. Release 1.2
===============

Release 1.2 is release 1.0's routed block with one functional change and
spare cells, made on release 1.0's final database (replay_egress
Specification, section 13). Every cell of release 1.0 keeps its place,
and the ports, pins, outline, clock trees, timing budgets, resets, test
mode and the obligations of the neighbours are those of the sections
above. What changes for the chip is given in the following table.

=================== ================================ ==================================
Item                Release 1.0                      Release 1.2
=================== ================================ ==================================
replay at the ack   a replay chosen at the edge at   cancelled at the issue stage,
edge                which an ack frees its flit is   neither sent nor counted
                    sent once more and counted
ack after the NAK   the flit may be sent once more   an ack taken one core cycle after
                                                     the NAK stops the replay; later,
                                                     the header enters the line
                                                     crossing by 6 cycles after the ack
TX_SELECTIVE and    count chosen replays             count replays sent
TX_TIMER replays
spare cells         none                             114 clusters, 1,482 cells, with
                                                     every input tied low
views               build/replay_egress/views        build/replay_egress_eco1/views
=================== ================================ ==================================

The far end sees fewer duplicates and no other change of the line
format. A metal-only change later can use the spares: each cluster holds
a tie cell, two NAND2, two NOR2, two inverters, a buffer, an AOI21, an
OAI21, an XOR2, an AO22 and a scan flop, and the spare report
(``make eco1-spares``) lists them by unit region.

13. Release 1.3
===============

Release 1.3 is release 1.2's routed block with a revision field in
BLOCK_ID, made by a change of wires and vias alone from release 1.2's
spare cells (replay_egress Specification, section 14). Every cell keeps
its type, size and place, and the ports, pins, outline, clock trees,
timing budgets, resets, test mode and the obligations of the neighbours
are those of release 1.2. A wafer with release 1.2's base layers takes
release 1.3's metal masks.

Software tells the releases apart by BLOCK_ID, as the following table
gives. Releases 1.0, 1.1 and 1.2 read the same value, so software must
treat a part that reads 0x5245_0001 as one that sends the replay chosen
at the edge at which an ack frees its flit once more. The far end
discards that copy as a duplicate, as it discards every copy of a replay
chosen before its ack, in every release. Revision 0x02 or more means that
the replay chosen at the ack's edge is cancelled.

======== ============= ==================================== =======================================
Release  BLOCK_ID      Replay at the ack's edge             Views
======== ============= ==================================== =======================================
1.0      0x5245_0001   sent once more                       build/replay_egress/views
1.1      0x5245_0001   sent once more                       build/replay_egress_compact/views
1.2      0x5245_0001   cancelled                            build/replay_egress_eco1/views
1.3      0x5245_0002   cancelled                            build/replay_egress_eco2/views
======== ============= ==================================== =======================================

The masks of the change are M1 to M7 and V1 to V6, of which M6, M7, V5
and V6 only lose shapes. V7 to V9, M8, M9, Pad and every base layer are
release 1.2's. The revision bits are set by the A2 input of eight AO22
spares in the ring node's region, each on its cluster's tie cell or an
inverter of it, so a later metal change can set any bit of the revision.
