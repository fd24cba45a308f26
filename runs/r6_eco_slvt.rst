.. ----------------------------------------------------------------------
.. r6_eco_slvt.rst
.. Run R6 with SLVT swaps and a wider hold margin in the ECO stage
.. ----------------------------------------------------------------------

=========================================================
R6: SLVT swaps and a wider hold margin in the ECO stage
=========================================================

R6 took the RTL frozen at commit 83c35b0 through the flow at four
threads. Every stage up to routing is unchanged from R5, and a rebuild
from an empty build folder gave R5's figures exactly (func SS setup
-1.91 ps and FF hold +1.64 ps after the ECO stage), so the flow repeats
at a fixed thread count.

1. Cause
========

Sign-off of R5 missed setup by 0.08 ps at one endpoint
(``u_window_control.nak_bitmap[142]`` to ``u_replay_buffer.fetch_pos[0]``)
and hold at FF by 1.1 ps at one SRAM write-data pin in each mode. The
ECO stage repaired setup to a margin of 0 with LVT and RVT cells only,
and stopped short on the scheduler path, the longest of the block. It
left hold alone whenever the worst end met 0, although sign-off reads
the SRAM write-data pins up to 4 ps worse than the flow's extraction.

2. Fix
======

The ECO stage now lets setup repair swap data cells on failing paths to
SLVT (registers stay barred) and repairs to a margin of 2 ps, and it
gives hold cells to every end below 6 ps. The clock trees use under 1 %
of cells as SLVT against the specification's 28 %.

3. Figures
==========

The next table compares the two runs, in ps. Sign-off figures come from
``signoff run --only slack,electrical`` on each run's database.

==========================  ==========  ==========
figure                      R5          R6
==========================  ==========  ==========
flow setup func SS          -1.91       +2.31
flow hold FF, every mode    +1.64       +6.35
sign-off setup func SS      -0.08       +3.64
sign-off hold, worst        -1.13       +3.34
nets routed again by ECO    n/a         58
router violations           0           0
==========================  ==========  ==========

Electrical passed on R6 (19 of 19 items). The ECO run of the sign-off
drc check on R6 found the GDS older than the database: the DEF of the
ECO stage had an empty rule of its own, so make kept its old date and
did not merge the GDS again. The DEF and netlist are now targets of
their stage's recipe. The M4.S.2 markers (194) are unchanged.

4. Not run
==========

The whole sign-off command was not run on R6. ``make measure`` on R6
gave hold cells 1.88 % (304.8 um2 of 16,176.5 um2: macro pins 143.1,
shift 54.9, capture 0.8, func 106.0), SLVT 0.69 % (789 of 113,631
cells), clock skew and insertion as in R5, and utilization 65.72 % at
the floorplan. Its IR step failed because no whole sign-off report of R6
exists, so the static drop of R5 stands.
