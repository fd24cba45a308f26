.. ----------------------------------------------------------------------
.. r9_margins.rst
.. Run R9, extraction difference and ECO stage margins
.. ----------------------------------------------------------------------

==============================================
R9: Extraction difference and ECO margins
==============================================

R9 timed the routed block of R6 (``build/replay_egress/final.odb``, not
rebuilt) with two sets of parasitics, to find why sign-off reads hold
3 ps worse than the ECO stage and to derive the ECO stage's margins. The
sign-off figures are those of the whole sign-off run on R6, setup
+3.64 ps in func at SS and hold +3.34 ps at FF in every mode. The ECO
stage's own report gives +2.31 and +6.35 ps.

1. Method
=========

Each timing session of the router read the views, the database and the
three modes' constraints in the order of ``flow/eco.tcl``, with the func
constraints before the parasitics and the test modes' after them. It ran
at four threads with the 5 % derates of ``constraints/common.tcl``. The
parasitics came either from the flow's extraction (``extract_for_timing``
after the platform's ``setRC.tcl`` and the ASAP7 rules) or from
sign-off's SPEF. The session with the flow's extraction reproduced all
nine worst slacks of the ECO stage's report exactly.

A third source is sign-off's own slack at every endpoint of R6. Each
comparison covers the union of the 2,000 worst endpoints of either side,
for setup in func at SS and for hold at FF in each mode (2,128 to 2,202
endpoints). One session took under a minute.

2. Cause
========

The difference comes from the extraction engine, not from the via
resistance. The next table gives the worst slack of each source, in ps.

=========================  ================  =========================  ==========
check                      flow extraction   sign-off SPEF, same timer  sign-off
=========================  ================  =========================  ==========
setup, func SS             +2.31             +2.69                      +3.64
hold, FF, every mode       +6.35             +3.34                      +3.34
=========================  ================  =========================  ==========

The routed database already holds the cut resistances of V1 to V8
(17.2, 11.8, 8.2 and 6.3 ohm), because the platform's via values are
written into the technology layers and saved with the database. The
flow's extraction reads them. With every cut at 0 ohm it gave setup
+7.48 ps and hold +5.55 ps, and with the cuts set exactly as sign-off
sets them, V9 included, nothing changed.

Sign-off extracts the same layout from its DEF with OpenROAD's extractor,
the same rules file and the same model. Its nets carry 5.8 % less
capacitance in all (344.1 against 365.3 pF over 120,946 nets). The
median ratio per net is 0.91, with 0.78 and 0.975 at the 5th and 95th
percentiles, and the resistance is 1.4 % higher in total. The RC networks
also differ in shape, so a net of equal resistance can be slower. With
sign-off's SPEF in the flow's own session, hold drops to sign-off's
+3.34 ps. No register or SRAM hold endpoint reads more than 0.8 ps worse
at sign-off than in that session, so the hold difference is parasitics
alone.

3. Differences by endpoint kind
===============================

The following table gives sign-off's slack minus the flow's, in ps. The
capture mode matches shift within 0.1 ps and is not listed. Scan input
means the SI pin of a scan register, and input port means a path that
starts at a primary input.

=====================  ============  ======  =======  =======  ========  =======
check                  kind          ends    worst    5 %      median    95 %
=====================  ============  ======  =======  =======  ========  =======
hold, func FF          SRAM write    611     -6.00    -3.56    -1.20     +1.36
hold, func FF          SRAM address  9       -2.21    -2.21    -1.06     +1.28
hold, func FF          scan input    1,445   -4.89    -2.83    -0.48     +0.75
hold, func FF          register D    65      -4.22    -3.55    -0.33     +3.73
hold, shift FF         SRAM write    523     -6.01    -3.55    -1.22     +1.25
hold, shift FF         SRAM address  8       -2.21    -2.21    -1.24     +1.28
hold, shift FF         scan input    1,199   -4.90    -3.02    -0.52     +0.87
hold, shift FF         register D    75      -5.36    -3.97    -0.87     -0.10
hold, shift FF         input port    397     -5.61    +0.02    +1.29     +2.46
setup, func SS         register D    2,038   -9.64    +2.94    +10.32    +21.45
setup, func SS         SRAM address  40      +1.99    +2.28    +6.67     +14.41
setup, func SS         input port    33      -16.89   -14.30   +1.47     +9.98
setup, func SS         output port   15      +11.28   +20.40   +28.94    +36.76
=====================  ============  ======  =======  =======  ========  =======

For setup, sign-off's timer reads a further 0.6 ps better at the median
with the same SPEF, and up to 24 ps better at some registers of
``u_line_gearbox.wr_data``. The same registers read up to 8.3 ps better
for hold as well. That part was not explained. Paths from input ports in func read up to 6.5 ps
worse at sign-off with the same parasitics. The ECO stage reads the func
constraints before its extraction, so their port budgets take another
reference register than sign-off does (``u_line_gearbox.wr_data[635]``
at SS). With that register set in the flow's session, the path from
``sib_native_ready`` to ``u_window_control.drop_held`` moved from 28.50
to 23.59 ps against sign-off's 22.03 ps.

Note that the test modes' port budgets move in the same way. Read before
the extraction, every hold path from an input port in shift and capture
came out 12 ps better than sign-off. The ECO stage reads them after the
extraction and must keep that order.

4. Worst paths
==============

The paths in the following table are the worst ones and those with the
largest shift, with the slack in ps from each source.

