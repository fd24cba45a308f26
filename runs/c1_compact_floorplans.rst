.. ----------------------------------------------------------------------
.. c1_compact_floorplans.rst
.. Runs C1 to C8, floorplans of the compact derivative
.. ----------------------------------------------------------------------

=============================================
C1 to C8: Floorplans of the compact derivative
=============================================

Runs C1 to C8 laid release 1.0's netlist (synthesized at commit 83320ea,
the same as R12's) out on a die under 90,000 um2. Each was judged after
placement, the clock tree and global routing, at SS in func mode with
scan, OCV and uncertainty in. All ran at four threads from commits
2bcca57 to 83320ea with the floorplan settings given below, most of them
from trial settings files outside the repository that set the values in
the table. None went through detailed routing to the end. Run C5's
settings are the committed ones.

1. Outline
==========

Every run met the area goal at the floorplan. The cells with scan take
13,813 um2 and the macros 52,179 um2, and the utilization target of
75.5% gives a core of about 87,800 um2 with taps.

=====  ==================================  ================  ============  ======
run    field                               core (um)         die (um2)     aspect
=====  ==================================  ================  ============  ======
C1     spine 12, flush North and South     249.59 x 352.08   89,181        1.41
C2     spine 19.9, flush North and South   243.97 x 359.91   89,117        1.48
C3     spine 12, flush North and South     249.59 x 352.08   89,181        1.41
C4     spine 12, North strip 7.9           243.97 x 359.91   89,117        1.48
C5-C7  spine 12, North strip 7.9           243.97 x 359.91   89,117        1.48
C8     spine 17.7, North strip 2.16        243.97 x 359.91   89,117        1.48
=====  ==================================  ================  ============  ======

2. Results
==========

The next table gives the placement density target, the clock muxes that
the floorplan fixed, the placed slack, the core clock tree after the tree
step (first and last sink, skew), the func slack at SS after the tree
and its repairs, and global routing: slack before and after repair, and
the gcell edges over the adjusted capacity. Release 1.0 (R11) is given
for comparison. Slack is in ps.

=====  =======  ============  ========  =================  =======  ================  =========
run    density  fixed muxes   placed    core tree          tree     global route      edges
=====  =======  ============  ========  =================  =======  ================  =========
R11    0.60     none          -131.6    298.2-342.5, 44.2  -36.6    -82.9 / -27.5     483
C1     0.60     none          -100.4    352.4-441.6, 89.2  -102.3   -253.3 / -162.9   29,630
C2     0.70     none          -84.9     344.9-417.9, 73.0  -68.6    -360.7 / -341.4   49,697
C3     0.70     none          -75.1     338.3-428.4, 90.1  -70.9    -232.3 / -115.6   52,320
C4     0.70     none          -92.5     356.4-421.2, 64.8  -87.7    not run           not run
C5     0.60     all four      -257.2    335.8-381.4, 45.6  -80.6    -303.9 / -90.7    36,502
C6     0.70     core, ltx     -225.7    319.2-387.9, 68.7  not run  not run           not run
C7     0.70     core nrx ltx  not read  332.9-419.9, 87.0  not read -585.7 / -314.9   70,108
C8     0.60     all four      -405.7    351.7-403.0, 51.3  -112.7   see section 4     see 4
=====  =======  ============  ========  =================  =======  ================  =========

The limits are 380 ps of insertion and 60 ps of skew. No run met both
for the core domain. C5 came nearest, 1.4 ps over the insertion limit at
the tree step. The nrx tree, 216.6 to 233.2 ps in release 1.0, read
226 to 327 ps across the runs.

3. Causes
=========

The placed positions of the units show the cause of most of the loss.
In release 1.0 window_control sits in the upper slice channel and the
strip above the field (x 129 to 144 um, y 213 to 366 um). In every compact
run it went to the North-East corner of the East band (C1: x 211 to 245
um, y 307 to 350 um), about 100 um from the North pins and the spine, and
the control registers and the ring node followed it. Native receive
spilled into the slice channel (10% of its cells beyond x = 118 um), and
the channel held 3,200 to 3,400 um2 of cells against 2,500 in release
1.0. The slice channel and the spine have no room left for the control
logic once the margins are gone, and the bands are 40 um wide against
54.6 um.

The placer moved the clock muxes to where the test nets pull them. In C3
the core mux stood in the East band at (223, 192) um, so its tree started
100 um from the middle of its sinks. Fixing the core mux at the crossing
of spine and slice channel (C5) brought the core tree from 428 to 381 ps.
The macro clock pins, which hang on the register tree beside their pins,
came out up to 66 ps after the registers (C7), because the spine's 8 um
of rows hold few leaf buffers near the pins of rows 1 and 2 and none stand
in the 5 um pin gaps.

Global routing shows the same crowding. In C3 the edges over capacity lie
in the West half of the field (x 80 to 120 um) and its lower rows, where
native receive's spilled cells and the write data cross group 1's macros
and squeeze through the 2 um gaps between macro rows. In C7 they lie in
the slice channel (x 113 to 133 um) along its whole height and in the
East band. Every edge has free tracks left beyond the 25% that the layer
adjustment reserves, so the layouts may route in detail, but the detours
cost 90 to 340 ps of setup slack.

4. Status
=========

The committed settings are C5's, the best at global route. C5's settings
were taken on through detailed routing in a trial folder, and C8's, the
fix that the review of the derivative's plan proposed (window_control
kept in a 17.7 um spine), through global routing. Their figures are
added to the runs table when they are read. The derivative is not routed
and not signed off. tb/pending lists its open items with these figures.

The next floorplan keeps C5's fixed clock roots and moves area back to
the middle of the die: the review's wider spine, or a field shifted to
the South edge with the North strip widened, and a fence that holds
window_control between the North pins and the spine.
