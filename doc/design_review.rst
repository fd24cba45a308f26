===========================
replay_egress Design Review
===========================

The architecture of replay_egress was reviewed before any design work,
against the requirements alone, by reviewers who had no part in writing it.
Each fault was shown with a concrete failing case, and the architecture was
changed as stated below. No requirement was eased. Findings R1 to R11 come
from the first review. Cases S1 to S5 come from a second review of the
revised architecture, which worked the reset of each domain alone. S2b is a
further failing case of S2, and its fix changed the restart. Findings D1 to
D7 come from a review of the compact derivative's plan (section 3).

1. Findings
===========

Each finding is listed in the following table with its failing case, its
severity, the fix, and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Native flit 100 fails the CRC and flit 101 is stored. The cumulative
       native ack of 101 releases 100 at the native end, so 100 is lost. An
       overflow of the ingress crossing loses flits in the same way, and a
       NAK built from a drop count can overtake flits still in the crossing,
       so a native replay stores flits twice and out of order.
     - high
     - Native receive commits only the expected native sequence, discards
       every flit after a drop until the dropped one comes again, and
       discards duplicates. The drop reaches the core as a held sequence with
       a toggle. Native acks and NAKs name only the last sequence stored.
     - bench runs native_errors and window_full: CRC failure followed by good flits, window full with the
       PHY sending, native replay after a NAK. Protocol model of the native
       side.
   * - R2
     - The ingress crossing has no half marker. Half 0 of flit 700 is
       stored, a replay read delays half 1, and rst_nrx_n clears the
       crossing. The next flit's half 0 is stored as half 1 of 700, and every
       later flit pairs the halves of two native flits.
     - high
     - The crossing pointers advance by whole flits. The extended sequence is
       assigned only when both halves are written, and a reset of either
       side clears the writer's half state.
     - bench run reset_nrx: rst_nrx_n alone in mid-flit under replay traffic, with an
       access in the first cycle after release.
   * - R3
     - After a core reset alone the block starts again at extended sequence
       0 while the far end expects 1234. The far end rejects every flit, its
       acks fall outside the window, and the link stops once the window is
       full.
     - high
     - The first extended flit after a core reset is a restart flit, and the
       far end takes its sequence as the next expected one.
     - bench run reset_core: core reset in mid-traffic, with the far-end model checking
       the restart. Protocol model of the messages.
   * - R4
     - Advancing every macro clock pin by 60 ps to meet macro-pin hold breaks
       the 60 ps skew limit once macro clock pins count as sinks. Buffer delay
       built at SS is half as long at FF, so each of some 6,750 macro input
       pins still needs about 30 ps of hold cells, about 1,000 um2 against a
       budget of 1,400 um2.
     - high
     - Skew counts the macro clock pins, and their advance is at most 25 ps
       at SS. The remaining hold is met by delay cells on the shared trunk of
       each net ahead of its fan-out, about 3,300 nets and 550 um2, in a
       planned total of 900 um2.
     - routed run R5, make measure: hold-cell area by mode and cause, and skew over every sink
       of each functional domain.
   * - R5
     - sib_ack_ready resets synchronously. When rst_core_n falls between
       edges, ready is still high at the next edge, the sibling retires a
       message and the block's input register is reset, so the message is
       lost.
     - high
     - The handshake outputs are forced low by their domain's reset as soon
       as it asserts.
     - bench run reset_core: rst_core_n asserted between edges while sib_ack_valid is
       high.
   * - R6
     - With sib_native_ready registered before use, each transfer is decided
       on a ready two cycles old, so a native NAK is sent twice or lost when
       ready falls.
     - medium
     - sib_native_ready enables its output stage directly, and sib_ack_ready
       is a register.
     - bench run sibling_ready: sibling ready toggled every cycle and held low for long
       stretches.
   * - R7
     - At the full native rate the gearbox pads the leftover block after
       every flit, so each flit takes three beats and the line would need
       1.5 G beats a second. The line crossing fills with idle blocks, flits
       wait about 57 ns, and line_busy_pct reads about 94.
     - medium
     - The gearbox pads a partial beat only when the line crossing holds
       fewer than two beats.
     - bench run workload: line_busy_pct is 100.
   * - R8
     - Static IR drop with about 2 W/mm2 on average, 6.4 W/mm2 over the
       ingress macro columns and one feed point per bump reads about 2.7%,
       over the 2% limit.
     - high
     - The M8 and M9 straps are sized for about 2 W/mm2 on average and 6 W/mm2
       over the crossing columns, and the feed is modelled as the footprints
       of the bump pads on the top straps.
     - routed runs R4 and R5: sign-off IR check with the stated macro powers.
   * - R9
     - The first outline of 320 x 375 um gives a utilization of 60%, not 66%.
     - medium
     - The outline is derived as (cell area + 52,200 um2) / 0.66 and fixed at
       RTL freeze.
     - placed run R5: floorplan check of utilization.
   * - R10
     - The macros' control pins are at the top of their pin edge. With R0 and
       MY only, the upper macros of slices 0 and 1 have them 168 um from the
       spine, and the North pins are 168 um from the spine as well. The NAK
       decode stage did not count that wire.
     - medium
     - The upper slice blocks are mirrored in X, which brings every control
       pin within about 90 um of the spine. The North pins are registered at
       the edge and the wire to the spine takes the next stage, which uses
       the ninth cycle that the requirement allows.
     - routed runs R2 to R5: worst setup paths from sib_ack_data and to the macro
       control pins.
   * - R11
     - Replays were given 5.9% of the line. That is the surplus over the
       native rate, and of the line it is 5.6%. A bench sized on 5.9%
       overloads the line.
     - low
     - The figure is corrected, and the bench's NAK load is derived from the
       replay rate of 29.4 M flits a second.
     - bench run workload.
   * - S1
     - Native flits up to 9 are stored and 10 to 13 are in the ingress
       crossing when the core is reset. The reset clears the crossing, but
       native receive still expects 14, so 10 to 13 are discarded as
       duplicates when the native end sends them again. They are never
       stored, and a later cumulative ack releases them.
     - high
     - Native receive keeps a copy of the last confirmed stored sequence and
       reloads its expected sequence from it after a core reset. The core
       waits for the resulting drop event and NAKs the confirmed sequence.
     - bench run reset_core: core reset in mid-traffic with flits in the ingress
       crossing, checking that every acknowledged native flit reaches the
       line.
   * - S2
     - After a core reset, old acknowledgements still on their way and a
       restart flit sent again break the resynchronization with the far end.
     - high
     - The restart flit is repeated until a distinct restart acknowledgement
       arrives, and every other acknowledgement is ignored until then. No
       restart flit is sent once the restart has ended.
     - bench run reset_core: core reset with old acknowledgements in flight and a lost
       restart flit. Protocol model of the messages.
   * - S2b
     - A restart flit is sent twice before its acknowledgement returns, and
       flits 0 to 99 follow the first restart acknowledgement. A core reset
       comes while the second restart acknowledgement is still on the fiber.
       After the reset it ends the new restart before any restart flit has
       been sent, and the block sends from sequence 0 while the far end
       expects 100. The far end rejects every flit, and the link stops once
       the window is full.
     - high
     - The first restart flit after a core reset waits a fixed quiet
       interval of 2048 core cycles, longer than the acknowledgement round
       trip, and every acknowledgement is ignored meanwhile. restart_ack ends the restart
       only after a restart flit has been sent since the reset.
     - bench run reset_core: core reset in mid-traffic with a stale restart
       acknowledgement.
   * - S3
     - The reset of another domain asserts asynchronously into the
       synchronous-reset registers of a running domain, which can then
       capture a metastable or partial value.
     - high
     - Each domain sees another domain's reset only through a synchronizer,
       in assertion and in release. The resetting side holds its Gray
       pointer until the running side has stopped using the crossing.
     - bench runs reset_core, reset_nrx, reset_ltx and reset_ring: each reset alone in mid-traffic. Sign-off clock-domain
       crossing check.
   * - S4
     - A reset of clk_nrx alone clears the expected native sequence, so every
       later flit is a gap or a duplicate and native traffic stops for good.
     - high
     - After a native receive reset, the expected sequence is loaded from the
       core's last stored sequence plus one by a handshake, before any flit
       is accepted.
     - bench run reset_nrx: rst_nrx_n alone in mid-traffic, with an access in the first
       cycle after release.
   * - S5
     - A reset of the line crossing cuts a flit, and the far end has no rule
       for finding the next header.
     - high
     - The cut flit is discarded, and three idle beats (24 idle blocks, at
       least 17 being needed) precede the next header, which starts in block
       0 of a beat. The alignment rule is specified for the far end.
     - bench runs reset_ltx and reset_core: rst_ltx_n alone and rst_core_n alone in mid-flit, with the
       far-end model applying the alignment rule.
   * - M1
     - Found by the window pipeline model: the scheduler chooses a replay at
       the edge at which an acknowledgement frees that flit, so an
       acknowledged flit is sent once more.
     - low
     - Releases 1.0 and 1.1: no fix. Every candidate fix at the choice cost
       30 to 80 ps on the scheduler path, the longest of the block. The
       read keeps the bank group for both halves, so the flit is sent
       whole with its own data, and the far end discards it as a
       duplicate. Release 1.2: the issue stage cancels the replay one cycle
       after the choice (Specification, section 13), signed off in run
       E12. The interface states the outcome of each release.
     - bench runs selective_naks and timer_replay: acknowledgements taken on
       each cycle around the replay choice, the far end discarding the copy
       in releases 1.0 and 1.1 and no copy in release 1.2; window pipeline
       model variant pipeline_issue_cancel; run E12.

