.. ----------------------------------------------------------------------
.. e4_eco2_change.rst
.. Runs E14 to E17, release 1.3's change on spare cells
.. ----------------------------------------------------------------------

===================================================
E14 to E17: Release 1.3's change on spare cells
===================================================

E14 to E16 ran release 1.3's mapping, routing and timing stages on
release 1.2's final database (DEF 270217d1...) in the working tree, and
E17 ran release 1.3's bench on release 1.2's RTL. The slacks are the
flow's own extraction at SS in func.

1. E14: select at result_value's input
=======================================

The first plan put an AO22 multiplexer at the D pin of result_value[7:0],
selected by access_addr = 0 and the answer register's load enable
(_063037_, which carries the core reset). The mapping took one NOR2, one
inverter and eight AO22 in the ring node's region, up to 31 um from their
registers, and the block missed by 222.8 ps:

.. code-block:: text

   613.9 ^ _135853_/Y (OR2x2_ASAP7_75t_L)                 load enable, late core reset
   735.3 v spare_ring_node_10_nor2_1/Y (NOR2x1_ASAP7_75t_R)
   915.3 ^ spare_ring_node_10_inv_1/Y (INVx1_ASAP7_75t_R)
  1032.2 ^ spare_ring_node_11_ao22_0/Y (AO22x1_ASAP7_75t_R)
  -222.8   slack (VIOLATED)

In release 1.2 these registers had 30.3 to 41.6 ps, many of them through
the same enable, so no mapping of x1 spares could close them. The change
moved to the answer stage, where the direct path from result_value into
ack_rdata had 88.2 ps (specification, section 14.2).

2. E15: answer stage, one buffer for both selects
=================================================

The AO22s went ahead of the two direct-path pins of each bit's last gate.
One BUFx2 on addr_nonzero drove eight B1 pins and the select inverter,
and the inverter drove eight A1 pins over about 35 um. The block missed
by 78.7 ps on ack_rdata[7]: 103.6 ps in the buffer, 97.1 ps in the
inverter and 101.4 ps in an AO22 22 um from its gate.

3. E16: a buffer for each select, spares at the gates
======================================================

Each select got a BUFx2 of its own, and a gate whose output takes start
pins was aimed at those pins alone, which brought every AO22 within 24 um
of its gate. The routing stage first rerouted each touched net whole,
which took two result_value complements' wires off V5, M6, V6 and M7; it
now keeps a touched net's wires but those that led only to its lost pins
and lets the router add the branches. The result, on the database that
make builds:

.. code-block:: text

   map: 14 gates mapped onto spares, 16 pins moved, 31 nets touched
   wires: 31 nets touched, 16 of them keep their wires
   wires: 0 router violations on touched nets
   wires: 9 wires or vias of touched nets taken off M6
   wires: 3 wires or vias of touched nets taken off M7
   wires: held nets unchanged, new wires on M1 and M2, M3, M4, M5
   timing: func     SS             2.01        28.29
   timing: change_setup           28.6 ps
   timing: change_hold            87.4 ps
   timing: release_1_0_worst       3.1 ps

The router still redrew the stub that had led result_value[1]'s
complement to its lost pins on M6, and a jog of result_value[6]'s
complement on M6 and M7, so the change uses M1 to M7 and V1 to V6. The
sign-off frozen check of this layout kept base layers, pins, pin order,
outline, clock tree, V7 to V9, M8, M9 and Pad, with 0 cells added,
removed, resized or moved and 31 nets rerouted. The project's proof
showed the final netlist and the reference equal to release 1.3's RTL,
the netlist comparison found 60 pins changed (30 inputs and 14 outputs
of used spares, 16 moved pins) and no other, and the spare report and
its cases passed.

4. E17: release 1.3's bench on release 1.2's RTL
================================================

The sign-off bench check of release 1.3's bench against release 1.2's
RTL failed every run at the BLOCK_ID read:

.. code-block:: text

   fail run/test=registers: BENCH FAIL 256.300 ns registers: BLOCK_ID reads 0x52450001 with
        the restart pending, release 1.3 reads 0x52450002 (code 0x5245, revision 0x02)
   fail run/test=test_mode: BENCH FAIL 17187.000 ns test_mode: BLOCK_ID reads 0x52450001 at
        the end of the run, release 1.3 reads 0x52450002

The two runs of overlapping resets failed there too, and nowhere else.
On release 1.3's RTL the bench check passed 19 of 19 items (855 s), and
both reset runs passed.

5. Not checked here
====================

The timing of E14 to E16 is the flow's own extraction. Sign-off's
figures stand in run E18's record.
