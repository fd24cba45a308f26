.. ----------------------------------------------------------------------
.. e3_eco1_release.rst
.. Run E13, the release run of release 1.2
.. ----------------------------------------------------------------------

=====================================
E13: Release run of release 1.2
=====================================

E13 was ``make -k eco1-signoff SIGNOFF_FLAGS=--release`` in a fresh clone
of commit 0191ea7, beside the project's other checkouts, with an empty
build folder and an empty HOME, at four threads and four sign-off jobs.
Nothing else ran beside it but single layout sessions of at most 4 GB,
and its largest process held 20.3 GB, so the machine's 47 GB kept the
kernel out of it this time (run E10 had been stopped by the kernel with
CI beside it).

1. Flow
=======

The clone rebuilt release 1.0 and then release 1.2's sources, synthesis
and four ECO stages. The final DEFs have the checksums of the earlier
runs: d661ff9c... for release 1.0 (R15) and 270217d1... for release 1.2
(E9, E10, E12).

2. Sign-off
===========

The whole run took 7,273 s (2 h 1 min). The sign-off command ran with the
release bars, which compare the figures with the rows of
``runs/signoff.csv`` that E12 recorded, and ended in

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       6 of 6 items passed
   PASS  drc          3 of 3 items passed, 5174 s
   PASS  mutants      2 of 2 items passed, 5247 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... synth_cells=85365 power_mw=251.29 setup_slack_ns=0.003614 hold_slack_ns=0.004268
   SIGNOFF PASS replay_egress_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The only row of ``tb/pending`` is the compact derivative's own row, whose
key has no colon, and the command did not take it as an open item of
release 1.2. The project's measurements, scan shift through all 32 chains
(114 spare flops on none), four-state runs, latency checks, equivalence
proofs of the synthesis, the final netlist and the reference, views with
their read-back check and broken cases, and the spare report with its
cases all passed on the same databases. The figures equal E12's: setup
+3.6 ps in func at SS, hold +4.3 ps at FF, hold cells 1.87 %, SLVT
0.71 %, drop 1.23 % and 1.17 %, 251.3 mW.

3. Not checked here
====================

The drc check runs on the windows that the command draws (213 of 1,064).
The SRAM figures rest on typical-only views and are estimates.
