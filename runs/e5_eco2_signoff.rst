.. ----------------------------------------------------------------------
.. e5_eco2_signoff.rst
.. Run E18, the sign-off run of release 1.3
.. ----------------------------------------------------------------------

==================================
E18: Sign-off run of release 1.3
==================================

E18 was ``make -k eco2-signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` in
a fresh clone of commit 89f0654 beside the project's other checkouts,
with an empty build folder and an empty HOME, at four threads. A first
start at 7e81937 was stopped after 13 minutes, when the size and equiv
checks could not read the reference: a tie cell of the reference had the
name of its own net, which the sign-off command's netlist reader refuses.
89f0654 named them apart.

1. Flow
=======

The clone rebuilt release 1.0 (final DEF d661ff9c...) and release 1.2
(270217d1..., the checksum that the mapping stage requires), then release
1.3's sources, synthesis, reference and stages. The final DEF has the
checksum of the working tree's run E16 (91157670...):

.. code-block:: text

   map: 14 gates mapped onto spares, 16 pins moved, 31 nets touched
   wires: 31 nets touched, 16 of them keep their wires
   wires: 0 router violations on touched nets
   wires: held nets unchanged, new wires on M1 and M2, M3, M4, M5
   timing: change_setup           28.6 ps
   timing: final database written

2. Sign-off
===========

The sign-off command took 9,576 s at six jobs, against 5,637 s for E13 at
four, most of the difference in the rtl, placement and routing checks.
It ended in

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 433 s
   PASS  frozen       11 of 11 items passed, 544 s
   PASS  bench        19 of 19 items passed, 4501 s
   PASS  drc          3 of 3 items passed, 6738 s
   PASS  mutants      2 of 2 items passed, 6779 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=85387 power_mw=250.71 setup_slack_ns=0.003614 hold_slack_ns=0.004268
   SIGNOFF PASS replay_egress_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

synth_cells counts the reference (release 1.0's synthesis with both
changes). Coverage reached 99.6 % of lines and 99.0 % of branches, and
the mutants 28 of 30 and 17 of 20 in control logic, with release 1.2's
five survivors. The frozen check found 0 cells added, removed, resized or
moved and 31 nets rerouted, with base layers, pins, pin order, outline,
clock tree, V7 to V9, M8, M9 and Pad unchanged. On E18's sign-off SPEF,
timed by the timing stage's script, the change's worst path (access_addr
to ack_rdata[5]) has +44.7 ps, and release 1.0's worst path +3.5 ps.

3. Own checks
=============

The project's measurements (hold cells 1.87 %, SLVT 0.71 %, clock trees
as release 1.2's, drop 1.22 % and 1.17 %), scan shift through all 32
chains with its cases (the spare flop put on a chain fails through the
spare rule), four-state runs, latency checks (9 and 1 core cycles), the
equivalence proofs of the synthesis, the final netlist and the
reference, the views with their read-back check and broken cases, the
spare report with its map and cases, and the comparison with release
1.2's final netlist (60 pins changed, all of the change) with its eight
broken copies passed. The whole run took 12,020 s and ended with exit 0.
The pin order and the SDC views are byte-equal to release 1.2's, and the
LEF holds release 1.2's lines with the supply pins first.

4. Not checked here
====================

The run was made with ``--record`` and not with the release bars. The
drc check runs on the windows that the command draws (213 of 1,064).
Release 1.1 was not rebuilt in this session, and no input of its stages
changed. The SRAM figures rest on typical-only views and are estimates.