===============================================================================  ==========  ======  =============  ========
endpoint (start)                                                                 check       flow    sign-off SPEF  sign-off
===============================================================================  ==========  ======  =============  ========
``u_line_gearbox.g_partial[0].block_q[118]/SI`` (``g_partial[5].block_q[115]``)  hold FF     +6.84   +3.34          +3.34
``u_line_gearbox.g_partial[0].block_q[84]/SI``                                   hold FF     +8.23   +4.27          +4.27
``u_replay_buffer.g_group[0].g_slice[3]`` ``wd_in[62]``                          hold FF     +6.87   +4.60          +4.64
``u_replay_buffer.g_group[0].g_slice[3]`` ``wd_in[194]``                         hold FF     +22.02  +16.74         +16.71
``u_line_fifo.g_slice[14]`` ``wdata_in[30]``                                     hold FF     +24.29  +18.44         +18.29
``u_native_receive.u_count_drops.count_gray[3]/SI``                              hold FF     +15.70  +11.03         +11.00
``u_window_control.pins_nak[42]/D`` (``sib_ack_data[60]``)                       hold shift  +16.90  +11.17         +11.29
``u_replay_buffer.tx_data[521]/SI`` (``scan_in[2]``)                             hold shift  +6.58   +8.33          +8.47
``u_replay_buffer.fetch_pos[0]/D`` (``u_window_control.nak_bitmap[26]``)         setup SS    +2.31   +2.69          +3.64
``u_replay_buffer.head_step[1]/D``                                               setup SS    +3.12   +4.17          +5.11
``u_replay_buffer.tx_data[70]/D`` (SRAM ``rd_out[70]``)                          setup SS    +79.15  +69.38         +69.52
``u_line_gearbox.wr_data[119]/SI`` (``scan_in[12]``)                             setup SS    +84.93  +74.40         +68.04
===============================================================================  ==========  ======  =============  ========

The worst hold path lies in the line gearbox at about (246, 186) um, and
its two registers are 2 um apart. Under sign-off's parasitics the capture
clock comes 2 ps later, mostly at one tree stage (``cts_all_tree_232``,
+2.8 ps), and the launch clock 0.9 ps earlier. Seven of the eight largest
shifts at SRAM write data are at ``u_replay_buffer.g_group[0].g_slice[3]``
in the lower left corner (56 to 89 um by 6 to 90 um). The worst setup
path runs from ``u_window_control.nak_bitmap[26]`` at (134, 268) um to
``u_replay_buffer.fetch_pos[0]`` at (136, 229) um.

5. Margins
==========

Every end that the ECO stage pads is left near the margin, so the hold
margin must cover the largest shift of any endpoint, not that of today's
worst end. The largest shifts are 6.0 ps at SRAM write data, 5.6 ps at
the test modes' input ports, 5.4 ps at register data and 4.9 ps at scan
inputs. The present 6 ps covers them with nothing to spare. A hold margin
of 7 ps keeps 1 ps for the routes that a new ECO pass changes. That 1 ps
is a judgement, because one layout was measured.

The 210 setup endpoints within 30 ps of the flow's worst all read 0.9 to
2.5 ps better at sign-off, so the present setup margin of 2 ps is enough
and should stay. Sign-off reads setup worse only on long wires and ports
with at least 22 ps left. If a register path of that kind comes near the
margin, it needs 10 ps.

The margins derived are listed in the following table.

===============================  ================  ==================
check                            worst shift (ps)  margin (ps)
===============================  ================  ==================
hold, every endpoint kind        -6.0              7 (now 6)
setup, ends within 30 ps         +0.9              2 (unchanged)
setup, long register paths       -9.6              10, if one is near
===============================  ================  ==================

The ECO stage keeps 6 ps for the layout of the RTL freeze, on which
sign-off passes hold by 3.34 ps, so that the database stays as signed.
The comment on the margin in ``flow/eco.tcl`` now gives the shifts that
R9 measured. A hold margin of 7 ps is for the next change of the layout.

6. Settings of the flow's extraction
====================================

No setting of the flow's extraction that was tried agreed with sign-off.
The worst slacks are listed in the following table, in ps.

============================================  ==============  =========
extraction                                    setup func SS   hold FF
============================================  ==============  =========
as in the ECO stage                           +2.31           +6.35
cut resistances as sign-off sets them         +2.31           +6.35
every cut at 0 ohm                            +7.48           +5.55
coupling reach of 1 track                     +9.35           +3.84
coupling reach of 2 tracks                    +3.39           +5.99
coupling reach of 3 tracks                    +2.52           +6.25
coupling reach of 5 to 20 tracks              +2.31           +6.35
context of 1 layer                            +5.62           +5.24
three older versions of the extractor         +2.71           +5.98
sign-off's SPEF                               +2.69           +3.34
============================================  ==============  =========

A coupling reach of one track meets sign-off's hold within 0.5 ps, but it
reads setup 5.7 ps better than sign-off does and would let setup fail.
The cut resistances are already in place. Instead of a margin, the ECO
stage could check its result on a SPEF from OpenROAD's extractor, which
was not tried.

7. Not run
==========

No ECO pass was run with a 7 ps hold margin, and no sign-off was run on
such a result. Only the layout of R6 was measured, so the shifts may
differ after another ECO pass. Endpoints were compared one by one only
for setup at SS in func and for hold at FF. Hold at SS and TT and setup
in the test modes were compared by the worst slack alone. Endpoints
outside the 2,000 worst on both sides were not compared.

Which capacitance the flow's extractor adds was not found, and neither
was the cause of the difference between the two timers at the registers
of ``u_line_gearbox.wr_data``, which favours sign-off. Sign-off's copy of
the sequential libraries drops the condition on the clock gate's falling
arc from CLK to GCLK. Its effect was not isolated.