2. Checked and found sound
==========================

The review also recomputed the following and found them sound: sequence
wrap across eight windows of 512, the line rate of 529.4 M extended flits a
second, the reader's 71.8% and the writer's 67.8% of core cycles, 8 flits in
17 beats, the 8-bit group address, bank-group conflicts under read priority,
the depth of both crossings against their pointer loop, the NAK path (8 edges, 9 since the North pins are registered at the edge),
the fit of the acknowledgement word, the macro figures, the pin counts per
edge and layer, the replay read with the 10% macro derate, the depth of the
RS parity trees, and shift and cross-domain capture hold within the leaf
clusters.

3. Compact derivative
=====================

The plan of the compact derivative (replay_egress Specification, section
12) was reviewed against the requirements alone by a reviewer who had no
part in it. The findings are listed in the following table with the fix
or the reason for none, and the run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - window_control in the North strip puts about 175 um of wire into the
       cycle in which the scheduler chooses over the NAK bitmap, which
       release 1.0 closed with +3.6 ps. The strip's rows hold about 924 um2,
       against about 1,150 um2 that window_control needs.
     - high
     - The strip is kept for the North port registers only. A 17.7 um spine
       with a 2.16 um strip, which keeps window_control in the spine, came
       out worse at global route (run C8), and a region that held
       window_control's registers there broke placement (run C9).
       window_control stands in the North-East corner, where placement puts
       it, and the flow closes the NAK path's stages there.
     - runs C5, C8, C9 and C25
   * - D2
     - With the core mux at the plan's first root the core tree reads 332.9
       to 419.9 ps with 87.0 ps of skew, against 380 and 60 ps.
     - high
     - All four clock muxes are fixed by the floorplan, the core mux under
       the middle of its sinks, and far macro clock pins hang one level up
       on shared buffers. The routed core tree still reads 318.9 to
       390.7 ps with 71.8 ps of skew (run C23). A branch of its own for the
       ingress read clocks brings it to 367.1 ps and 45.4 ps (run C26) and
       is now the default. Its CRC paths are closed by a last round on
       sign-off's extraction, after which the core tree read 367.13 ps and
       45.36 ps (run C29), and the clean-checkout sign-off run C31 passed
       with the same tree.
     - runs C5, C7, C23, C25, C26, C29 and C31
   * - D3
     - The plan gives no routing capacity for the thinner spine and the
       strip. Global routing of run C7 left 70,108 gcell edges over the
       adjusted capacity, against 483 in release 1.0.
     - medium
     - Halos of 1 um gave the placer 26,100 um2 in place of 22,000 um2.
       Every routed run since has had no router violation, and the flow's
       own extraction met setup and hold after the ECO stage (run C23).
     - runs C5, C10, C23 and C25
   * - D4
     - The plan gave 35 bumps a rail against 48. VSS has 35 bumps in both
       outlines, and only VDD loses 13. No drop was estimated.
     - low
     - The counts are corrected. The sign-off IR check reads 1.21% on VDD
       and 1.73% on VSS, within the 2% limit (run C31).
     - runs C25 and C31
   * - D5
     - The plan's 13,813 um2 leaves out the taps, and its 75.5% departs from
       the 66% starting utilization without saying so.
     - low
     - The taps are given, and the departure is stated as the purpose of the
       die goal.
     - floorplan check on run C5
   * - D6
     - Sections 9 and 10.2 carried planned figures where built ones exist:
       crossing columns 224 um tall at a 28 um pitch against 240 um at 30 um,
       and 7% of 20,000 um2 against the 16,177 um2 that release 1.0 built.
     - low
     - The built figures are added.
     - documents
   * - D7
     - Section 11 gave a 256-flit window about 40 m of fiber. With 167 ns of
       processing, 484 ns of window leaves 317 ns of round trip, about 31 m.
     - low
     - The figure is corrected.
     - documents


