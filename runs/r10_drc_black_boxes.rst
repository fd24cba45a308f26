.. ----------------------------------------------------------------------
.. r10_drc_black_boxes.rst
.. Run R10, M4 spacing markers at the SRAM pins
.. ----------------------------------------------------------------------

=============================================
R10: M4 spacing markers at the SRAM pins
=============================================

Runs R3 to R6 ended the sign-off drc check with markers of rule M4.S.2
(horizontal spacing between M4 shapes, 40 nm), a class that stock blocks
do not break, while the router reported no violation. R10 found the
cause in the GDS merge and removed every marker without a change to the
database.

1. Markers
==========

The drc check of the whole sign-off run on the clean rebuild of R6
(commit ab1f8da) gave 194 markers of M4.S.2 in the windows that it drew,
as in R5 and R6. Two of them follow, each an edge pair.

.. code-block:: text

   M4.S.2 : Min. horizontal spacing between M4 : 40nm
   edge: (127.166,302.28;127.166,302.256)   edge: (127.19,302.256;127.19,302.28)
   edge: (147.262,347.568;147.262,347.592)  edge: (147.238,347.592;147.238,347.568)

Every marker lies at a pin edge of a replay macro (x 88.7, 127.2, 147.2
and 185.3 um, the four columns of the slice blocks), and every one sits on
a pin that shares its M4 track with one of the macro's supply bars. The
two shapes of each marker are the following.

========================  ==============================================
shape                     origin
========================  ==============================================
M4, 24 x 24 nm            signal pin of the macro (for example
                          ``wd_in[167]``), joined to the router's wire
M4, 96 nm tall            VDD or VSS bar of the macro, which ends 48 nm
                          inside the pin edge
========================  ==============================================

The kit's abstract of ``fakeram7_256x256`` places 131 of its 523 signal
pins at x 0 to 0.024 um on the track of a supply bar that starts at
x 0.048 um, so the gap is 24 nm. The router takes both as the macro's
abstract and checks nothing inside it.

2. Cause
========

The SRAM views of the kit have no layout, and the sign-off command draws
such a macro from its LEF pins as a black box, leaving the abstract's own
spacing unjudged. The GDS merge, however, reads the DEF with the LEF
geometry of every macro, so the two SRAM cells of the streamed GDS held
742 and 245 pin shapes (pins and supply bars) on the pin datatype of M4.
The deck reads that datatype as metal, so the SRAMs counted as cells of
the block's own, and the bar-to-pin gaps as the block's faults. The North
pins, which earlier records named, carry no marker.

3. Fix
======

The merge (``flow/gds.py``) now empties the SRAM cells after reading,
except for their outline, so they stay black boxes. The database, the
router's wires and the other cells are unchanged.

The next table gives the drc and lvs checks before and after, on the
same routed database.

==========================  =========================  ==========================
check                       before (GDS of ab1f8da)    after (GDS with the fix)
==========================  =========================  ==========================
drc, rule M4.S.2            fail, 194 markers at the   pass, no marker
                            replay macros' pin edges
drc, gds/wires, gds/cells   pass                       pass
lvs                         pass                       pass (7 of 7 items)
SRAMs in the GDS            cells with LEF shapes      black boxes
==========================  =========================  ==========================

The after column comes from ``signoff run --only drc`` and ``--only
lvs`` on a GDS streamed by the corrected merge from the same DEF. The
drc check ran on 213 of the die's 1,064 windows of 10 um, as the command
draws them, and reported 254,630 markers in 16 rules that stock blocks
break too, which it does not judge. The windows that it did not draw were
not checked in this run.
