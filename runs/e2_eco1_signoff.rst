.. ----------------------------------------------------------------------
.. e2_eco1_signoff.rst
.. Runs E10 to E12, the sign-off runs of release 1.2
.. ----------------------------------------------------------------------

==============================================
E10 to E12: Sign-off runs of release 1.2
==============================================

E10 was ``make -k eco1-signoff SIGNOFF_FLAGS=--record`` in a clean clone
of commit 34969dd, with an empty build folder and an empty HOME, at four
threads and four sign-off jobs. E11 and E12 are the same command in the
same clone, pulled to commits dbdf8e7 and 694037d. Their changes from
34969dd touch no input of a layout stage, so make found every stage up
to date and went straight to the sign-off command, after E12's new
reference stage. The clone was moved beside the project's other
checkouts for E11, so that the lock check found the locked limits; E10
read lock as not applicable.

1. Flow
=======

E10 rebuilt release 1.0 (``make eco``) to a final database of the same
checksum as R12 to R15 (81a3a68f...), then made release 1.2's sources,
its synthesis and its four ECO stages. Every stage repeated run E9 line
for line, and the final DEF had the checksum of E9's (270217d1...):

.. code-block:: text

   netlist: 49 patch cells added
   netlist: 19 pins moved
   netlist: 8 repeaters added
   cells: 114 clusters, 1482 spare cells added
   cells: no start cell moved
   wires: 196 nets touched, 25 of them had wires
   wires: 0 router violations left
   repair: 35 start cells swapped to a faster flavour
   repair: func setup 2.0 ps at SS after the swaps
   repair: 45 nets routed again
   repair: 0 router violations left

2. E10
======

A CI run started beside E10 and overlapped its first sign-off checks.
Eighteen minutes in, the kernel stopped a process of the sign-off
command for lack of memory (12.8 GB resident, 47 GB on the machine), and
make went on to the spare report. The same clone was run again alone.
That run's checks passed up to ir, except one:

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 2065 s
           error registers: 25 of 14708 registers' next states are undecided:
           u_extended_framer.partial_q[123], u_native_receive.flit_s0[0], ...

The undecided registers lie in six XOR-tree buses of native receive and
the framer, which the ECO does not touch. files.synth is the synthesis of
the changed RTL, which mapped those trees in another form than release
1.0's synthesis gave the layout, and the check's proof did not close
between the two forms. The rtl check, which compares the final netlist
with the changed RTL, passed, with 879 of 54,072 points resting on random
cycles, and the project's equivalence proof had proved the final netlist
equal to the changed RTL in full (run E9's database, 147 s). Commit
dbdf8e7 listed the six buses under ``[[retimed]]``, and the run was
stopped.

3. E11
======

E11 left the same 25 registers undecided, since a retimed register's own
next state is still compared and only what it feeds rests on random
runs. The check runs ABC's fraig and SAT with a fixed conflict limit of
50,000, so more patience does not reach them either. Commit 694037d
dropped the retimed entry and gave the check another reference: release
1.0's synthesized netlist, with the same netlist change that the netlist
stage makes on the layout, written by make's reference stage. On run
E9's layout the equiv check alone passed against it, and the project's
equivalence proof showed the reference equal to the changed RTL in 17 s.
E11 was stopped after 38 minutes, with every other check passed so far
(lock, size, structure, placement, frozen, crossings, lvs, bench, rtl,
grid).

4. E12
======

E12 went through the new reference stage (49 patch cells added, 22 pins
moved on release 1.0's synthesized netlist) and the whole sign-off
command, then the project's own scripts. It took 7,070 s, 97 minutes of
them in the sign-off command, and ended in

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 355 s
   PASS  frozen       6 of 6 items passed, 450 s
           note: clock_tree: frozen.except allows 114 changes
   PASS  drc          3 of 3 items passed, 5397 s
   PASS  mutants      2 of 2 items passed, 5488 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS replay_egress_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's measurements, scan shift through every chain, four-state
runs, latency checks, equivalence proofs (synthesis 12 s, final netlist,
reference 12 s), views with their read-back check and broken cases, and
the spare report with its three cases all passed on the same databases.
The figures, against release 1.0's run R12, are given in the following
table.

=================================  ===============  ===============
Figure                             R12 (1.0)        E12 (1.2)
=================================  ===============  ===============
setup, func SS                     +3.64 ps         +3.61 ps
hold, FF every mode                +3.34 ps         +4.27 ps
cells placed                       113,631          115,188
standard-cell area                 16,177 um2       16,349 um2
hold-cell share                    1.88 %           1.87 %
SLVT share                         0.69 %           0.71 %
static drop VDD, VSS               1.23 %, 1.17 %   1.23 %, 1.17 %
power at TT                        251.3 mW         251.3 mW
mutants caught, all and control    28/30, 17/20     28/30, 17/20
cells added, removed, resized      n/a              1,557, 0, 23
cells moved, nets rerouted         n/a              0, 442
=================================  ===============  ===============

The LEF, the pin order and the three SDC files of release 1.2's views
have the checksums of release 1.0's (d01e0f63... for the LEF,
9d9f85a8... for the pin order). The netlist, the Liberty models, the
SPEF and the GDS differ, since they carry the new cells and wires.

5. Not checked here
====================

The run was made with ``--record``, not ``--release``. The drc check
runs on the windows that the command draws. The SRAM figures rest on
typical-only views and are estimates.
