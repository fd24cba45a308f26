.. ----------------------------------------------------------------------
.. c2_compact_closure.rst
.. Runs C9 to C23 and C26, halos, clock roots and macro clocks
.. ----------------------------------------------------------------------

=============================================================================
C9 to C23 and C26: Halos, clock roots and macro clocks of the compact derivative
=============================================================================

Runs C9 to C23 started from the floorplan of run C5 (spine 12 um, North
strip 7.9 um, density 0.60, all four clock muxes fixed) and changed one
cause at a time. They ran at four threads from the working tree between
commits 2e8950a and bb489a2, with trial settings files outside the
repository. The settings that C23 used were committed at bb489a2, and the
flow options it used at b286283.

1. Free area and the window_control region
==========================================

C5's placer reported 62.7% of its free area used, against 38.9% in
release 1.0, although the core is only 13% smaller. The 2 um halos around
the 48 macros and the 5 um pin gaps took about 13,500 um2, 15% of the
core. C10 set the halos to 1 um: the placer then used 52.8% of its free
area, and placed slack rose from -257.2 to -63.8 ps. The macro grids of
the power grid now take the same halo from the floorplan settings.

C9 held window_control's registers in a region over the upper slice
channel and the North strip. Its combinational cells, which synthesis
names outside the unit, stayed where the placer wanted them, and placed
slack fell to -749.1 ps (-732.8 ps with 1 um halos, C11). Regions were
dropped.

2. Core clock root and North pins
=================================

The core tree's sinks have their middle at 0.73 of the core's width,
because the transmit side (framer, gearbox, line crossing write side) and
window_control lie in the East. C13 fixed the core mux in the spine at
0.72 of the width. C12 also moved the North pins 50 um East, towards
window_control, and global routing then ended in overflow (GRT-0116), so
the North pins stay above the field's middle. C15 put the core mux at the
clk_core pin and C16 moved clk_core alone to 0.73 of the width; both made
the tree later.

3. Macro clock pins
===================

With the trees built, the core domain's latest sinks were macro clock
pins: the ingress crossing's read clocks in the West band stand about
100 um from every leaf of the core tree, and hung on the nearest leaf's
input net they came 45 to 68 ps after the registers. CTS_MACRO_HOP hangs
such a pin one level up. In C14 (40 um) every far pin had a branch of its
own on the upper net, which slowed that net's leaves too (write_data
registers at 405.9 ps). From C21 on, the far pins of one net share one
buffer at their middle. Building the trees without timing (C17 to C19)
made every tree 40 ps later, and choosing each pin's driver by arrival
(C20) loaded the upper nets and moved the registers 40 ps later; both
were dropped.

The next table gives each run's core tree (first and last sink, skew) at
the tree step and, where the run was routed, on the routed database by
``make measure``, with the func slack at SS and the worst hold at FF after
the ECO stage, in ps.

=====  ====================================  ==================  ==================  ==========  =====
run    change from C5                        tree step           routed              setup SS    hold
=====  ====================================  ==================  ==================  ==========  =====
C10    1 um halos                            344.8-401.0, 56.3   not routed
C13    C10, core mux at 0.72                 323.7-407.9, 84.2   not routed
C14    C13, hop 40 um                        323.8-390.1, 66.2   315.7-409.0, 93.2   +1.27       +7.05
C15    C10, core mux at the clk_core pin     346.0-393.8, 47.9   not routed
C16    C15, clk_core moved to 0.73           342.3-414.7, 72.4   not routed
C17    C10, hop 40, trees without timing     337.9-408.4, 70.5   not routed
C19    C13, trees without timing             364.0-501.8, 137.8  not routed
C20    C19, drivers chosen by arrival        329.4-481.9, 152.5  not routed
C21    C14, far pins share a buffer          324.0-404.6, 80.7   319.5-392.8, 73.3   +1.76       +7.10
C22    C21, hop 30 um                        324.2-404.7, 80.5   not measured        -0.75       +6.93
C23    C21, hop 60 um                        323.9-377.0, 53.1   318.9-390.7, 71.8   +0.15       +6.80
C26    C23, ingress read clocks on a branch  327.9-366.9, 39.0   321.8-367.1, 45.4   -40.5       +7.10
=====  ====================================  ==================  ==================  ==========  =====

Every routed run had no router violation after detailed routing and after
the ECO stage. The nrx, ltx and ring trees of C23 were 27.3, 20.4 and
under 3 ps of skew with at most 280.1 ps of insertion.

C26 ran at commit ad604de with ``COMPACT_MACRO_BRANCH=u_ingress_fifo``
and the route guard lifted. The 16 read clock pins of the ingress crossing
took a chain of five buffers from the core tree's first buffer to their
middle. The routed core tree came within its limits, 367.1 ps and 45.4 ps.
The other trees were unchanged, but the hold cells and repairs after the
tree came out otherwise, and global routing left a CRC path of native
receive (check_data[124] to u_crc64_check.share_q[40]) 205.8 ps short.
After the ECO stage three such paths still missed, by 40.5, 8.3 and
0.5 ps.

4. Status
=========

C23 meets setup and hold in the flow's own extraction and every limit
that ``make measure`` judges except the core tree: 390.7 ps of insertion
against 380 and 71.8 ps of skew against 60, both set by the ingress
crossing's read clock pins. Its hold at FF, 6.80 ps, is below the 7 ps
margin that the ECO stage aimed at. The settings of C23 are the
committed ones, and the clean-checkout sign-off run C25 took them. C26
shows that a branch of its own mends the core tree. It becomes the
default once native receive's CRC paths reach global route with the
margin of C23.