4. Release 1.2
==============

The change of release 1.2 (replay_egress Specification, section 13) was
reviewed against the requirements and the interface by a reviewer who had
no part in it. The findings are listed in the following table with the fix
and the run or test that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - NAK of flit s taken at 100 and its ack at 101. The choice at 103
       picks s, and the cancel drops it, so s never reaches the line. The
       interface still gave 1.0's outcome (sent in full), and the bench
       allowed a copy, so a bench without the cancel would pass.
     - high
     - The interface gives both outcomes by release, with the port-level
       rule (ack one cycle after the NAK: never sent again, two or more:
       may be sent, header in the crossing within 6 cycles of the ack).
       Release 1.2's bench expects no copy in that case.
     - bench runs selective_naks and timer_replay on release 1.2, and the
       same bench failing on release 1.0's RTL
   * - E2
     - The cancel starts from issued_seq and oldest at x = 132 to 143 um,
       while the tx_issue loads stand at x = 221 to 266 um. About 150 ps
       of compare and a wire of about 100 um sit ahead of paths that had
       157.3 ps of slack, and the start cells cannot be resized.
     - medium
     - The compare stands beside the registers it reads, and the gates
       that drive tx_issue stand beside its loads. Timing repair buffers
       the long net and may give start cells on failing paths a faster
       flavour of the same footprint.
     - runs E1 to E9 (+2.0 ps on the flow's extraction, +24.8 ps for the cancel
       path on sign-off's extraction of E9's layout) and E12 (+3.6 ps, the
       worst of the block)
   * - E3
     - The issued_valid tree also drives the scan input of
       tx_data[492]. Moved to tx_issue, that chain position would shift
       the cancel's logic in place of the previous flop.
     - low
     - Scan inputs and enables stay on their nets, and only functional
       pins are traced.
     - scan shift simulation of release 1.2
   * - E4
     - Three statements were wrong: the gearbox's issue spacing allows 8
       flits in 18 cycles, 24% over the line rate rather than 39%; the
       spare flops are registers with tied clocks; the read register
       still takes the cancelled halves, with tx_valid low.
     - low
     - Corrected in section 13.
     - none needed

