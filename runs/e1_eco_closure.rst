.. ----------------------------------------------------------------------
.. e1_eco_closure.rst
.. Runs E1 to E9, the netlist change of release 1.2 and its timing
.. ----------------------------------------------------------------------

==========================================================
E1 to E9: Netlist change of release 1.2 and its timing
==========================================================

Runs E1 to E9 took release 1.0's final database (run R15, checksum
81a3a68f..., the same as R12 to R14) through the netlist change, the
spare clusters, the incremental route and the timing repair of release
1.2. Each run redid every stage from the netlist change, since each
changed how the patch is joined or placed. The figures are the flow's
own extraction at SS in func. Every run routed its touched nets with no
router violation, and no start cell moved.

1. Cause
========

In release 1.0 the paths from issued_valid to the tx_issue loads had
157.3 ps of slack. The cancel puts a compare of issued_seq and oldest,
which stand at x = 132 to 143 um, in front of loads at x = 221 to 266 um,
on the far side of the upper macro field. The first runs lost far more
than the compare's 150 ps, for three causes that the paths showed:

- E1 moved each load pin of the issued_valid tree onto the patch's
  output, so an AOI21x1 drove 40 pins over 45 um, and the compare's cells
  stood at the middle of the pins they joined, spread over 100 um. The
  worst path read -718.6 ps before the repair, and the run was stopped.
- E2 moved whole branches at their first buffer, so the tree's own
  buffers drive the loads again, and put the compare beside its
  registers. The gate that drives tx_issue took the middle of its loads,
  but the inverter among them was not placed yet and counted at the
  origin, so the gate stood at (131.8, 139.1) um, 150 um from every load
  (-750.1 ps before repair, -461.9 ps after). E3 added the flavour swaps
  of section 2 to the same layout.
- In E4, with the gate beside its loads, the repair's buffering gained
  120 ps and then stopped. The layout tool's timing repair inserted no
  buffer on the patch's 100 um nets while every start cell was locked,
  and it resized only patch cells.

.. code-block:: text

   E4  repair: func setup -352.3 ps at SS before
   E4  repair: func setup -232.6 ps at SS after buffering
   E4  repair: func setup -105.2 ps at SS after the swaps

2. Fixes
========

- E3: a start cell on a failing path may take a faster flavour of the
  same cell (RVT to LVT to SLVT), which keeps its footprint, place and
  wires. The repair swaps the cells of every path below the margin, two
  steps at most.
- E5: the netlist stage places repeaters itself, one every 30 um along
  the line from a patch driver to the middle of its far sinks. The
  legalizer puts the two that fall on macros into the channel beside the
  compare and beside the issue gates.
- E6: tx_issue and its complement each come from a gate of their own
  (NOR2x2 and OR2x4) beside their loads, where E5 had an inverter in
  series behind an AOI21x1.
- E7: the patch's own cells may take SLVT too. The worst path then ran
  from issued_timer to scan_out[8], whose QN had gained the patch's pins
  and 26 um of wire (-11.5 ps, with 878 start cells swapped).
- E8: the two kind registers feed the patch through a buffer of their
  own, and the patch's cells are swapped before any start cell. The
  worst path moved to issued_seq into the NAK outcome reductions
  (-1.0 ps, 858 start cells swapped).
- E9: every register that the patch reads feeds it through a BUFx2 of its
  own beside the register, which keeps the patch off the scheduler's
  paths from issued_seq and oldest (10.8 and 16.4 ps of slack in release
  1.0). Only 35 start cells then needed a faster flavour.

3. Figures
==========

The table below gives each run's worst setup slack before the repair,
after the buffering and sizing of the repair, after the flavour swaps,
and at the end of the stage, with the number of start cells that took a
faster flavour.

======  ==========  ==========  ==========  ==========  ============
Run     before      buffering   swaps       final       start swaps
======  ==========  ==========  ==========  ==========  ============
E1      -718.6      n/a         none        stopped     none
E2      -750.1      n/a         none        -461.9      none
E3      -750.1      -432.3      -305.3      n/a         n/a
E4      -352.3      -232.6      -105.2      -103.6      n/a
E5      -243.4      -177.3      -75.7       -70.7       n/a
E6      -221.9      -162.3      -35.1       -34.3       n/a
E7      -221.9      -162.3      -12.0       -11.5       878
E8      -218.1      -158.7      -1.5        -1.0        858
E9      -208.3      -161.9      +2.0        +2.0        35
======  ==========  ==========  ==========  ==========  ============

After E9 the flow's extraction meets every mode and corner: setup
+2.0 ps at SS in func and hold +7.09 ps at FF in every mode, with 17
hold cells added in func and one in shift. The patch has 27 cells of
the synthesized cancel module, two issue gates, 20 input buffers and 8
repeaters. E9 was made again by ``make eco1-eco`` at four threads, with
the same figures.

4. Not checked here
===================

These runs judged the flow's own extraction alone; sign-off's figures
are in the record of the release run. The figures that read n/a were
not recorded. The patch's cancel path is three repeaters and about
100 um of wire long, and sign-off's extraction of it was not compared
with the flow's before the release run.