5. Release 1.3
==============

The change of release 1.3 (replay_egress Specification, section 14) was
reviewed against the requirements and the interface by a reviewer who had
no part in it. F1 is the case that asked for the release, and F2 to F8
are the reviewer's. The findings are listed in the following table with
the fix and the run or test that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Releases 1.0, 1.1 and 1.2 all read BLOCK_ID = 0x5245_0001, so
       software cannot tell whether a part sends the copy of finding M1,
       although the interface gives release 1.2 another outcome.
     - medium
     - BLOCK_ID bits 7:0 hold a revision, 0x02 in release 1.3, made from
       spare cells by a metal-only change. The interface gives each
       release's value and what software must assume of 0x01.
     - the bench's BLOCK_ID check in every run, failing on release 1.2's
       RTL (run E17); equivalence proof of the final netlist
   * - F2
     - The flow starts from release 1.2's database as make rebuilds it. A
       rebuild that differs by one filler or one M6 wire from the layout
       that was signed off would give masks that do not fit wafers with
       release 1.2's base layers, and every check would still pass.
     - high
     - The mapping stage stops unless the start DEF has release 1.2's
       signed-off checksum (270217d1...), and the frozen check compares
       the final layout with that start.
     - mapping stage guard; sign-off frozen check (run E18)
   * - F3
     - The interface said that revision 0x02 means an acknowledged flit is
       never sent again. A replay chosen one cycle before the ack's edge
       is still sent, as section 13.1 gives.
     - high
     - The interface and section 14.1 state what 0x02 adds: the replay
       chosen at the ack's edge is cancelled. The far end discards
       duplicates in every release.
     - bench runs selective_naks and timer_replay
   * - F4
     - addr_nonzero also steers the read multiplexer into result_value,
       whose paths had 30.3 ps, and the new selects fan out over 8
       clusters with no repeater and no figure for it.
     - medium
     - The decode takes two loads only, a buffer for each polarity, and the
       timing stage reports the paths through the new nets and into
       result_value on the flow's extraction.
     - timing stage (run E16: change 28.6 ps, block 2.0 ps); sign-off
       slack (run E18)
   * - F5
     - Sign-off compares the final netlist with a reference built from
       the same gates and port table, so a swapped net in the port table
       would pass it.
     - medium
     - The project's proof shows the final netlist and the reference each
       equal to release 1.3's RTL, and section 14.1 names the release's
       design file and configuration.
     - equivalence proofs (run E16, E18)
   * - F6
     - Section 14.3 said a later revision change touches M1 to M3 only,
       but this flow routes a touched net's new branches on M2 to M5 and
       may redraw its wires higher.
     - medium
     - Section 14.3 says section 14.4 applies to a later change too, and
       the masks of release 1.3 are given as measured.
     - frozen check of each release
   * - F7
     - The spare text said every cluster keeps a free inverter and 100
       clusters stay on their ties. Cluster 3 keeps none, and 106
       clusters stay.
     - low
     - Corrected in section 14.3 and 14.2.
     - spare report (run E18)
   * - F8
     - The mask list of the plan, M1 to M5, did not hold: the router
       redrew an M6 stub of one touched net and an M6 and M7 jog of
       another.
     - medium
     - The touched nets keep their wires but those on lost pins, and the
       configuration keeps V7 to M9 and Pad. The change uses M1 to M7 and
       V1 to V6, with M6, M7, V5 and V6 losing shapes only, which stands
       as a limit of the flow.
     - wires stage report; frozen check (run E18)
